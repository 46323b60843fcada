# releases 1.5 and 2.2: the 1.4 and 2.1 function with the register port
# mended for requests that meet a core reset, laid out again at 941 and
# 842 ps by the 1.4 and 2.1 targets, which take the build folders, design
# files and patches of the new releases through make variables
REG = build/reg
FAST_REG = build/fast-reg
REG_PATCHES = eco/power/rtl.patch eco/reg/rtl.patch $(wildcard eco/reg/bench.patch)
SIGNOFF_REG_OUT ?= build/signoff/pse-reg
SIGNOFF_REG_FLAGS ?=
SIGNOFF_FAST_REG_OUT ?= build/signoff/pse-fast-reg
SIGNOFF_FAST_REG_FLAGS ?=

REG_SETTINGS = POWER=$(REG) POWER_DESIGN=eco/reg/design.json POWER_PATCHES='$(REG_PATCHES)' POWER_RELEASE=1.5 POWER_LIBERTY_BASE=1.4 \
	GATING=$(REG)/gating SIGNOFF_POWER_OUT=$(SIGNOFF_REG_OUT) SIGNOFF_POWER_FLAGS='$(SIGNOFF_REG_FLAGS)'
FAST_REG_SETTINGS = $(REG_SETTINGS) FAST_POWER=$(FAST_REG) FAST_POWER_DESIGN=eco/fast-reg/design.json FAST_POWER_RELEASE=2.2 FAST_POWER_LIBERTY_BASE=2.1 FAST_POWER_MACRO_BAD_MOVED=1 \
	SIGNOFF_FAST_POWER_OUT=$(SIGNOFF_FAST_REG_OUT) SIGNOFF_FAST_POWER_FLAGS='$(SIGNOFF_FAST_REG_FLAGS)'

# reg-NAME runs power-NAME on release 1.5, fast-reg-NAME runs fast-power-NAME
# on release 2.2
reg-%: FORCE
	@$(MAKE) --no-print-directory power-$* $(REG_SETTINGS)

fast-reg-%: FORCE
	@$(MAKE) --no-print-directory fast-power-$* $(FAST_REG_SETTINGS)

# the count wrap bench drives the register port alone: its copy for 1.5 and
# 2.2 gives the new core_up input the bench's own core reset
REG_COUNT_WRAP_BENCH = $(REG)/count-wrap/pse_count_wrap_tb.sv

$(REG_COUNT_WRAP_BENCH): tests/count_wrap/pse_count_wrap_tb.sv
	@mkdir -p $(@D)
	sed -e 's/^\(    \.cfg_rst_n     (cfg_rst_n),\)$$/\1\n    .core_up       (rst_n),/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" -eq 1 || { echo "the bench copy does not add exactly one line"; exit 1; }

REG_SETTINGS += COUNT_WRAP_BENCH=$(REG_COUNT_WRAP_BENCH)

reg-count-wrap reg-count-wrap-bad fast-reg-count-wrap fast-reg-count-wrap-bad: $(REG_COUNT_WRAP_BENCH)

# four-state reset and the gating check on the 1.5 RTL, as CI runs them
REG_CI_CHECKS = $(REG)/ci-checks

reg-reset-x: reg-src
	@$(MAKE) --no-print-directory reset-x reset-x-bad DESIGN=eco/reg/design.json CHECKS=$(REG_CI_CHECKS) \
		RESET_X_BAD_FILES='$$(patsubst $(REG)/src/rtl/pse_dec_out.sv,$$(RESET_X_BAD)/pse_dec_out.sv,$$(RESET_X_FILES))'

reg-gating-rtl: reg-src
	@$(MAKE) --no-print-directory gating-check-rtl gating-check-bad gating-check-mutant7 $(REG_SETTINGS)

.PHONY: reg-reset-x reg-gating-rtl
