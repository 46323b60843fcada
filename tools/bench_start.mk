# the bench from a start state other than X, in the team's simulator: the
# design is run in two states from all ones and from random values, and its
# assertions must hold through the first reset
START_STATES ?= 1 random:1 random:2
START_TESTS ?= registers core_reset
START_DIR = $(TB_DIR)/start
start_run = poppy sim -f {file_list} $(TB_CELL_OPTIONS) --top {top} --threads 1 --cache {out}/cache \
	--two-state=$(1) --two-state-module pse {plusargs}

.PHONY: sim-start sim-start-bad

sim-start:
	@status=0; for state in $(START_STATES); do for test in $(START_TESTS); do \
		echo "start $$state, $$test"; \
		$(BENCH_RUN) --out $(START_DIR)/$$(echo $$state | tr : -)-$$test --only "+test=$$test" \
			--run '$(call start_run,'"$$state"')' || status=1; \
	done; done; exit $$status

# a copy of the mode buffer whose assertion acts from the first edge: the run
# from all ones must fail on it
START_BAD = $(TB_DIR)/start-bad

sim-start-bad:
	@mkdir -p $(START_BAD)
	sed -e 's/if (rst_n \&\& reset_seen) begin/if (rst_n) begin/' rtl/pse_mode_buffer.sv > $(START_BAD)/pse_mode_buffer.sv
	@test "$$(diff rtl/pse_mode_buffer.sv $(START_BAD)/pse_mode_buffer.sv | grep -c '^>')" -eq 1 \
		|| { echo "the assertion was not changed in the copy"; exit 1; }
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		d["files"] = [sys.argv[2] if f == "rtl/pse_mode_buffer.sv" else f for f in d["files"]]; \
		json.dump(d, open(sys.argv[3], "w"))' $(DESIGN) $(START_BAD)/pse_mode_buffer.sv $(START_BAD)/design.json
	@grep -q '$(START_BAD)/pse_mode_buffer.sv' $(START_BAD)/design.json || { echo "the copy is not in the file list"; exit 1; }
	-taskset -c $(TB_CPUS) $(PYTHON) tb/run_bench.py --design $(START_BAD)/design.json --out $(START_BAD)/run \
		--only '+test=registers' --run '$(call start_run,1)' > $(START_BAD)/report.txt 2>&1
	@cat $(START_BAD)/report.txt
	@grep -q '^FAIL test=registers' $(START_BAD)/report.txt && grep -q 'pse_mode_buffer.sv:[0-9]*: \[ProcAssertFail\]' $(START_BAD)/run/logs/test-registers.log \
		|| { echo "bad case: the unqualified assertion did not fail from all ones"; exit 1; }
	@echo "bad case: the unqualified assertion failed from all ones as expected"
