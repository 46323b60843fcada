# reset from X, scan shift and merge latency, each with a bad case that must fail
CHECKS_GOAL := $(.DEFAULT_GOAL)

include tools/checks.mk

CHECKS ?= build/own-checks
CHECK_CPUS ?= 11-14
CHECK_THREADS ?= 4
GATE_NETLIST ?= $(FLOW)/final.v
SCAN_NETLIST ?= $(GATE_NETLIST)
LATENCY_NETLIST ?= $(GATE_NETLIST)
LATENCY_LIMIT ?= 11

MACRO_MODELS = $(shell python3 -c 'import json, sys; print(" ".join(m["model"] for m in json.load(open(sys.argv[1]))["macros"]))' $(DESIGN))
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN))
CORE_PERIOD_NS = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN))

.PHONY: placed-netlist reset-x reset-x-bad scan-sim scan-sim-bad scan-chains-spare-bad latency-check

# netlist of the placed design, scan chains stitched
$(CHECKS)/pse_placed.v: CPUS = $(CHECK_CPUS)
$(CHECKS)/pse_placed.v: THREADS = $(CHECK_THREADS)
$(CHECKS)/pse_placed.v: $(FLOW)/3_3_place_detail.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$(FLOW)/3_3_place_detail.odb NETLIST_OUT=$@ $(call layout,scripts/write_netlist.tcl,$(@D)/write_netlist.log)

placed-netlist: $(CHECKS)/pse_placed.v

# reset from X
RESET_X_FILES = $(RTL_FILES) $(MACRO_MODELS) tests/reset_x/pse_reset_x_tb.sv
RESET_X_BAD = $(CHECKS)/reset-x-bad
RESET_X_BAD_FILES = $(patsubst rtl/pse_dec_out.sv,$(RESET_X_BAD)/pse_dec_out.sv,$(RESET_X_FILES))

# the run passes only on exit 0 with its own PASS line, because the
# simulator can end with 0 after a failure message
define reset_x_run
@mkdir -p $(2)
@printf '%s\n' $(1) > $(2)/files.f
$(call four_state_run,$(2)/files.f,pse_reset_x_tb,$(2)); echo $$? > $(2)/status
@grep -E '^(RESET-X|note)' $(2)/run.log || tail -20 $(2)/run.log
endef

reset-x:
	$(call reset_x_run,$(RESET_X_FILES),$(CHECKS)/reset-x)
	@test "$$(cat $(CHECKS)/reset-x/status)" -eq 0 && grep -q '^RESET-X PASS' $(CHECKS)/reset-x/run.log \
		&& ! grep -q '^RESET-X FAIL' $(CHECKS)/reset-x/run.log \
		|| { echo "reset from X failed, see $(CHECKS)/reset-x/run.log"; exit 1; }

# a copy of the output unit whose valid register has lost its reset
reset-x-bad:
	@mkdir -p $(RESET_X_BAD)
	sed -e "s/out_valid <= 1'b0;/out_valid <= out_valid;/" rtl/pse_dec_out.sv > $(RESET_X_BAD)/pse_dec_out.sv
	@test "$$(diff rtl/pse_dec_out.sv $(RESET_X_BAD)/pse_dec_out.sv | grep -c '^>')" -eq 1 \
		|| { echo "the reset of out_valid was not removed in the copy"; exit 1; }
	@test "$(filter $(RESET_X_BAD)/pse_dec_out.sv,$(RESET_X_BAD_FILES))" \
		|| { echo "the copy is not in the file list"; exit 1; }
	$(call reset_x_run,$(RESET_X_BAD_FILES),$(RESET_X_BAD))
	@while read -r line; do \
		grep -qE "$$line" $(RESET_X_BAD)/run.log || { echo "bad case: no '$$line'"; exit 1; }; \
	done < tests/cases/reset_x_bad/expected.txt
	@echo "bad case: the reset from X failed as expected"

# cell models of the kit, which ships them for RVT only; the LVT and SLVT
# cells differ from RVT in timing alone, so copies whose module names carry
# their suffix stand in for them
GATE_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_RVT_MODELS = $(wildcard $(GATE_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
GATE_VT_MODELS = $(foreach vt,L SL,$(addprefix $(CHECKS)/cells/$(vt)/,$(notdir $(GATE_RVT_MODELS))))
GATE_MODELS = $(GATE_RVT_MODELS) $(GATE_VT_MODELS)
GATE_TIMEOUT = 600

$(GATE_VT_MODELS): $(GATE_RVT_MODELS)
	@test $(words $(GATE_RVT_MODELS)) -eq 5 || { echo "found $(words $(GATE_RVT_MODELS)) of 5 cell model files"; exit 1; }
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$(notdir $(@D))/g' $(GATE_MODEL_DIR)/$(@F) > $@

# scan shift through every chain, lengths traced in the netlist
SCAN_DIR = $(CHECKS)/scan-$(notdir $(basename $(SCAN_NETLIST)))
SCAN_CUT_DIR = $(CHECKS)/scan-cut
SCAN_CUT = 7:100
SCAN_BENCH = tests/scan_sim/pse_scan_tb.sv
SCAN_FILES = $(MACRO_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH)

$(SCAN_DIR)/chains.hex: $(SCAN_NETLIST) scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --out $@ > $(@D)/chains.txt \
		|| { rm -f $@; cat $(@D)/chains.txt; exit 1; }
	@cat $(@D)/chains.txt

scan-sim: $(SCAN_DIR)/chains.hex $(SCAN_FILES) $(GATE_MODELS)
	$(call gate_run,$(SCAN_FILES),pse_scan_tb,$(SCAN_DIR),$(SCAN_DIR)/run.log,+chains=$(SCAN_DIR)/chains.hex); \
	status=$$?; grep -E '^(chain|SCAN)' $(SCAN_DIR)/run.log || tail -20 $(SCAN_DIR)/run.log; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/run.log || { echo "scan shift failed"; exit 1; }

# a copy of the netlist in which one flop of chain 7 takes its scan input
# from the flop two places before it: the trace of the copy must fail, and
# its simulation against the intact chain lengths must fail too
scan-sim-bad: scan-chains-spare-bad $(SCAN_DIR)/chains.hex $(GATE_MODELS) $(MACRO_MODELS) $(SCAN_BENCH)
	@mkdir -p $(SCAN_CUT_DIR)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --cut $(SCAN_CUT) --cut-out $(SCAN_CUT_DIR)/pse_cut.v | tail -1
	-python3 scripts/scan_chains.py $(SCAN_CUT_DIR)/pse_cut.v > $(SCAN_CUT_DIR)/chains.txt; echo $$? > $(SCAN_CUT_DIR)/status
	@test "$$(cat $(SCAN_CUT_DIR)/status)" -eq 1 || { echo "the trace of the cut netlist did not fail"; exit 1; }
	-$(call gate_run,$(MACRO_MODELS) $(SCAN_CUT_DIR)/pse_cut.v $(SCAN_BENCH),pse_scan_tb,$(SCAN_CUT_DIR),$(SCAN_CUT_DIR)/run.log,\
		+chains=$(SCAN_DIR)/chains.hex)
	@cat $(SCAN_CUT_DIR)/chains.txt $(SCAN_CUT_DIR)/run.log > $(SCAN_CUT_DIR)/report.txt
	@while read -r line; do \
		grep -qE "$$line" $(SCAN_CUT_DIR)/report.txt || { echo "bad case: no '$$line'"; exit 1; }; \
	done < tests/cases/scan_cut/expected.txt
	@grep -E '^(FAIL|SCAN)' $(SCAN_CUT_DIR)/report.txt
	@echo "bad case: the cut chain failed the trace and the simulation as expected"

# spare scan flops on no chain, in a netlist of two chains of two flops.
# spare.v holds one spare with clock, enable and scan input tied and no load
# on its output, and must pass with it passed over. The copies give the same
# spare a live clock (spare_clock.v) or a load on its output (spare_load.v),
# and each must fail with the lines of its .expected file.
SCAN_SPARE_CASES = tests/cases/scan_spare
SCAN_SPARE_BAD = spare_clock spare_load
SCAN_SPARE_DIR = $(CHECKS)/scan-spare

scan-chains-spare-bad: scripts/scan_chains.py
	@mkdir -p $(SCAN_SPARE_DIR)
	@python3 scripts/scan_chains.py $(SCAN_SPARE_CASES)/spare.v --chains 2 > $(SCAN_SPARE_DIR)/spare.txt \
		|| { cat $(SCAN_SPARE_DIR)/spare.txt; echo "spare.v failed"; exit 1; }
	@for case in $(SCAN_SPARE_BAD); do \
		python3 scripts/scan_chains.py $(SCAN_SPARE_CASES)/$$case.v --chains 2 > $(SCAN_SPARE_DIR)/$$case.txt; \
		test $$? -eq 1 || { cat $(SCAN_SPARE_DIR)/$$case.txt; echo "$$case.v did not fail"; exit 1; }; \
	done
	@for case in spare $(SCAN_SPARE_BAD); do \
		while read -r line; do \
			grep -qxF "$$line" $(SCAN_SPARE_DIR)/$$case.txt || { echo "$$case.v: no '$$line'"; exit 1; }; \
		done < $(SCAN_SPARE_CASES)/$$case.expected; \
	done
	@grep -h '^scan flops passed' $(SCAN_SPARE_DIR)/spare.txt
	@grep -h '^FAIL' $(addprefix $(SCAN_SPARE_DIR)/,$(addsuffix .txt,$(SCAN_SPARE_BAD)))
	@echo "bad cases: the tied spare was passed over and each bad copy failed as expected"

# latency from a node's first operand read to the first read that can
# return its best cost, at the cost banks' pins, over the bench's workload
# and stall runs
LATENCY_DIR = $(CHECKS)/latency-$(notdir $(basename $(LATENCY_NETLIST)))
LATENCY_BENCH ?= tests/latency/pse_latency_tb.sv
LATENCY_FILES = $(MACRO_MODELS) $(LATENCY_NETLIST) $(BENCH_FILES) $(LATENCY_BENCH)
LATENCY_RUNS = workload stalls

# the bad case delays the first best-cost write (word 54 to 59 of either
# slot) after the reset, on a line without a read, by the limit itself
latency-check: $(LATENCY_FILES) $(GATE_MODELS) scripts/check_latency.py
	@mkdir -p $(LATENCY_DIR)
	@for run in $(LATENCY_RUNS); do \
		$(call gate_run,$(LATENCY_FILES),pse_latency_tb,$(LATENCY_DIR),$(LATENCY_DIR)/$$run.log,\
			+test=$$run +seed=1 +period_ns=$(CORE_PERIOD_NS) +trace=$(LATENCY_DIR)/$$run.trace) \
		|| { tail $(LATENCY_DIR)/$$run.log; echo "$$run: the simulation ended with an error"; exit 1; }; \
		echo "$$run: $$(grep -cv '^bank' $(LATENCY_DIR)/$$run.trace) trace lines"; \
	done
	python3 scripts/check_latency.py --limit $(LATENCY_LIMIT) \
		$(foreach run,$(LATENCY_RUNS),--trace $(LATENCY_DIR)/$(run).trace --case tests/cases/$(run) --log $(LATENCY_DIR)/$(run).log)
	@awk -v delay=$(LATENCY_LIMIT) '$$1 == "reset" { left = $$3 == "1" ? $$2 + 6 : 0 } \
		!moved && left && $$1 > left && $$3 == "0" && $$5 == "1" && $$6 ~ /^[37][6-9ab]$$/ { $$1 += delay; moved = 1 } \
		{ print }' $(LATENCY_DIR)/workload.trace > $(LATENCY_DIR)/delayed.trace
	@test "$$(diff $(LATENCY_DIR)/workload.trace $(LATENCY_DIR)/delayed.trace | grep -c '^>')" -eq 1 \
		|| { echo "no best-cost write was delayed"; exit 1; }
	@python3 scripts/check_latency.py --limit $(LATENCY_LIMIT) --trace $(LATENCY_DIR)/delayed.trace \
		--case tests/cases/workload --log $(LATENCY_DIR)/workload.log > $(LATENCY_DIR)/delayed.txt; \
	test $$? -eq 1 || { echo "the trace with a delayed write did not fail"; exit 1; }
	@while read -r line; do \
		grep -qE "$$line" $(LATENCY_DIR)/delayed.txt || { echo "bad case: no '$$line'"; exit 1; }; \
	done < tests/cases/latency_delay/expected.txt
	@grep '^FAIL' $(LATENCY_DIR)/delayed.txt
	@echo "bad case: the delayed write failed as expected"

.DEFAULT_GOAL := $(CHECKS_GOAL)
