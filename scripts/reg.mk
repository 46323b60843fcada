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

# the encoder core's clock points, made from the 1.5 pins' loads in the 1.5
# SS view as for 2.1 (scripts/fast_power_checks.mk), in place of the points
# written for the 1.4 pin
REG_CORE_CLOCK_POINTS = $(REG)/checks/core_clock_points.txt

$(REG_CORE_CLOCK_POINTS): $(REG)/views/pse_ss.lib scripts/core_clock_points.txt scripts/core_clock_points.py
	@mkdir -p $(@D)
	$(CORE_CLOCK_POINTS_FROM) $< --out $@.new
	@mv $@.new $@

REG_SETTINGS += POWER_CORE_CLOCK_POINTS=$(REG_CORE_CLOCK_POINTS)

# the views gain the recovery and removal arcs of core_rst_n against cfg_clk
REG_SETTINGS += POWER_LIBERTY_ADDED=eco/reg/liberty_added.txt FAST_POWER_LIBERTY_ADDED=eco/reg/liberty_added.txt

reg-count-wrap reg-count-wrap-bad fast-reg-count-wrap fast-reg-count-wrap-bad: $(REG_COUNT_WRAP_BENCH)

# four-state reset and the gating check on the 1.5 RTL, as CI runs them
REG_CI_CHECKS = $(REG)/ci-checks

reg-reset-x: reg-src
	@$(MAKE) --no-print-directory reset-x reset-x-bad DESIGN=eco/reg/design.json CHECKS=$(REG_CI_CHECKS) \
		RESET_X_BAD_FILES='$$(patsubst $(REG)/src/rtl/pse_dec_out.sv,$$(RESET_X_BAD)/pse_dec_out.sv,$$(RESET_X_FILES))'

reg-gating-rtl: reg-src
	@$(MAKE) --no-print-directory gating-check-rtl gating-check-bad gating-check-mutant7 $(REG_SETTINGS)

.PHONY: reg-reset-x reg-gating-rtl

# the core_reset run of the 1.5 bench on the 1.4 RTL (build/power/src), at
# 941 and 842 ps, must fail on the register port's requests that meet a core
# reset: an acknowledge inside the reset, stale read data and a lost write
REG_BEFORE = $(REG)/before
REG_BEFORE_BASE = build/power
REG_BEFORE_RUN = taskset -c $(TB_CPUS) $(PYTHON) $(REG)/src/tb/run_bench.py --only core_reset --trailer '^- ' \
	--build 'verilator --binary --timing -Wno-fatal -j $(TB_THREADS) --top-module {top} --Mdir {out}/obj -o {top} $(TB_CELL_OPTIONS) {files}' \
	--run '{out}/obj/{top} {plusargs}'

reg-core-reset-before: reg-src fast-reg-src power-src
	@rm -rf $(REG_BEFORE) && mkdir -p $(REG_BEFORE)
	@for grade in reg fast-reg; do \
		python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = [f.replace(sys.argv[2] + "/src/rtl/", "$(REG_BEFORE_BASE)/src/rtl/") for f in d["files"]]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
			eco/$$grade/design.json build/$$grade $(REG_BEFORE)/$$grade.json || exit 1; \
		test "$$(grep -c '$(REG_BEFORE_BASE)/src/rtl/' $(REG_BEFORE)/$$grade.json)" -eq 17 || { echo "$$grade: not every RTL file taken from 1.4"; exit 1; }; \
		$(REG_BEFORE_RUN) --design $(REG_BEFORE)/$$grade.json --out $(REG_BEFORE)/$$grade > $(REG_BEFORE)/$$grade.log 2>&1; \
		test $$? -eq 1 || { tail -20 $(REG_BEFORE)/$$grade.log; echo "$$grade: the core_reset run did not fail on the 1.4 RTL"; exit 1; }; \
		for message in 'reg_ack rose inside the reset in [0-9]+ of 369 trials' 'wrong read data in [0-9]+ of 369 trials' \
			'wrong register value after the reset in [0-9]+ of 369 trials'; do \
			grep -E "^BENCH FAIL [0-9]+ reg_core_reset: $$message$$" $(REG_BEFORE)/$$grade/logs/test-core_reset.log \
				|| { echo "$$grade: no '$$message' on the 1.4 RTL"; exit 1; }; \
		done; \
	done
	@echo "the core_reset run failed on the 1.4 RTL at 941 and 842 ps as expected"

.PHONY: reg-core-reset-before

# pictures of the 1.5 and 2.2 layouts, as for 1.4 and 2.1: the macro clock
# gates and their buffers with their clock nets, and the spare groups
doc/img/reg.png: $(REG)/flow/6_2_final.odb flow/image_power.tcl
	@mkdir -p doc/img $(REG)/logs
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(REG)/flow/final.def IMAGE=$(abspath $@) \
		taskset -c $(CPUS) $(OPENROAD) -threads $(THREADS) -gui -exit flow/image_power.tcl > $(REG)/logs/image_reg.log 2>&1 \
		|| { tail $(REG)/logs/image_reg.log; exit 1; }

doc/img/fast-reg.png: $(FAST_REG)/flow/6_2_final.odb flow/image_power.tcl
	@mkdir -p doc/img $(FAST_REG)/logs
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(FAST_REG)/flow/final.def IMAGE=$(abspath $@) IMAGE_WIDTH=560 \
		taskset -c $(CPUS) $(OPENROAD) -threads $(THREADS) -gui -exit flow/image_power.tcl > $(FAST_REG)/logs/image_fast_reg.log 2>&1 \
		|| { tail $(FAST_REG)/logs/image_fast_reg.log; exit 1; }

reg-image: doc/img/reg.png

fast-reg-image: doc/img/fast-reg.png

.PHONY: reg-image fast-reg-image

# DRC windows that the 1.5 and 2.2 draws read: the default draw of each
# record sign-off and seeds 1 to 6, each run as
# signoff run signoff/pse-reg.toml --only drc --seed N --out build/signoff/drc15-seedN
# (drc22-seedN for pse-fast-reg)
REG_DRC_SEEDS = 1 2 3 4 5 6
REG_SETTINGS += DRC_POWER_RUNS='$(SIGNOFF_REG_OUT) $(foreach seed,$(REG_DRC_SEEDS),build/signoff/drc15-seed$(seed))' \
	DRC_FAST_POWER_RUNS='$(SIGNOFF_FAST_REG_OUT) $(foreach seed,$(REG_DRC_SEEDS),build/signoff/drc22-seed$(seed))'
