# release 2.0: the STATUS count of completed superblocks wrapped once at the
# register port alone, its completion input driven by the bench in place of
# whole superblocks through the engine. Another release runs the same test
# with its own COUNT_WRAP_SRC, COUNT_WRAP_DESIGN and COUNT_WRAP folder.
COUNT_WRAP ?= $(FAST)/count-wrap
COUNT_WRAP_SRC ?= $(FAST_SRC)
COUNT_WRAP_DESIGN ?= $(FAST_DESIGN)
COUNT_WRAP_RTL = $(addprefix rtl/,pse_pkg.sv pse_clock_gate.sv pse_sync.sv pse_reg_port.sv)
COUNT_WRAP_BENCH = tests/count_wrap/pse_count_wrap_tb.sv
COUNT_WRAP_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(COUNT_WRAP_DESIGN))
COUNT_WRAP_TIMEOUT = 60
COUNT_WRAP_MUTANT = $(COUNT_WRAP)/mutant7
COUNT_WRAP_PATCH = tests/count_wrap/mutant7.patch
COUNT_WRAP_EXPECTED = tests/count_wrap/mutant7.expected

.PHONY: fast-count-wrap fast-count-wrap-bad

# $(call count_wrap_run,SOURCE_ROOT,OUT_DIR)
define count_wrap_run
@test -n "$(COUNT_WRAP_PERIOD)" || { echo "no core_clk period in $(COUNT_WRAP_DESIGN)"; exit 1; }
@mkdir -p $(2)
@rm -f $(2)/run.log $(2)/status
@printf '%s\n' $(addprefix $(1)/,$(COUNT_WRAP_RTL)) $(COUNT_WRAP_BENCH) +period_ns=$(COUNT_WRAP_PERIOD) > $(2)/files.f
timeout $(COUNT_WRAP_TIMEOUT) $(call four_state_run,$(2)/files.f,pse_count_wrap_tb,$(2)); echo $$? > $(2)/status
@grep -vE '^(after|sticky|clear)' $(2)/run.log | tail -20
endef

# the run passes only on exit 0 with its own PASS line
fast-count-wrap: CHECK_CPUS = $(TB_CPUS)
fast-count-wrap: $(COUNT_WRAP_SRC)/.patched $(COUNT_WRAP_BENCH)
	$(call count_wrap_run,$(COUNT_WRAP_SRC),$(COUNT_WRAP)/run)
	@test "$$(cat $(COUNT_WRAP)/run/status)" -eq 0 && grep -q '^COUNT-WRAP PASS' $(COUNT_WRAP)/run/run.log \
		&& ! grep -q '^COUNT-WRAP FAIL' $(COUNT_WRAP)/run/run.log \
		|| { echo "count wrap failed (exit $$(cat $(COUNT_WRAP)/run/status)), see $(COUNT_WRAP)/run/run.log"; exit 1; }

# a copy of the sources with bit 11 of the count's next value held at 0,
# the change of sign-off mutant 7: the run must fail on the count it reads
fast-count-wrap-bad: CHECK_CPUS = $(TB_CPUS)
fast-count-wrap-bad: $(COUNT_WRAP_SRC)/.patched $(COUNT_WRAP_BENCH) $(COUNT_WRAP_PATCH) $(COUNT_WRAP_EXPECTED)
	rm -rf $(COUNT_WRAP_MUTANT)
	mkdir -p $(COUNT_WRAP_MUTANT)/src
	cp -r $(COUNT_WRAP_SRC)/rtl $(COUNT_WRAP_MUTANT)/src/
	patch -d $(COUNT_WRAP_MUTANT)/src -p1 --no-backup-if-mismatch -s < $(COUNT_WRAP_PATCH)
	@test "$$(diff -r $(COUNT_WRAP_SRC)/rtl $(COUNT_WRAP_MUTANT)/src/rtl | grep -c '^>')" -eq 1 \
		|| { echo "the copy does not differ from $(COUNT_WRAP_SRC) in exactly one line"; exit 1; }
	$(call count_wrap_run,$(COUNT_WRAP_MUTANT)/src,$(COUNT_WRAP_MUTANT))
	@test "$$(cat $(COUNT_WRAP_MUTANT)/status)" -ne 0 || { echo "bad case: the run of mutant 7 passed"; exit 1; }
	@while read -r line; do \
		grep -qE "$$line" $(COUNT_WRAP_MUTANT)/run.log || { echo "bad case: no '$$line'"; exit 1; }; \
	done < $(COUNT_WRAP_EXPECTED)
	@echo "bad case: mutant 7 failed on the count as expected"
