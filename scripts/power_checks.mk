# release 1.4: the project's checks on the layout with the macro clocks gated
POWER_CHECKS ?= $(POWER)/checks
POWER_SDC_FUNC = constraints/pse_func.sdc
POWER_PERIOD_PS = 941
# the sign-off run that hold by class reads; a HOLD_RUN given to make wins
POWER_HOLD_RUN ?= $(if $(filter command line,$(origin HOLD_RUN)),$(HOLD_RUN),$(SIGNOFF_POWER_OUT))
POWER_SKEW_LIMITS = core_clk 30
POWER_LATENCY_BENCH = tests/latency/pse_latency_gated_tb.sv
POWER_CORE_CLOCK_POINTS = scripts/core_clock_points_power.txt

.PHONY: power-layout-checks power-spare-cells power-spare-cells-bad power-scan-chains power-scan-chains-bad \
	power-final-equivalence power-liberty-compare power-liberty-compare-bad power-lef-check power-lef-check-bad \
	power-count-wrap power-count-wrap-bad power-own-checks

# the 1.0 checks on 1.4, in a second make that names the check folder and
# runs every check (-k). The databases are taken as they are (-o), and a dry
# run must show that nothing outside the check folder would be remade. The
# base grade's constraints and core clock range apply, so that make keeps
# SDC_FUNC and CORE_CLOCK_SLEW as the 1.0 checks set them. The core clock's
# points carry the load that the lighter 1.4 clock pin lacks against 1.3, so
# that they span that range. The latency check runs the bench written for
# the gated macro clocks.
POWER_OWN_CHECKS = reset-x reset-x-bad scan-sim scan-sim-bad latency-check clock-skew clock-skew-bad vt-mix vt-mix-final \
	check-floorplan views-sdc-check views-sdc-bad model-check model-check-bad core-clock core-clock-bad hold-classes
POWER_CHECK_MAKE = $(POWER_MAKE) --no-print-directory -o $(POWER_FLOW)/6_2_final.odb -o $(POWER_FLOW)/final.gds \
	-o $(POWER_FLOW)/3_3_place_detail.odb CHECKS=$(POWER_CHECKS) CLOCK_REPORTS=$(POWER_CHECKS)/clock_skew \
	FLOORPLAN_REPORTS=$(POWER_CHECKS)/floorplan VT_MIX_REPORTS=$(POWER_CHECKS)/vt_mix \
	CLOCK_SKEW_LIMITS="$(POWER_SKEW_LIMITS)" HOLD_RUN=$(POWER_HOLD_RUN) HOLD_REPORTS=$(POWER_CHECKS)/hold_classes \
	LATENCY_BENCH=$(POWER_LATENCY_BENCH) CORE_CLOCK_POINTS=$(POWER_CORE_CLOCK_POINTS) \
	RESET_X_BAD_FILES='$$(patsubst $(POWER_SRC)/rtl/pse_dec_out.sv,$$(RESET_X_BAD)/pse_dec_out.sv,$$(RESET_X_FILES))'

power-layout-checks: power-src $(POWER_CORE_CLOCK_POINTS)
	@cmp rtl/pse_dec_out.sv $(POWER_SRC)/rtl/pse_dec_out.sv || { echo "$(POWER_RELEASE) changes pse_dec_out.sv, so the reset bad case would not be a copy of it"; exit 1; }
	@set -- $$($(POWER_CHECK_MAKE) -s --eval='power-grade: ; @echo $$(call mode_sdc,func) $$(CORE_PERIOD_NS)' power-grade); \
	test "$$1" = $(POWER_SDC_FUNC) && grep -qxF 'if {![info exists core_clk_period]} { set core_clk_period $(POWER_PERIOD_PS) }' $(POWER_SDC_FUNC) \
		&& test "$$(awk -v period="$$2" 'BEGIN { printf "%.0f", period * 1000 }')" = $(POWER_PERIOD_PS) \
		|| { echo "the second make reads '$$1' and a period of '$$2' ns, not $(POWER_SDC_FUNC) at $(POWER_PERIOD_PS) ps"; exit 1; }; \
	echo "functional constraints of the checks: $$1, core_clk $(POWER_PERIOD_PS) ps, bench period $$2 ns"
	@mkdir -p $(POWER_CHECKS) && $(POWER_CHECK_MAKE) -n --debug=b $(POWER_OWN_CHECKS) > $(POWER_CHECKS)/plan.txt 2>&1 \
		|| { tail -20 $(POWER_CHECKS)/plan.txt; echo "the dry run of the $(POWER_RELEASE) checks failed"; exit 1; }
	@! grep -E "Must remake target '[^']*/" $(POWER_CHECKS)/plan.txt | grep -vF "'$(POWER_CHECKS)/" \
		|| { echo "the $(POWER_RELEASE) checks would remake the files above, see $(POWER_CHECKS)/plan.txt"; exit 1; }
	$(POWER_CHECK_MAKE) -k $(POWER_OWN_CHECKS)

# spare groups by the 1.2 rules, every spare unused
POWER_SPARE_GROUPS = 41
POWER_SPARE_LIMITS = --min 443 --max 850 --radius 25 --halo 2.0
POWER_SPARE_REPORT = $(POWER_CHECKS)/spare_cells.txt
POWER_SPARE_MAP = $(POWER_CHECKS)/spare_map.txt

power-spare-cells: $(POWER_FLOW)/final.def scripts/spare_cells.py
	@mkdir -p $(POWER_CHECKS)
	@$(SPARE_CELLS) $(POWER_FLOW)/final.def $(SPARE_LEFS) $(POWER_SPARE_LIMITS) --map $(POWER_SPARE_MAP) > $(POWER_SPARE_REPORT); \
		status=$$?; cat $(POWER_SPARE_REPORT); exit $$status
	@grep -q '^spare cells: [0-9]* in $(POWER_SPARE_GROUPS) groups$$' $(POWER_SPARE_REPORT) \
		|| { echo "the $(POWER_RELEASE) layout does not hold $(POWER_SPARE_GROUPS) spare groups"; exit 1; }

# one spare PLACED instead of FIXED, then the small layouts of spare-cells-bad
POWER_SPARE_BAD = $(POWER_CHECKS)/spare-cells-bad
POWER_SPARE_LOOSE = spare_g00_inv_0

power-spare-cells-bad: $(POWER_FLOW)/final.def scripts/spare_cells.py
	@mkdir -p $(POWER_SPARE_BAD)
	sed -E 's/^( *- $(POWER_SPARE_LOOSE) \S+ \+ )FIXED /\1PLACED /' $(POWER_FLOW)/final.def > $(POWER_SPARE_BAD)/placed.def
	@test "$$(diff $(POWER_FLOW)/final.def $(POWER_SPARE_BAD)/placed.def | grep -c '^>')" -eq 1 \
		|| { echo "placed.def does not differ from the layout in exactly one line"; exit 1; }
	@$(SPARE_CELLS) $(POWER_SPARE_BAD)/placed.def $(SPARE_LEFS) $(POWER_SPARE_LIMITS) > $(POWER_SPARE_BAD)/placed.txt; \
		test $$? -eq 1 || { cat $(POWER_SPARE_BAD)/placed.txt; echo "the layout with $(POWER_SPARE_LOOSE) PLACED passed"; exit 1; }
	@grep -x 'FAIL  placement: $(POWER_SPARE_LOOSE) is PLACED, not FIXED' $(POWER_SPARE_BAD)/placed.txt \
		|| { echo "bad case: no '$(POWER_SPARE_LOOSE) is PLACED, not FIXED'"; exit 1; }
	@echo "bad case: the $(POWER_RELEASE) layout with $(POWER_SPARE_LOOSE) PLACED failed as expected"
	@$(MAKE) --no-print-directory spare-cells-bad SPARE_CASES_DIR=$(POWER_SPARE_BAD)/cases

# chains as stitched, the spare flops passed over and none on a chain
POWER_SCAN_DIR = $(POWER_CHECKS)/scan-chains
POWER_STITCHED = $(POWER_FLOW)/reports/scan_chains.txt
power_spare_flops = flops=$$(grep -o '=SDFH' $(POWER_SPARE_MAP) | wc -l)

power-scan-chains: $(POWER_FLOW)/final.v $(POWER_STITCHED) power-spare-cells scripts/scan_chains.py
	@mkdir -p $(POWER_SCAN_DIR)
	@python3 scripts/scan_chains.py $(POWER_FLOW)/final.v > $(POWER_SCAN_DIR)/chains.txt; \
		status=$$?; cat $(POWER_SCAN_DIR)/chains.txt; exit $$status
	@sed -nE 's/^chain +([0-9]+) +\S+ +([0-9]+) flops .*/\1 \2/p' $(POWER_STITCHED) > $(POWER_SCAN_DIR)/stitched.txt
	@sed -nE 's/^chain +([0-9]+): +([0-9]+) flops,.*/\1 \2/p' $(POWER_SCAN_DIR)/chains.txt > $(POWER_SCAN_DIR)/traced.txt
	@test "$$(wc -l < $(POWER_SCAN_DIR)/traced.txt)" -eq 16 && cmp -s $(POWER_SCAN_DIR)/stitched.txt $(POWER_SCAN_DIR)/traced.txt \
		|| { diff $(POWER_SCAN_DIR)/stitched.txt $(POWER_SCAN_DIR)/traced.txt; echo "the chains traced are not the 16 of $(POWER_STITCHED)"; exit 1; }
	@$(power_spare_flops); $(call fast_passed,$(POWER_SCAN_DIR)/chains.txt); \
	test "$$passed" -eq "$$flops" || { echo "$$passed scan flops passed over, the spare check has $$flops spare flops"; exit 1; }; \
	! grep '^spare flops on chains: ' $(POWER_SCAN_DIR)/chains.txt || { echo "$(POWER_RELEASE) uses no spare, so none may be on a chain"; exit 1; }; \
	echo "chain lengths as stitched, chains 0 to 15: $$(cut -d' ' -f2 $(POWER_SCAN_DIR)/traced.txt | paste -sd' ')"; \
	echo "scan flops passed over: $$passed, the spare check's $$flops spare flops, none on a chain"

# a spare flop clocked from the root buffer of core_clk
POWER_SCAN_BAD = $(POWER_CHECKS)/scan-chains-bad
POWER_SCAN_LIVE = spare_g00_sdf_0

power-scan-chains-bad: power-scan-chains scripts/move_pin.py
	@mkdir -p $(POWER_SCAN_BAD)
	python3 scripts/move_pin.py $(POWER_FLOW)/final.v $(POWER_SCAN_BAD)/live_clock.v --pin $(POWER_SCAN_LIVE)/CLK --to clkbuf_0_core_clk/Y
	@python3 scripts/scan_chains.py $(POWER_SCAN_BAD)/live_clock.v > $(POWER_SCAN_BAD)/live_clock.txt; \
		test $$? -eq 1 || { cat $(POWER_SCAN_BAD)/live_clock.txt; echo "the spare flop with a live clock passed"; exit 1; }
	@grep -E '^FAIL 1 scan flops on no chain, first $(POWER_SCAN_LIVE) \(CLK on \S+, not a tie net\)$$' $(POWER_SCAN_BAD)/live_clock.txt \
		|| { echo "bad case: no 'scan flops on no chain, first $(POWER_SCAN_LIVE)'"; exit 1; }
	@$(power_spare_flops); $(call fast_passed,$(POWER_SCAN_BAD)/live_clock.txt); \
	test "$$passed" -eq $$((flops - 1)) || { echo "bad case: $$passed passed over, not $$((flops - 1))"; exit 1; }
	@echo "bad case: the spare flop with a live clock failed as expected"

# the routed netlist against the 1.4 RTL with the unused spares left out.
# The layout has no ECO cells, so the mutant takes the first inverter that
# synthesis named.
POWER_PROOF = $(POWER_FLOW)/final.v
POWER_EQUIVALENCE = $(POWER_CHECKS)/equivalence
POWER_MUTANT_PREFIX = _

power-final-equivalence: $(POWER_PROOF) $(POWER_FLOW)/synth/pse.v power-spare-cells | $(POWER_SRC)/.patched
	@$(call stall_count,$(POWER_SPARE_REPORT),$(STALL_BASE_COUNT),$(POWER_PROOF)); \
	clones=$$(grep -cE '^\s*ICG\S+\s+\\?clkfix_' $(POWER_PROOF)); \
	echo "clock gate clones: $$clones, from $(POWER_PROOF)"; \
	MUTANT_PREFIX=$(POWER_MUTANT_PREFIX) \
		$(call prove_spare_equivalence,$$count,$$clones,$(POWER_PROOF),$(POWER_EQUIVALENCE),$(POWER_FLOW)/synth/stages,$(POWER_RTL_FILES))

# both corners against release 1.3, judged as for 2.0
POWER_LIBERTY = $(POWER_CHECKS)/liberty
POWER_LIBERTY_BAD = $(POWER_CHECKS)/liberty-bad
POWER_LIBERTY_BASE = 1.3
# the arcs that the release adds on purpose, as fast_liberty_judge reads them
POWER_LIBERTY_ADDED ?=

power-liberty-compare: scripts/compare_liberty.py
	@for view in $(POWER_VIEWS)/pse_ss.lib $(POWER_VIEWS)/pse_ff.lib; do \
		test -f $$view || { echo "$$view is missing"; exit 1; }; \
		test $$view -nt $(POWER_FLOW)/6_2_final.odb || { echo "$$view is older than the layout, run make power-views"; exit 1; }; \
	done
	@mkdir -p $(POWER_LIBERTY)
	@for corner in ss ff; do \
		report=$(POWER_LIBERTY)/liberty_changes_$${corner}_$(POWER_LIBERTY_BASE).txt; \
		slew=$$(test $$corner = ss && echo $(LIBERTY_SLEW_ss) || echo $(LIBERTY_SLEW_ff)); \
		$(LIBERTY_COMPARE) --slew $$slew views/pse_$${corner}_$(POWER_LIBERTY_BASE).lib $(POWER_VIEWS)/pse_$$corner.lib > $$report.part \
			|| { cat $$report.part; rm -f $$report.part; exit 1; }; \
		mv $$report.part $$report; \
		echo "$$report:"; \
		$(call fast_liberty_judge,$$report,$(POWER_LIBERTY_ADDED)) || exit 1; \
	done

# the SS view with dec_ready renamed, with its first hold arc made a falling
# one, and cut in half
power-liberty-compare-bad: scripts/compare_liberty.py
	@rm -rf $(POWER_LIBERTY_BAD) && mkdir -p $(POWER_LIBERTY_BAD)
	sed '0,/^    pin("dec_ready") {$$/s//    pin("dec_redy") {/' $(POWER_VIEWS)/pse_ss.lib > $(POWER_LIBERTY_BAD)/renamed.lib
	sed '0,/^        timing_type : hold_rising;$$/s//        timing_type : hold_falling;/' $(POWER_VIEWS)/pse_ss.lib > $(POWER_LIBERTY_BAD)/falling.lib
	head -n $$(( $$(wc -l < $(POWER_VIEWS)/pse_ss.lib) / 2 )) $(POWER_VIEWS)/pse_ss.lib > $(POWER_LIBERTY_BAD)/truncated.lib
	@for copy in renamed falling; do \
		test "$$(diff $(POWER_VIEWS)/pse_ss.lib $(POWER_LIBERTY_BAD)/$$copy.lib | grep -c '^>')" -eq 1 \
			|| { echo "$$copy.lib does not differ in exactly one line"; exit 1; }; \
	done
	@for copy in renamed:'^pins (added|removed): 1$$' falling:'^arcs (added|removed): 1$$' truncated:'^FAIL .*unexpected end of file'; do \
		name=$${copy%%:*}; expected=$${copy#*:}; report=$(POWER_LIBERTY_BAD)/$$name.txt; \
		( $(LIBERTY_COMPARE) --slew $(LIBERTY_SLEW_ss) views/pse_ss_$(POWER_LIBERTY_BASE).lib $(POWER_LIBERTY_BAD)/$$name.lib \
			> $$report.compare && $(call fast_liberty_judge,$$report.compare,$(POWER_LIBERTY_ADDED)) ) > $$report 2>&1; \
		test $$? -ne 0 || { cat $$report; echo "bad case $$name passed"; exit 1; }; \
		cat $$report.compare >> $$report; \
		test "$$(grep -cE "$$expected" $$report)" -ge 1 || { cat $$report; echo "bad case $$name: no '$$expected'"; exit 1; }; \
		echo "$$name.lib:"; grep -E "$$expected|^FAIL" $$report | sort -u; \
	done
ifneq ($(POWER_LIBERTY_ADDED),)
	@test -f $(POWER_LIBERTY)/liberty_changes_ss_$(POWER_LIBERTY_BASE).txt || { echo "run make power-liberty-compare first"; exit 1; }
	head -n -1 $(POWER_LIBERTY_ADDED) > $(POWER_LIBERTY_BAD)/short_added.txt
	@report=$(POWER_LIBERTY_BAD)/short_added.report; \
	( $(call fast_liberty_judge,$(POWER_LIBERTY)/liberty_changes_ss_$(POWER_LIBERTY_BASE).txt,$(POWER_LIBERTY_BAD)/short_added.txt) ) > $$report 2>&1; \
	test $$? -ne 0 || { cat $$report; echo "bad case short_added passed"; exit 1; }; \
	grep -E '^FAIL .*the arcs added are not those listed' $$report || { cat $$report; echo "bad case short_added: no FAIL on the arcs added"; exit 1; }
	@echo "bad case: the list of added arcs without its last line failed as expected"
endif
	@echo "bad cases: the renamed pin, the falling arc and the cut view failed as expected"

# the released abstract, and a copy with the outline changed
POWER_LEF_BAD = $(POWER_CHECKS)/lef-bad

power-lef-check: views/pse.lef $(POWER_VIEWS)/pse.lef
	cmp views/pse.lef $(POWER_VIEWS)/pse.lef
	@echo "the abstract of the $(POWER_RELEASE) layout equals views/pse.lef"

power-lef-check-bad: views/pse.lef $(POWER_VIEWS)/pse.lef
	@mkdir -p $(POWER_LEF_BAD)
	sed -E '0,/^  SIZE [0-9.]+ BY /s//  SIZE 178.092 BY /' $(POWER_VIEWS)/pse.lef > $(POWER_LEF_BAD)/pse.lef
	@test "$$(diff $(POWER_VIEWS)/pse.lef $(POWER_LEF_BAD)/pse.lef | grep -c '^>')" -eq 1 \
		|| { echo "the copy does not differ in exactly one line"; exit 1; }
	@! cmp views/pse.lef $(POWER_LEF_BAD)/pse.lef > $(POWER_LEF_BAD)/result.txt 2>&1 \
		|| { echo "bad case: the changed abstract passed"; exit 1; }
	@line=$$(grep -n -m1 '^  SIZE ' views/pse.lef | cut -d: -f1); \
	grep -q "differ: .*line $$line$$" $(POWER_LEF_BAD)/result.txt || { cat $(POWER_LEF_BAD)/result.txt; echo "bad case: no 'differ ... line $$line'"; exit 1; }
	@cat $(POWER_LEF_BAD)/result.txt
	@echo "bad case: the abstract with its outline changed failed as expected"

# count wrap and mutant 7 on the 1.4 sources at 941 ps
POWER_COUNT_WRAP = COUNT_WRAP=$(POWER_CHECKS)/count-wrap COUNT_WRAP_SRC=$(POWER_SRC) COUNT_WRAP_DESIGN=$(POWER_DESIGN)

power-count-wrap: power-src
	@$(MAKE) --no-print-directory fast-count-wrap $(POWER_COUNT_WRAP)

power-count-wrap-bad: power-src
	@$(MAKE) --no-print-directory fast-count-wrap-bad $(POWER_COUNT_WRAP)

# every output's transition at SS no worse than the worst of 1.3 in its
# port group, at the Liberty comparison's slew and load; the bad case reads
# the two views the other way round, so that 1.3's slower outputs fail
POWER_TRANSITIONS = $(POWER_CHECKS)/transitions
OUTPUT_TRANSITIONS = python3 scripts/output_transitions.py --cell pse --slew $(LIBERTY_SLEW_ss) --load 4

power-output-transitions: scripts/output_transitions.py scripts/compare_liberty.py
	@test -f $(POWER_VIEWS)/pse_ss.lib || { echo "$(POWER_VIEWS)/pse_ss.lib is missing"; exit 1; }
	@mkdir -p $(POWER_TRANSITIONS)
	@$(OUTPUT_TRANSITIONS) views/pse_ss_1.3.lib $(POWER_VIEWS)/pse_ss.lib > $(POWER_TRANSITIONS)/ss.txt; \
		status=$$?; cat $(POWER_TRANSITIONS)/ss.txt; exit $$status

power-output-transitions-bad: scripts/output_transitions.py scripts/compare_liberty.py
	@mkdir -p $(POWER_TRANSITIONS)
	@$(OUTPUT_TRANSITIONS) $(POWER_VIEWS)/pse_ss.lib views/pse_ss_1.3.lib > $(POWER_TRANSITIONS)/swapped.txt; \
		test $$? -eq 1 || { cat $(POWER_TRANSITIONS)/swapped.txt; echo "bad case: the swapped views passed"; exit 1; }
	@for group in cand_ready dec_data reg_rdata scan_out; do \
		grep -q "^FAIL $$group" $(POWER_TRANSITIONS)/swapped.txt || { echo "bad case: no FAIL on $$group"; exit 1; }; \
	done
	@echo "bad case: the 1.3 view read as the new one failed in every port group as expected"

.PHONY: power-output-transitions power-output-transitions-bad

# macro clock gating check, from scripts/gating.mk
POWER_GATING_TARGETS ?= gating-check gating-check-bad gating-check-mutant7

# every check and bad case of 1.4; make signoff runs the list with HOLD_RUN
# set to its 1.4 run, and power-own-checks runs each even when one before
# it fails
POWER_CHECK_TARGETS = power-lef-check power-lef-check-bad power-liberty-compare power-liberty-compare-bad power-spare-cells \
	power-spare-cells-bad power-scan-chains power-scan-chains-bad power-final-equivalence power-layout-checks \
	power-output-transitions power-output-transitions-bad power-macro-gates $(POWER_GATING_TARGETS)

power-own-checks:
	@failed=; for target in $(POWER_CHECK_TARGETS); do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	test -z "$$failed" || { echo "$(POWER_RELEASE) checks that failed:$$failed"; exit 1; }; \
	echo "$(POWER_RELEASE) checks: $(words $(POWER_CHECK_TARGETS)) targets passed"

# DRC windows that the 1.4 draws read, and what lies in those that none read
DRC_POWER_RUNS ?= $(SIGNOFF_POWER_OUT) $(foreach seed,1 2 3 4 5 6 7 8 9 10 11 12,build/signoff/drc14-seed$(seed))

power-drc-windows: scripts/drc_windows.py
	$(DRC_WINDOWS) $(addsuffix /drc,$(DRC_POWER_RUNS)) --def $(POWER_FLOW)/final.def $(DRC_SPARES_LAYOUT)

.PHONY: power-drc-windows

# the rebuilt 1.4 layout must equal run 020's; a changed copy fails
POWER_RELEASE_BAD = $(POWER_CHECKS)/release-1.4-bad

power-release-check: $(POWER_FLOW)/6_2_final.odb
	cd $(POWER_FLOW) && sha256sum -c $(CURDIR)/eco/release-1.4.sha256
	@mkdir -p $(POWER_RELEASE_BAD)
	sed '1s/^/# changed\n/' $(POWER_FLOW)/final.def > $(POWER_RELEASE_BAD)/final.def
	cp $(POWER_FLOW)/final.v $(POWER_RELEASE_BAD)/final.v
	@cd $(POWER_RELEASE_BAD) && ! sha256sum --quiet -c $(CURDIR)/eco/release-1.4.sha256 > result.txt 2>&1 \
		|| { echo "bad case: the changed DEF passed"; exit 1; }
	@grep -qx 'final.def: FAILED' $(POWER_RELEASE_BAD)/result.txt || { echo "bad case: no 'final.def: FAILED'"; exit 1; }
	@echo "bad case: the changed DEF failed as expected"

.PHONY: power-release-check
