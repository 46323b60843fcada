# release 2.1: the project's checks on the 1.1875 GHz layout with the macro
# clocks gated
FAST_POWER_CHECKS ?= $(FAST_POWER)/checks
FAST_POWER_PERIOD_PS = 842
# the sign-off run that hold by class reads; a HOLD_RUN given to make wins
FAST_POWER_HOLD_RUN ?= $(if $(filter command line,$(origin HOLD_RUN)),$(HOLD_RUN),$(SIGNOFF_FAST_POWER_OUT))
FAST_POWER_SKEW_LIMITS = core_clk 30
FAST_POWER_LATENCY_BENCH = tests/latency/pse_latency_gated_tb.sv

.PHONY: fast-power-layout-checks fast-power-spare-cells fast-power-spare-cells-bad fast-power-scan-chains fast-power-scan-chains-bad \
	fast-power-final-equivalence fast-power-liberty-compare fast-power-liberty-compare-bad fast-power-lef-check fast-power-lef-check-bad \
	fast-power-count-wrap fast-power-count-wrap-bad fast-power-core-clock-points fast-power-core-clock-points-bad \
	fast-power-macro-gates fast-power-macro-gates-bad fast-power-gating-check fast-power-gating-check-bad fast-power-own-checks

# the encoder core's clock points, made from the 2.1 pins' capacitance in
# the 2.1 SS view: each leaf of the released points carries the load by
# which its pin falls short of 1.3's, so that the core's tree sees 1.3's
# pins. A core_clk pin above 1.3's would need a negative load and fails.
# The 2.1 cfg_clk pin is heavier than 1.3's, and its leaves carry less.
FAST_POWER_PIN_REFERENCE = 11.46
FAST_POWER_CFG_PIN_REFERENCE = 4.62
FAST_POWER_CORE_CLOCK_POINTS = $(FAST_POWER_CHECKS)/core_clock_points.txt
CORE_CLOCK_POINTS_FROM = python3 scripts/core_clock_points.py --points scripts/core_clock_points.txt --core $(FAST_POWER_PIN_REFERENCE) --cfg $(FAST_POWER_CFG_PIN_REFERENCE)

$(FAST_POWER_CORE_CLOCK_POINTS): $(FAST_POWER_VIEWS)/pse_ss.lib scripts/core_clock_points.txt scripts/core_clock_points.py
	@mkdir -p $(@D)
	$(CORE_CLOCK_POINTS_FROM) $(FAST_POWER_VIEWS)/pse_ss.lib --out $@.new
	@mv $@.new $@

fast-power-core-clock-points: $(FAST_POWER_CORE_CLOCK_POINTS)
	@cat $<

# the 2.0 view, whose pin loads 12.64 fF, must fail
fast-power-core-clock-points-bad: scripts/core_clock_points.txt scripts/core_clock_points.py
	@mkdir -p $(FAST_POWER_CHECKS)/core-clock-points-bad
	@$(CORE_CLOCK_POINTS_FROM) views/pse_ss_2.0.lib --out $(FAST_POWER_CHECKS)/core-clock-points-bad/points.txt \
		> $(FAST_POWER_CHECKS)/core-clock-points-bad/result.txt; \
		test $$? -eq 1 || { cat $(FAST_POWER_CHECKS)/core-clock-points-bad/result.txt; echo "bad case: the 2.0 pin passed"; exit 1; }
	@grep -E '^FAIL core_clk loads 12\.64 fF, above the 11\.46 fF' $(FAST_POWER_CHECKS)/core-clock-points-bad/result.txt \
		|| { echo "bad case: no 'core_clk loads 12.64 fF, above the 11.46 fF'"; exit 1; }
	@test ! -e $(FAST_POWER_CHECKS)/core-clock-points-bad/points.txt || { echo "bad case: points were written"; exit 1; }
	@echo "bad case: the 2.0 clock pin failed as expected"

# the 1.0 checks on 2.1, in a second make that names the check folder and
# runs every check (-k). The databases are taken as they are (-o), and a dry
# run must show that nothing outside the check folder would be remade. That
# make reads the grade's constraints at 842 ps, the core clock over 40 to
# 110 ps with the points made above, and the latency bench written for the
# gated macro clocks.
FAST_POWER_OWN_CHECKS = reset-x reset-x-bad scan-sim scan-sim-bad latency-check clock-skew clock-skew-bad vt-mix vt-mix-final \
	check-floorplan views-sdc-check views-sdc-bad model-check model-check-bad core-clock core-clock-bad hold-classes
FAST_POWER_CHECK_MAKE = $(FAST_POWER_MAKE) --no-print-directory -o $(FAST_POWER_FLOW)/6_2_final.odb -o $(FAST_POWER_FLOW)/final.gds \
	-o $(FAST_POWER_FLOW)/3_3_place_detail.odb CHECKS=$(FAST_POWER_CHECKS) CLOCK_REPORTS=$(FAST_POWER_CHECKS)/clock_skew \
	FLOORPLAN_REPORTS=$(FAST_POWER_CHECKS)/floorplan VT_MIX_REPORTS=$(FAST_POWER_CHECKS)/vt_mix \
	CLOCK_SKEW_LIMITS="$(FAST_POWER_SKEW_LIMITS)" HOLD_RUN=$(FAST_POWER_HOLD_RUN) HOLD_REPORTS=$(FAST_POWER_CHECKS)/hold_classes \
	LATENCY_BENCH=$(FAST_POWER_LATENCY_BENCH) CORE_CLOCK_POINTS=$(FAST_POWER_CORE_CLOCK_POINTS) \
	RESET_X_BAD_FILES='$$(patsubst $(FAST_POWER_SRC)/rtl/pse_dec_out.sv,$$(RESET_X_BAD)/pse_dec_out.sv,$$(RESET_X_FILES))'

fast-power-layout-checks: fast-power-src $(FAST_POWER_CORE_CLOCK_POINTS)
	@cmp rtl/pse_dec_out.sv $(FAST_POWER_SRC)/rtl/pse_dec_out.sv || { echo "$(FAST_POWER_RELEASE) changes pse_dec_out.sv, so the reset bad case would not be a copy of it"; exit 1; }
	@set -- $$($(FAST_POWER_CHECK_MAKE) -s --eval='fast-power-grade: ; @echo $$(call mode_sdc,func) $$(CORE_PERIOD_NS) $$(CORE_CLOCK_SLEW)' fast-power-grade); \
	test "$$1" = $(FAST_SDC_FUNC) && grep -qx 'set core_clk_period $(FAST_POWER_PERIOD_PS)' $(FAST_SDC_FUNC) \
		&& test "$$(awk -v period="$$2" 'BEGIN { printf "%.0f", period * 1000 }')" = $(FAST_POWER_PERIOD_PS) \
		&& test "$$3 $$4" = "40 110" \
		|| { echo "the second make reads '$$1', a period of '$$2' ns and a core clock of '$$3 $$4' ps, not $(FAST_SDC_FUNC) at $(FAST_POWER_PERIOD_PS) ps over 40 to 110 ps"; exit 1; }; \
	echo "functional constraints of the checks: $$1, core_clk $(FAST_POWER_PERIOD_PS) ps, bench period $$2 ns, core clock $$3 to $$4 ps"
	@mkdir -p $(FAST_POWER_CHECKS) && $(FAST_POWER_CHECK_MAKE) -n --debug=b $(FAST_POWER_OWN_CHECKS) > $(FAST_POWER_CHECKS)/plan.txt 2>&1 \
		|| { tail -20 $(FAST_POWER_CHECKS)/plan.txt; echo "the dry run of the $(FAST_POWER_RELEASE) checks failed"; exit 1; }
	@! grep -E "Must remake target '[^']*/" $(FAST_POWER_CHECKS)/plan.txt | grep -vF "'$(FAST_POWER_CHECKS)/" \
		|| { echo "the $(FAST_POWER_RELEASE) checks would remake the files above, see $(FAST_POWER_CHECKS)/plan.txt"; exit 1; }
	$(FAST_POWER_CHECK_MAKE) -k $(FAST_POWER_OWN_CHECKS)

# each gated macro clock pin at SS, TT and FF, as for 1.4, at 842 ps
FAST_POWER_MACRO_GATES = $(FAST_POWER_CHECKS)/macro_gates
FAST_POWER_MACRO_GATES_INPUTS = $(FAST_POWER_FLOW)/6_2_final.odb $(FAST_POWER_VIEWS)/pse_ss.spef $(FAST_POWER_VIEWS)/pse_ff.spef \
	scripts/macro_gates.tcl flow/common.tcl flow/corners.tcl $(FAST_SDC_FUNC) constraints/pse_func.sdc constraints/pse_common.sdc

$(FAST_POWER_MACRO_GATES)/%.txt: $(FAST_POWER_MACRO_GATES_INPUTS)
	@mkdir -p $(@D)
	@set -- $(subst _, ,$*); \
	MACRO_GATES_CORNER=$$1 MACRO_GATES_LIBS=$$2 MACRO_GATES_SPEF=$(FAST_POWER_VIEWS)/pse_$$3.spef MACRO_GATES_DB=$(FAST_POWER_FLOW)/6_2_final.odb \
		MACRO_GATES_SDC=$(FAST_SDC_FUNC) MACRO_GATES_REPORT=$@.new FLOW_DIR=$(FAST_POWER_FLOW) \
		$(call layout,scripts/macro_gates.tcl,$(@D)/$*.log)
	@grep -qx 'gated macro clock pins: 18' $@.new || { echo "$@: not 18 gated macro clock pins"; exit 1; }
	@mv $@.new $@

# the rule of 2.1: every pin within 10 ps of the flops' mean at SS and 60 ps
# of transition at TT, and no negative enable slack at any corner
FAST_POWER_MACRO_MEAN = 10
FAST_POWER_MACRO_SLEW = 60
MACRO_GATE_LIMITS = python3 scripts/macro_gate_limits.py --pins 18 --mean $(FAST_POWER_MACRO_MEAN) --slew $(FAST_POWER_MACRO_SLEW)
FAST_POWER_MACRO_GATE_REPORTS = $(addprefix $(FAST_POWER_MACRO_GATES)/,slow_SS_ss.txt typical_TT_ss.txt fast_FF_ff.txt)

fast-power-macro-gates: $(FAST_POWER_MACRO_GATE_REPORTS) scripts/macro_gate_limits.py
	@cat $(FAST_POWER_MACRO_GATE_REPORTS)
	@$(MACRO_GATE_LIMITS) $(FAST_POWER_MACRO_GATE_REPORTS) > $(FAST_POWER_MACRO_GATES)/limits.txt; \
		status=$$?; cat $(FAST_POWER_MACRO_GATES)/limits.txt; exit $$status

# the same rule on the 1.4 layout, whose bank 0 pins lie 16.3 ps late, and
# on a report with one enable slack made negative. A layout whose release
# builds no 1.4 layout beside it sets FAST_POWER_MACRO_BAD_MOVED, and the
# first case then reads its own slow report with bank 0 rclk moved to
# +16.3 ps.
FAST_POWER_MACRO_GATES_BAD = $(FAST_POWER_CHECKS)/macro-gates-bad
FAST_POWER_MACRO_BAD_MOVED ?=
ifeq ($(FAST_POWER_MACRO_BAD_MOVED),)
FAST_POWER_MACRO_BAD_REPORTS = $(addprefix $(POWER_MACRO_GATES)/,slow_SS_ss.txt typical_TT_ss.txt fast_FF_ff.txt)
FAST_POWER_MACRO_BAD_CASE = the 1.4 macro pins
else
FAST_POWER_MACRO_BAD_REPORTS = $(FAST_POWER_MACRO_GATES_BAD)/moved_SS_ss.txt $(addprefix $(FAST_POWER_MACRO_GATES)/,typical_TT_ss.txt fast_FF_ff.txt)
FAST_POWER_MACRO_BAD_CASE = bank 0 rclk moved to +16.3 ps
endif

fast-power-macro-gates-bad: $(FAST_POWER_MACRO_GATE_REPORTS) scripts/macro_gate_limits.py
	@mkdir -p $(FAST_POWER_MACRO_GATES_BAD)
ifneq ($(FAST_POWER_MACRO_BAD_MOVED),)
	awk 'NR == 4 { $$8 = "+16.3" } { print }' $(FAST_POWER_MACRO_GATES)/slow_SS_ss.txt > $(FAST_POWER_MACRO_GATES_BAD)/moved_SS_ss.txt
	@diff $(FAST_POWER_MACRO_GATES)/slow_SS_ss.txt $(FAST_POWER_MACRO_GATES_BAD)/moved_SS_ss.txt | grep '^>' | grep -qE '^> g_bank\\\[0\\\]\.u_bank\.u_regfile rclk .* \+16\.3 ' \
		&& test "$$(diff $(FAST_POWER_MACRO_GATES)/slow_SS_ss.txt $(FAST_POWER_MACRO_GATES_BAD)/moved_SS_ss.txt | grep -c '^>')" -eq 1 \
		|| { echo "the copy does not move bank 0 rclk alone"; exit 1; }
endif
	$(call gating_present,$(FAST_POWER_MACRO_BAD_REPORTS))
	@$(MACRO_GATE_LIMITS) $(FAST_POWER_MACRO_BAD_REPORTS) > $(FAST_POWER_MACRO_GATES_BAD)/power.txt; \
		test $$? -eq 1 || { cat $(FAST_POWER_MACRO_GATES_BAD)/power.txt; echo "bad case: $(FAST_POWER_MACRO_BAD_CASE) passed"; exit 1; }
	@grep -x 'FAIL slow g_bank\[0\].u_bank.u_regfile/rclk: +16.3 ps from the flops. mean, beyond 10.0' $(FAST_POWER_MACRO_GATES_BAD)/power.txt \
		|| { cat $(FAST_POWER_MACRO_GATES_BAD)/power.txt; echo "bad case: no FAIL at +16.3 ps on bank 0 rclk"; exit 1; }
	@echo "bad case: $(FAST_POWER_MACRO_BAD_CASE) failed as expected"
	awk 'NR == 3 { $$5 = "-1.0" } { print }' $(FAST_POWER_MACRO_GATES)/fast_FF_ff.txt > $(FAST_POWER_MACRO_GATES_BAD)/fast_FF_ff.txt
	@test "$$(diff $(FAST_POWER_MACRO_GATES)/fast_FF_ff.txt $(FAST_POWER_MACRO_GATES_BAD)/fast_FF_ff.txt | grep -c '^>')" -eq 1 \
		|| { echo "the copy does not differ in exactly one line"; exit 1; }
	@$(MACRO_GATE_LIMITS) $(FAST_POWER_MACRO_GATES)/slow_SS_ss.txt $(FAST_POWER_MACRO_GATES)/typical_TT_ss.txt \
		$(FAST_POWER_MACRO_GATES_BAD)/fast_FF_ff.txt > $(FAST_POWER_MACRO_GATES_BAD)/enable.txt; \
		test $$? -eq 1 || { cat $(FAST_POWER_MACRO_GATES_BAD)/enable.txt; echo "bad case: the negative enable slack passed"; exit 1; }
	@grep -E '^FAIL fast \S+: enable slack -1\.0 ps setup' $(FAST_POWER_MACRO_GATES_BAD)/enable.txt \
		|| { cat $(FAST_POWER_MACRO_GATES_BAD)/enable.txt; echo "bad case: no FAIL on the enable slack"; exit 1; }
	@echo "bad case: the negative enable slack failed as expected"

# gating check over the workload on the routed 2.1 netlist, and on a copy
# whose bank 0 read gate has its enable on a tie-high net of the layout,
# which keeps the function and must fail on that pin alone
FAST_POWER_GATING = $(FAST_POWER_CHECKS)/gating
FAST_POWER_GATING_BAD = $(FAST_POWER_CHECKS)/gating-bad
FAST_POWER_OPEN_NETLIST = $(FAST_POWER_GATING_BAD)/open_read.v

fast-power-gating-check: $(FAST_POWER_FLOW)/final.v
	@$(MAKE) --no-print-directory gating-check GATING=$(FAST_POWER_GATING) GATING_NETLIST=$(FAST_POWER_FLOW)/final.v

fast-power-gating-check-bad: $(FAST_POWER_FLOW)/final.v scripts/move_pin.py
	@mkdir -p $(FAST_POWER_GATING_BAD)
	@tie=$$(sed -nE 's/^ *TIEHI\S+ +(\S+) +\(\.H\(\S+\)\);$$/\1/p' $(FAST_POWER_FLOW)/final.v | head -1); \
	test -n "$$tie" || { echo "no tie-high cell on a net in $(FAST_POWER_FLOW)/final.v"; exit 1; }; \
	python3 scripts/move_pin.py $(FAST_POWER_FLOW)/final.v $(FAST_POWER_OPEN_NETLIST) \
		--pin 'g_bank[0].u_bank.u_read_gate.u_icg/ENA' --to "$$tie/H"
	@$(MAKE) --no-print-directory gating-check GATING=$(FAST_POWER_GATING_BAD) GATING_NETLIST=$(FAST_POWER_OPEN_NETLIST) \
		> $(FAST_POWER_GATING_BAD)/result.txt 2>&1; \
		test $$? -ne 0 || { tail -30 $(FAST_POWER_GATING_BAD)/result.txt; echo "bad case: the open read gate passed"; exit 1; }
	@grep -E '^FAIL ' $(FAST_POWER_GATING_BAD)/result.txt > $(FAST_POWER_GATING_BAD)/fails.txt || true
	@grep -qE '^FAIL workload bank 0 rclk: [0-9]+ edges in [0-9]+ enabled cycles$$' $(FAST_POWER_GATING_BAD)/fails.txt \
		&& ! grep -v '^FAIL workload bank 0 rclk: ' $(FAST_POWER_GATING_BAD)/fails.txt \
		|| { tail -30 $(FAST_POWER_GATING_BAD)/result.txt; echo "bad case: not bank 0 rclk alone failed"; exit 1; }
	@cat $(FAST_POWER_GATING_BAD)/fails.txt
	@echo "bad case: the open read gate of the $(FAST_POWER_RELEASE) netlist failed on bank 0 rclk alone as expected"

# spare groups by the 1.2 rules, every spare unused
FAST_POWER_SPARE_GROUPS = 41
FAST_POWER_SPARE_LIMITS = --min 443 --max 850 --radius 25 --halo 2.0
FAST_POWER_SPARE_REPORT = $(FAST_POWER_CHECKS)/spare_cells.txt
FAST_POWER_SPARE_MAP = $(FAST_POWER_CHECKS)/spare_map.txt

fast-power-spare-cells: $(FAST_POWER_FLOW)/final.def scripts/spare_cells.py
	@mkdir -p $(FAST_POWER_CHECKS)
	@$(SPARE_CELLS) $(FAST_POWER_FLOW)/final.def $(SPARE_LEFS) $(FAST_POWER_SPARE_LIMITS) --map $(FAST_POWER_SPARE_MAP) > $(FAST_POWER_SPARE_REPORT); \
		status=$$?; cat $(FAST_POWER_SPARE_REPORT); exit $$status
	@grep -q '^spare cells: [0-9]* in $(FAST_POWER_SPARE_GROUPS) groups$$' $(FAST_POWER_SPARE_REPORT) \
		|| { echo "the $(FAST_POWER_RELEASE) layout does not hold $(FAST_POWER_SPARE_GROUPS) spare groups"; exit 1; }

# one spare PLACED instead of FIXED, then the small layouts of spare-cells-bad
FAST_POWER_SPARE_BAD = $(FAST_POWER_CHECKS)/spare-cells-bad
FAST_POWER_SPARE_LOOSE = spare_g00_inv_0

fast-power-spare-cells-bad: $(FAST_POWER_FLOW)/final.def scripts/spare_cells.py
	@mkdir -p $(FAST_POWER_SPARE_BAD)
	sed -E 's/^( *- $(FAST_POWER_SPARE_LOOSE) \S+ \+ )FIXED /\1PLACED /' $(FAST_POWER_FLOW)/final.def > $(FAST_POWER_SPARE_BAD)/placed.def
	@test "$$(diff $(FAST_POWER_FLOW)/final.def $(FAST_POWER_SPARE_BAD)/placed.def | grep -c '^>')" -eq 1 \
		|| { echo "placed.def does not differ from the layout in exactly one line"; exit 1; }
	@$(SPARE_CELLS) $(FAST_POWER_SPARE_BAD)/placed.def $(SPARE_LEFS) $(FAST_POWER_SPARE_LIMITS) > $(FAST_POWER_SPARE_BAD)/placed.txt; \
		test $$? -eq 1 || { cat $(FAST_POWER_SPARE_BAD)/placed.txt; echo "the layout with $(FAST_POWER_SPARE_LOOSE) PLACED passed"; exit 1; }
	@grep -x 'FAIL  placement: $(FAST_POWER_SPARE_LOOSE) is PLACED, not FIXED' $(FAST_POWER_SPARE_BAD)/placed.txt \
		|| { echo "bad case: no '$(FAST_POWER_SPARE_LOOSE) is PLACED, not FIXED'"; exit 1; }
	@echo "bad case: the $(FAST_POWER_RELEASE) layout with $(FAST_POWER_SPARE_LOOSE) PLACED failed as expected"
	@$(MAKE) --no-print-directory spare-cells-bad SPARE_CASES_DIR=$(FAST_POWER_SPARE_BAD)/cases

# chains as stitched, the spare flops passed over and none on a chain
FAST_POWER_SCAN_DIR = $(FAST_POWER_CHECKS)/scan-chains
FAST_POWER_STITCHED = $(FAST_POWER_FLOW)/reports/scan_chains.txt
fast_power_spare_flops = flops=$$(grep -o '=SDFH' $(FAST_POWER_SPARE_MAP) | wc -l)

fast-power-scan-chains: $(FAST_POWER_FLOW)/final.v $(FAST_POWER_STITCHED) fast-power-spare-cells scripts/scan_chains.py
	@mkdir -p $(FAST_POWER_SCAN_DIR)
	@python3 scripts/scan_chains.py $(FAST_POWER_FLOW)/final.v > $(FAST_POWER_SCAN_DIR)/chains.txt; \
		status=$$?; cat $(FAST_POWER_SCAN_DIR)/chains.txt; exit $$status
	@sed -nE 's/^chain +([0-9]+) +\S+ +([0-9]+) flops .*/\1 \2/p' $(FAST_POWER_STITCHED) > $(FAST_POWER_SCAN_DIR)/stitched.txt
	@sed -nE 's/^chain +([0-9]+): +([0-9]+) flops,.*/\1 \2/p' $(FAST_POWER_SCAN_DIR)/chains.txt > $(FAST_POWER_SCAN_DIR)/traced.txt
	@test "$$(wc -l < $(FAST_POWER_SCAN_DIR)/traced.txt)" -eq 16 && cmp -s $(FAST_POWER_SCAN_DIR)/stitched.txt $(FAST_POWER_SCAN_DIR)/traced.txt \
		|| { diff $(FAST_POWER_SCAN_DIR)/stitched.txt $(FAST_POWER_SCAN_DIR)/traced.txt; echo "the chains traced are not the 16 of $(FAST_POWER_STITCHED)"; exit 1; }
	@$(fast_power_spare_flops); $(call fast_passed,$(FAST_POWER_SCAN_DIR)/chains.txt); \
	test "$$passed" -eq "$$flops" || { echo "$$passed scan flops passed over, the spare check has $$flops spare flops"; exit 1; }; \
	! grep '^spare flops on chains: ' $(FAST_POWER_SCAN_DIR)/chains.txt || { echo "$(FAST_POWER_RELEASE) uses no spare, so none may be on a chain"; exit 1; }; \
	echo "chain lengths as stitched, chains 0 to 15: $$(cut -d' ' -f2 $(FAST_POWER_SCAN_DIR)/traced.txt | paste -sd' ')"; \
	echo "scan flops passed over: $$passed, the spare check's $$flops spare flops, none on a chain"

# a spare flop clocked from the root buffer of core_clk
FAST_POWER_SCAN_BAD = $(FAST_POWER_CHECKS)/scan-chains-bad
FAST_POWER_SCAN_LIVE = spare_g00_sdf_0

fast-power-scan-chains-bad: fast-power-scan-chains scripts/move_pin.py
	@mkdir -p $(FAST_POWER_SCAN_BAD)
	python3 scripts/move_pin.py $(FAST_POWER_FLOW)/final.v $(FAST_POWER_SCAN_BAD)/live_clock.v --pin $(FAST_POWER_SCAN_LIVE)/CLK --to clkbuf_0_core_clk/Y
	@python3 scripts/scan_chains.py $(FAST_POWER_SCAN_BAD)/live_clock.v > $(FAST_POWER_SCAN_BAD)/live_clock.txt; \
		test $$? -eq 1 || { cat $(FAST_POWER_SCAN_BAD)/live_clock.txt; echo "the spare flop with a live clock passed"; exit 1; }
	@grep -E '^FAIL 1 scan flops on no chain, first $(FAST_POWER_SCAN_LIVE) \(CLK on \S+, not a tie net\)$$' $(FAST_POWER_SCAN_BAD)/live_clock.txt \
		|| { echo "bad case: no 'scan flops on no chain, first $(FAST_POWER_SCAN_LIVE)'"; exit 1; }
	@$(fast_power_spare_flops); $(call fast_passed,$(FAST_POWER_SCAN_BAD)/live_clock.txt); \
	test "$$passed" -eq $$((flops - 1)) || { echo "bad case: $$passed passed over, not $$((flops - 1))"; exit 1; }
	@echo "bad case: the spare flop with a live clock failed as expected"

# the routed netlist against the 2.1 RTL with the unused spares left out.
# The layout has no ECO cells, so the mutant takes the first inverter that
# synthesis named.
FAST_POWER_PROOF = $(FAST_POWER_FLOW)/final.v
FAST_POWER_EQUIVALENCE = $(FAST_POWER_CHECKS)/equivalence
FAST_POWER_MUTANT_PREFIX = _

fast-power-final-equivalence: $(FAST_POWER_PROOF) $(FAST_POWER_FLOW)/synth/pse.v fast-power-spare-cells | $(FAST_POWER_SRC)/.patched
	@$(call stall_count,$(FAST_POWER_SPARE_REPORT),$(STALL_BASE_COUNT),$(FAST_POWER_PROOF)); \
	clones=$$(grep -cE '^\s*ICG\S+\s+\\?clkfix_' $(FAST_POWER_PROOF)); \
	echo "clock gate clones: $$clones, from $(FAST_POWER_PROOF)"; \
	MUTANT_PREFIX=$(FAST_POWER_MUTANT_PREFIX) \
		$(call prove_spare_equivalence,$$count,$$clones,$(FAST_POWER_PROOF),$(FAST_POWER_EQUIVALENCE),$(FAST_POWER_FLOW)/synth/stages,$(FAST_POWER_RTL_FILES))

# both corners against release 2.0, judged as for 2.0 against 1.3
FAST_POWER_LIBERTY = $(FAST_POWER_CHECKS)/liberty
FAST_POWER_LIBERTY_BAD = $(FAST_POWER_CHECKS)/liberty-bad
FAST_POWER_LIBERTY_BASE = 2.0
# the arcs that the release adds on purpose, as fast_liberty_judge reads them
FAST_POWER_LIBERTY_ADDED ?=

fast-power-liberty-compare: scripts/compare_liberty.py
	@for view in $(FAST_POWER_VIEWS)/pse_ss.lib $(FAST_POWER_VIEWS)/pse_ff.lib; do \
		test -f $$view || { echo "$$view is missing"; exit 1; }; \
		test $$view -nt $(FAST_POWER_FLOW)/6_2_final.odb || { echo "$$view is older than the layout, run make fast-power-views"; exit 1; }; \
	done
	@mkdir -p $(FAST_POWER_LIBERTY)
	@for corner in ss ff; do \
		report=$(FAST_POWER_LIBERTY)/liberty_changes_$${corner}_$(FAST_POWER_LIBERTY_BASE).txt; \
		slew=$$(test $$corner = ss && echo $(LIBERTY_SLEW_ss) || echo $(LIBERTY_SLEW_ff)); \
		$(LIBERTY_COMPARE) --slew $$slew views/pse_$${corner}_$(FAST_POWER_LIBERTY_BASE).lib $(FAST_POWER_VIEWS)/pse_$$corner.lib > $$report.part \
			|| { cat $$report.part; rm -f $$report.part; exit 1; }; \
		mv $$report.part $$report; \
		echo "$$report:"; \
		$(call fast_liberty_judge,$$report,$(FAST_POWER_LIBERTY_ADDED)) || exit 1; \
	done

# the SS view with dec_ready renamed, with its first hold arc made a falling
# one, and cut in half
fast-power-liberty-compare-bad: scripts/compare_liberty.py
	@rm -rf $(FAST_POWER_LIBERTY_BAD) && mkdir -p $(FAST_POWER_LIBERTY_BAD)
	sed '0,/^    pin("dec_ready") {$$/s//    pin("dec_redy") {/' $(FAST_POWER_VIEWS)/pse_ss.lib > $(FAST_POWER_LIBERTY_BAD)/renamed.lib
	sed '0,/^        timing_type : hold_rising;$$/s//        timing_type : hold_falling;/' $(FAST_POWER_VIEWS)/pse_ss.lib > $(FAST_POWER_LIBERTY_BAD)/falling.lib
	head -n $$(( $$(wc -l < $(FAST_POWER_VIEWS)/pse_ss.lib) / 2 )) $(FAST_POWER_VIEWS)/pse_ss.lib > $(FAST_POWER_LIBERTY_BAD)/truncated.lib
	@for copy in renamed falling; do \
		test "$$(diff $(FAST_POWER_VIEWS)/pse_ss.lib $(FAST_POWER_LIBERTY_BAD)/$$copy.lib | grep -c '^>')" -eq 1 \
			|| { echo "$$copy.lib does not differ in exactly one line"; exit 1; }; \
	done
	@for copy in renamed:'^pins (added|removed): 1$$' falling:'^arcs (added|removed): 1$$' truncated:'^FAIL .*unexpected end of file'; do \
		name=$${copy%%:*}; expected=$${copy#*:}; report=$(FAST_POWER_LIBERTY_BAD)/$$name.txt; \
		( $(LIBERTY_COMPARE) --slew $(LIBERTY_SLEW_ss) views/pse_ss_$(FAST_POWER_LIBERTY_BASE).lib $(FAST_POWER_LIBERTY_BAD)/$$name.lib \
			> $$report.compare && $(call fast_liberty_judge,$$report.compare,$(FAST_POWER_LIBERTY_ADDED)) ) > $$report 2>&1; \
		test $$? -ne 0 || { cat $$report; echo "bad case $$name passed"; exit 1; }; \
		cat $$report.compare >> $$report; \
		test "$$(grep -cE "$$expected" $$report)" -ge 1 || { cat $$report; echo "bad case $$name: no '$$expected'"; exit 1; }; \
		echo "$$name.lib:"; grep -E "$$expected|^FAIL" $$report | sort -u; \
	done
ifneq ($(FAST_POWER_LIBERTY_ADDED),)
	@test -f $(FAST_POWER_LIBERTY)/liberty_changes_ss_$(FAST_POWER_LIBERTY_BASE).txt || { echo "run make fast-power-liberty-compare first"; exit 1; }
	head -n -1 $(FAST_POWER_LIBERTY_ADDED) > $(FAST_POWER_LIBERTY_BAD)/short_added.txt
	@report=$(FAST_POWER_LIBERTY_BAD)/short_added.report; \
	( $(call fast_liberty_judge,$(FAST_POWER_LIBERTY)/liberty_changes_ss_$(FAST_POWER_LIBERTY_BASE).txt,$(FAST_POWER_LIBERTY_BAD)/short_added.txt) ) > $$report 2>&1; \
	test $$? -ne 0 || { cat $$report; echo "bad case short_added passed"; exit 1; }; \
	grep -E '^FAIL .*the arcs added are not those listed' $$report || { cat $$report; echo "bad case short_added: no FAIL on the arcs added"; exit 1; }
	@echo "bad case: the list of added arcs without its last line failed as expected"
endif
	@echo "bad cases: the renamed pin, the falling arc and the cut view failed as expected"

# the released abstract, and a copy with the outline changed
FAST_POWER_LEF_BAD = $(FAST_POWER_CHECKS)/lef-bad

fast-power-lef-check: views/pse.lef $(FAST_POWER_VIEWS)/pse.lef
	cmp views/pse.lef $(FAST_POWER_VIEWS)/pse.lef
	@echo "the abstract of the $(FAST_POWER_RELEASE) layout equals views/pse.lef"

fast-power-lef-check-bad: views/pse.lef $(FAST_POWER_VIEWS)/pse.lef
	@mkdir -p $(FAST_POWER_LEF_BAD)
	sed -E '0,/^  SIZE [0-9.]+ BY /s//  SIZE 178.092 BY /' $(FAST_POWER_VIEWS)/pse.lef > $(FAST_POWER_LEF_BAD)/pse.lef
	@test "$$(diff $(FAST_POWER_VIEWS)/pse.lef $(FAST_POWER_LEF_BAD)/pse.lef | grep -c '^>')" -eq 1 \
		|| { echo "the copy does not differ in exactly one line"; exit 1; }
	@! cmp views/pse.lef $(FAST_POWER_LEF_BAD)/pse.lef > $(FAST_POWER_LEF_BAD)/result.txt 2>&1 \
		|| { echo "bad case: the changed abstract passed"; exit 1; }
	@line=$$(grep -n -m1 '^  SIZE ' views/pse.lef | cut -d: -f1); \
	grep -q "differ: .*line $$line$$" $(FAST_POWER_LEF_BAD)/result.txt || { cat $(FAST_POWER_LEF_BAD)/result.txt; echo "bad case: no 'differ ... line $$line'"; exit 1; }
	@cat $(FAST_POWER_LEF_BAD)/result.txt
	@echo "bad case: the abstract with its outline changed failed as expected"

# count wrap and mutant 7 on the 2.1 sources at 842 ps
FAST_POWER_COUNT_WRAP = COUNT_WRAP=$(FAST_POWER_CHECKS)/count-wrap COUNT_WRAP_SRC=$(FAST_POWER_SRC) COUNT_WRAP_DESIGN=$(FAST_POWER_DESIGN)

fast-power-count-wrap: fast-power-src
	@$(MAKE) --no-print-directory fast-count-wrap $(FAST_POWER_COUNT_WRAP)

fast-power-count-wrap-bad: fast-power-src
	@$(MAKE) --no-print-directory fast-count-wrap-bad $(FAST_POWER_COUNT_WRAP)

# every output's transition at SS no worse than the worst of 1.3 in its
# port group, at the Liberty comparison's slew and load; the bad case reads
# the two views the other way round, so that 1.3's slower outputs fail
FAST_POWER_TRANSITIONS = $(FAST_POWER_CHECKS)/transitions

fast-power-output-transitions: scripts/output_transitions.py scripts/compare_liberty.py
	@test -f $(FAST_POWER_VIEWS)/pse_ss.lib || { echo "$(FAST_POWER_VIEWS)/pse_ss.lib is missing"; exit 1; }
	@mkdir -p $(FAST_POWER_TRANSITIONS)
	@$(OUTPUT_TRANSITIONS) views/pse_ss_1.3.lib $(FAST_POWER_VIEWS)/pse_ss.lib > $(FAST_POWER_TRANSITIONS)/ss.txt; \
		status=$$?; cat $(FAST_POWER_TRANSITIONS)/ss.txt; exit $$status

fast-power-output-transitions-bad: scripts/output_transitions.py scripts/compare_liberty.py
	@mkdir -p $(FAST_POWER_TRANSITIONS)
	@$(OUTPUT_TRANSITIONS) $(FAST_POWER_VIEWS)/pse_ss.lib views/pse_ss_1.3.lib > $(FAST_POWER_TRANSITIONS)/swapped.txt; \
		test $$? -eq 1 || { cat $(FAST_POWER_TRANSITIONS)/swapped.txt; echo "bad case: the swapped views passed"; exit 1; }
	@for group in cand_ready dec_data reg_rdata scan_out; do \
		grep -q "^FAIL $$group" $(FAST_POWER_TRANSITIONS)/swapped.txt || { echo "bad case: no FAIL on $$group"; exit 1; }; \
	done
	@echo "bad case: the 1.3 view read as the new one failed in every port group as expected"

.PHONY: fast-power-output-transitions fast-power-output-transitions-bad

# every check and bad case of 2.1; make signoff runs the list with HOLD_RUN
# set to its 2.1 run, and fast-power-own-checks runs each even when one
# before it fails
FAST_POWER_CHECK_TARGETS = fast-power-lef-check fast-power-lef-check-bad fast-power-liberty-compare fast-power-liberty-compare-bad \
	fast-power-spare-cells fast-power-spare-cells-bad fast-power-scan-chains fast-power-scan-chains-bad fast-power-final-equivalence \
	fast-power-core-clock-points fast-power-core-clock-points-bad fast-power-layout-checks fast-power-output-transitions \
	fast-power-output-transitions-bad fast-power-macro-gates fast-power-macro-gates-bad fast-power-gating-check fast-power-gating-check-bad

fast-power-own-checks:
	@failed=; for target in $(FAST_POWER_CHECK_TARGETS); do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	test -z "$$failed" || { echo "$(FAST_POWER_RELEASE) checks that failed:$$failed"; exit 1; }; \
	echo "$(FAST_POWER_RELEASE) checks: $(words $(FAST_POWER_CHECK_TARGETS)) targets passed"

# DRC windows that the 2.1 draws read, and what lies in those that none read
DRC_FAST_POWER_RUNS ?= $(SIGNOFF_FAST_POWER_OUT) $(foreach seed,1 2 3 4 5 6 7 8 9 10 11 12,build/signoff/drc21-seed$(seed))

fast-power-drc-windows: scripts/drc_windows.py
	$(DRC_WINDOWS) $(addsuffix /drc,$(DRC_FAST_POWER_RUNS)) --def $(FAST_POWER_FLOW)/final.def $(DRC_SPARES_LAYOUT)

.PHONY: fast-power-drc-windows
