# releases 1.6 and 2.3: the 1.5 and 2.2 function with headers held from the
# cfg side while a RATE or MASK write is requested and not yet passed to the
# core side, laid out again at 941 and 842 ps by the 1.4 and 2.1 targets
ADMIT = build/admit
FAST_ADMIT = build/fast-admit
ADMIT_PATCHES = eco/power/rtl.patch eco/reg/rtl.patch eco/reg/bench.patch eco/admit/rtl.patch $(wildcard eco/admit/bench.patch)
SIGNOFF_ADMIT_OUT ?= build/signoff/pse-admit
SIGNOFF_ADMIT_FLAGS ?=
SIGNOFF_FAST_ADMIT_OUT ?= build/signoff/pse-fast-admit
SIGNOFF_FAST_ADMIT_FLAGS ?=

# the placement's repair leaves two small inverters ahead of cand_ready, so
# the tree stage would give that output no port buffer; every switching
# output gets one, as in 2.1 and later. The 2.3 tree put its root buffer
# 79 um from the core_clk pin, which loads the pin above 1.3's 11.46 fF, so
# the root is kept within 60 um of the pin (about 10 fF)
ADMIT_SETTINGS = POWER=$(ADMIT) POWER_DESIGN=eco/admit/design.json POWER_PATCHES='$(ADMIT_PATCHES)' POWER_RELEASE=1.6 POWER_LIBERTY_BASE=1.5 \
	GATING=$(ADMIT)/gating SIGNOFF_POWER_OUT=$(SIGNOFF_ADMIT_OUT) SIGNOFF_POWER_FLAGS='$(SIGNOFF_ADMIT_FLAGS)' \
	COUNT_WRAP_BENCH=$(REG_COUNT_WRAP_BENCH) BUFFER_EVERY_OUTPUT=1 CLOCK_ROOT_REACH=60
FAST_ADMIT_SETTINGS = $(ADMIT_SETTINGS) FAST_POWER=$(FAST_ADMIT) FAST_POWER_DESIGN=eco/fast-admit/design.json FAST_POWER_RELEASE=2.3 FAST_POWER_LIBERTY_BASE=2.2 FAST_POWER_MACRO_BAD_MOVED=1 \
	SIGNOFF_FAST_POWER_OUT=$(SIGNOFF_FAST_ADMIT_OUT) SIGNOFF_FAST_POWER_FLAGS='$(SIGNOFF_FAST_ADMIT_FLAGS)'

# admit-NAME runs power-NAME on release 1.6, fast-admit-NAME runs
# fast-power-NAME on release 2.3
admit-%: FORCE
	@$(MAKE) --no-print-directory power-$* $(ADMIT_SETTINGS)

fast-admit-%: FORCE
	@$(MAKE) --no-print-directory fast-power-$* $(FAST_ADMIT_SETTINGS)

admit-count-wrap admit-count-wrap-bad fast-admit-count-wrap fast-admit-count-wrap-bad: $(REG_COUNT_WRAP_BENCH)

# the encoder core's clock points, made from the 1.6 pins' loads in the 1.6
# SS view
ADMIT_CORE_CLOCK_POINTS = $(ADMIT)/checks/core_clock_points.txt

$(ADMIT_CORE_CLOCK_POINTS): $(ADMIT)/views/pse_ss.lib scripts/core_clock_points.txt scripts/core_clock_points.py
	@mkdir -p $(@D)
	$(CORE_CLOCK_POINTS_FROM) $< --out $@.new
	@mv $@.new $@

ADMIT_SETTINGS += POWER_CORE_CLOCK_POINTS=$(ADMIT_CORE_CLOCK_POINTS)

# four-state reset and the gating check on the 1.6 RTL, as CI runs them
ADMIT_CI_CHECKS = $(ADMIT)/ci-checks

admit-reset-x: admit-src
	@$(MAKE) --no-print-directory reset-x reset-x-bad DESIGN=eco/admit/design.json CHECKS=$(ADMIT_CI_CHECKS) \
		RESET_X_BAD_FILES='$$(patsubst $(ADMIT)/src/rtl/pse_dec_out.sv,$$(RESET_X_BAD)/pse_dec_out.sv,$$(RESET_X_FILES))'

admit-gating-rtl: admit-src
	@$(MAKE) --no-print-directory gating-check-rtl gating-check-bad gating-check-mutant7 $(ADMIT_SETTINGS)

.PHONY: admit-reset-x admit-gating-rtl

# pictures of the 1.6 and 2.3 layouts
doc/img/admit.png: $(ADMIT)/flow/6_2_final.odb flow/image_power.tcl
	@mkdir -p doc/img $(ADMIT)/logs
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(ADMIT)/flow/final.def IMAGE=$(abspath $@) \
		taskset -c $(CPUS) $(OPENROAD) -threads $(THREADS) -gui -exit flow/image_power.tcl > $(ADMIT)/logs/image_admit.log 2>&1 \
		|| { tail $(ADMIT)/logs/image_admit.log; exit 1; }

doc/img/fast-admit.png: $(FAST_ADMIT)/flow/6_2_final.odb flow/image_power.tcl
	@mkdir -p doc/img $(FAST_ADMIT)/logs
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(FAST_ADMIT)/flow/final.def IMAGE=$(abspath $@) IMAGE_WIDTH=560 \
		taskset -c $(CPUS) $(OPENROAD) -threads $(THREADS) -gui -exit flow/image_power.tcl > $(FAST_ADMIT)/logs/image_fast_admit.log 2>&1 \
		|| { tail $(FAST_ADMIT)/logs/image_fast_admit.log; exit 1; }

admit-image: doc/img/admit.png

fast-admit-image: doc/img/fast-admit.png

.PHONY: admit-image fast-admit-image

# the 1.6 bench on the RTL before each mend, at 941 and 842 ps: the trees
# run, which ends with the write wait sweep, on the 1.5 RTL (build/reg/src)
# must fail on headers that overtake a waiting write, and the core_reset run
# on the 1.4 RTL (build/power/src) on requests that meet a core reset
ADMIT_BEFORE = $(ADMIT)/before
ADMIT_BEFORE_RUN = taskset -c $(TB_CPUS) $(PYTHON) $(ADMIT)/src/tb/run_bench.py --trailer '^- '
ADMIT_BEFORE_BUILD = --build 'verilator --binary --timing -Wno-fatal -j $(TB_THREADS) --top-module {top} --Mdir {out}/obj -o {top} $(TB_CELL_OPTIONS) {files}'
ADMIT_WRITE_WAIT_FAILS = 'header merged with the old value in [0-9]+ of 264 trials'
ADMIT_CORE_RESET_FAILS = 'reg_ack rose inside the reset in [0-9]+ of 369 trials' 'wrong read data in [0-9]+ of 369 trials' \
	'wrong register value after the reset in [0-9]+ of 369 trials'

# $(call admit_before,RUN,BASE,MESSAGES,SWEEP): the run of the 1.6 bench with
# the RTL files taken from BASE must fail with each message of the sweep, at
# both periods. The two grades' sources are equal, so the bench is built once
# and run with each grade's period
define admit_before
	@diff -r -q -x .patched $(ADMIT)/src $(FAST_ADMIT)/src || { echo "the 1.6 and 2.3 sources differ"; exit 1; }
	@for grade in admit fast-admit; do \
		out=$(ADMIT_BEFORE)/$(1)-$$grade; \
		python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = [f.replace(sys.argv[2] + "/src/rtl/", "$(2)/src/rtl/") for f in d["files"]]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
			eco/$$grade/design.json build/$$grade $$out.json || exit 1; \
		test "$$(grep -c '$(2)/src/rtl/' $$out.json)" -eq 17 || { echo "$$grade: not every RTL file taken from $(2)"; exit 1; }; \
		if [ $$grade = admit ]; then \
			$(ADMIT_BEFORE_RUN) $(ADMIT_BEFORE_BUILD) --run '{out}/obj/{top} {plusargs}' --only $(1) --design $$out.json --out $$out > $$out.log 2>&1; \
		else \
			$(ADMIT_BEFORE_RUN) --run '$(ADMIT_BEFORE)/$(1)-admit/obj/{top} {plusargs}' --only $(1) --design $$out.json --out $$out > $$out.log 2>&1; \
		fi; \
		test $$? -eq 1 || { tail -20 $$out.log; echo "$$grade: the $(1) run did not fail on the RTL of $(2)"; exit 1; }; \
		for message in $(3); do \
			grep -E "^BENCH FAIL [0-9]+ $(4): $$message$$" $$out/logs/test-$(1).log \
				|| { echo "$$grade: no '$$message' on the RTL of $(2)"; exit 1; }; \
		done; \
	done
endef

admit-before: admit-src fast-admit-src reg-src power-src
	@rm -rf $(ADMIT_BEFORE) && mkdir -p $(ADMIT_BEFORE)
	$(call admit_before,trees,build/reg,$(ADMIT_WRITE_WAIT_FAILS),write_wait)
	$(call admit_before,core_reset,build/power,$(ADMIT_CORE_RESET_FAILS),reg_core_reset)
	@echo "the trees run failed on the 1.5 RTL and the core_reset run on the 1.4 RTL, at 941 and 842 ps, as expected"

.PHONY: admit-before

# DRC windows that the 1.6 and 2.3 draws read: the default draw of each
# record sign-off and seeds 1 to 3, each run as
# signoff run signoff/pse-admit.toml --only drc --seed N --out build/signoff/drc16-seedN
# (drc23-seedN for pse-fast-admit)
ADMIT_DRC_SEEDS = 1 2 3
ADMIT_SETTINGS += DRC_POWER_RUNS='$(SIGNOFF_ADMIT_OUT) $(foreach seed,$(ADMIT_DRC_SEEDS),build/signoff/drc16-seed$(seed))' \
	DRC_FAST_POWER_RUNS='$(SIGNOFF_FAST_ADMIT_OUT) $(foreach seed,$(ADMIT_DRC_SEEDS),build/signoff/drc23-seed$(seed))'
