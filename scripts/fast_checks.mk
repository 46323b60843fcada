# release 2.0: the project's checks on the 1.1875 GHz layout
FAST_CHECKS ?= $(FAST)/checks
FAST_PERIOD_PS = 842
# the sign-off run that hold by class reads; a HOLD_RUN given to make wins
FAST_HOLD_RUN ?= $(if $(filter command line,$(origin HOLD_RUN)),$(HOLD_RUN),$(SIGNOFF_FAST_OUT))
FAST_SKEW_LIMITS = core_clk 30

# the encoder cores' trees of scripts/core_clock_points.txt give 45.1 to
# 110.5 ps at SS on the 2.0 clock pin, whose 12.64 fF (11.46 in 1.3) come from
# a longer wire to the root buffer, so the grade is signed off over that
# range, as the integration notes state
FAST_CORE_CLOCK_SLEW = 45 111

.PHONY: fast-layout-checks fast-spare-cells fast-spare-cells-bad fast-scan-chains fast-scan-chains-bad fast-final-equivalence \
	fast-liberty-compare fast-liberty-compare-bad fast-lef-check fast-lef-check-bad fast-own-checks

# the 1.0 checks on the grade, in a second make that names the check folder,
# as for 1.3, where every check runs (-k). The databases are taken as they
# are (-o), and a dry run must show that nothing outside the check folder
# would be remade. That make must read the grade's constraints at 842 ps,
# which mode_sdc gives it. The reset bad case edits rtl/pse_dec_out.sv,
# which no release patches, so its copy replaces the 2.0 file in the list.
FAST_OWN_CHECKS = reset-x reset-x-bad scan-sim scan-sim-bad latency-check clock-skew clock-skew-bad vt-mix vt-mix-final \
	check-floorplan views-sdc-check views-sdc-bad model-check model-check-bad core-clock core-clock-bad hold-classes
FAST_CHECK_MAKE = $(FAST_MAKE) --no-print-directory -o $(FAST_FLOW)/6_2_final.odb -o $(FAST_FLOW)/final.gds \
	-o $(FAST_FLOW)/3_3_place_detail.odb CHECKS=$(FAST_CHECKS) CLOCK_REPORTS=$(FAST_CHECKS)/clock_skew \
	CLOCK_SKEW_LIMITS="$(FAST_SKEW_LIMITS)" CORE_CLOCK_SLEW="$(FAST_CORE_CLOCK_SLEW)" HOLD_RUN=$(FAST_HOLD_RUN) HOLD_REPORTS=$(FAST_CHECKS)/hold_classes \
	RESET_X_BAD_FILES='$$(patsubst $(FAST_SRC)/rtl/pse_dec_out.sv,$$(RESET_X_BAD)/pse_dec_out.sv,$$(RESET_X_FILES))'

fast-layout-checks: fast-src
	@cmp rtl/pse_dec_out.sv $(FAST_SRC)/rtl/pse_dec_out.sv || { echo "2.0 changes pse_dec_out.sv, so the reset bad case would not be a copy of it"; exit 1; }
	@set -- $$($(FAST_CHECK_MAKE) -s --eval='fast-grade: ; @echo $$(call mode_sdc,func) $$(CORE_PERIOD_NS)' fast-grade); \
	test "$$1" = $(FAST_SDC_FUNC) && grep -qx 'set core_clk_period $(FAST_PERIOD_PS)' $(FAST_SDC_FUNC) \
		&& test "$$(awk -v period="$$2" 'BEGIN { printf "%.0f", period * 1000 }')" = $(FAST_PERIOD_PS) \
		|| { echo "the second make reads '$$1' and a period of '$$2' ns, not $(FAST_SDC_FUNC) at $(FAST_PERIOD_PS) ps"; exit 1; }; \
	echo "functional constraints of the checks: $$1, core_clk $(FAST_PERIOD_PS) ps, bench period $$2 ns"
	@mkdir -p $(FAST_CHECKS) && $(FAST_CHECK_MAKE) -n --debug=b $(FAST_OWN_CHECKS) > $(FAST_CHECKS)/plan.txt 2>&1 \
		|| { tail -20 $(FAST_CHECKS)/plan.txt; echo "the dry run of the 2.0 checks failed"; exit 1; }
	@! grep -E "Must remake target '[^']*/" $(FAST_CHECKS)/plan.txt | grep -vF "'$(FAST_CHECKS)/" \
		|| { echo "the 2.0 checks would remake the files above, see $(FAST_CHECKS)/plan.txt"; exit 1; }
	$(FAST_CHECK_MAKE) -k $(FAST_OWN_CHECKS)

# spare groups of the 2.0 layout by the 1.2 rules, with every spare unused.
# The proof takes its count from spare_cells.txt, and the scan check the
# spare flops from spare_map.txt.
FAST_SPARE_GROUPS = 41
FAST_SPARE_LIMITS = --min 443 --max 850 --radius 25 --halo 2.0
FAST_SPARE_REPORT = $(FAST_CHECKS)/spare_cells.txt
FAST_SPARE_MAP = $(FAST_CHECKS)/spare_map.txt

fast-spare-cells: $(FAST_FLOW)/final.def scripts/spare_cells.py
	@mkdir -p $(FAST_CHECKS)
	@$(SPARE_CELLS) $(FAST_FLOW)/final.def $(SPARE_LEFS) $(FAST_SPARE_LIMITS) --map $(FAST_SPARE_MAP) > $(FAST_SPARE_REPORT); \
		status=$$?; cat $(FAST_SPARE_REPORT); exit $$status
	@grep -q '^spare cells: [0-9]* in $(FAST_SPARE_GROUPS) groups$$' $(FAST_SPARE_REPORT) \
		|| { echo "the 2.0 layout does not hold $(FAST_SPARE_GROUPS) spare groups"; exit 1; }

# a copy of the 2.0 DEF with one spare PLACED instead of FIXED must fail, and
# so must the small layouts of spare-cells-bad, whose reports go here
FAST_SPARE_BAD = $(FAST_CHECKS)/spare-cells-bad
FAST_SPARE_LOOSE = spare_g00_inv_0

fast-spare-cells-bad: $(FAST_FLOW)/final.def scripts/spare_cells.py
	@mkdir -p $(FAST_SPARE_BAD)
	sed -E 's/^( *- $(FAST_SPARE_LOOSE) \S+ \+ )FIXED /\1PLACED /' $(FAST_FLOW)/final.def > $(FAST_SPARE_BAD)/placed.def
	@test "$$(diff $(FAST_FLOW)/final.def $(FAST_SPARE_BAD)/placed.def | grep -c '^>')" -eq 1 \
		|| { echo "placed.def does not differ from the layout in exactly one line"; exit 1; }
	@$(SPARE_CELLS) $(FAST_SPARE_BAD)/placed.def $(SPARE_LEFS) $(FAST_SPARE_LIMITS) > $(FAST_SPARE_BAD)/placed.txt; \
		test $$? -eq 1 || { cat $(FAST_SPARE_BAD)/placed.txt; echo "the layout with $(FAST_SPARE_LOOSE) PLACED passed"; exit 1; }
	@grep -x 'FAIL  placement: $(FAST_SPARE_LOOSE) is PLACED, not FIXED' $(FAST_SPARE_BAD)/placed.txt \
		|| { echo "bad case: no '$(FAST_SPARE_LOOSE) is PLACED, not FIXED'"; exit 1; }
	@echo "bad case: the 2.0 layout with $(FAST_SPARE_LOOSE) PLACED failed as expected"
	@$(MAKE) --no-print-directory spare-cells-bad SPARE_CASES_DIR=$(FAST_SPARE_BAD)/cases

# chains of the 2.0 netlist. The lengths traced must be those that the
# stitch stage reported, and the scan flops passed over must be the spare
# check's spare flops, none of them on a chain.
FAST_SCAN_DIR = $(FAST_CHECKS)/scan-chains
FAST_STITCHED = $(FAST_FLOW)/reports/scan_chains.txt

# $(call fast_passed,CHAINS): the count of scan flops passed over into $passed
fast_passed = passed=$$(sed -n 's/^scan flops passed over (tied, no load): \([0-9][0-9]*\)$$/\1/p' $(1)); \
	test -n "$$passed" || { echo "$(1) gives no count of scan flops passed over"; exit 1; }
fast_spare_flops = flops=$$(grep -o '=SDFH' $(FAST_SPARE_MAP) | wc -l)

fast-scan-chains: $(FAST_FLOW)/final.v $(FAST_STITCHED) fast-spare-cells scripts/scan_chains.py
	@mkdir -p $(FAST_SCAN_DIR)
	@python3 scripts/scan_chains.py $(FAST_FLOW)/final.v > $(FAST_SCAN_DIR)/chains.txt; \
		status=$$?; cat $(FAST_SCAN_DIR)/chains.txt; exit $$status
	@sed -nE 's/^chain +([0-9]+) +\S+ +([0-9]+) flops .*/\1 \2/p' $(FAST_STITCHED) > $(FAST_SCAN_DIR)/stitched.txt
	@sed -nE 's/^chain +([0-9]+): +([0-9]+) flops,.*/\1 \2/p' $(FAST_SCAN_DIR)/chains.txt > $(FAST_SCAN_DIR)/traced.txt
	@test "$$(wc -l < $(FAST_SCAN_DIR)/traced.txt)" -eq 16 && cmp -s $(FAST_SCAN_DIR)/stitched.txt $(FAST_SCAN_DIR)/traced.txt \
		|| { diff $(FAST_SCAN_DIR)/stitched.txt $(FAST_SCAN_DIR)/traced.txt; echo "the chains traced are not the 16 of $(FAST_STITCHED)"; exit 1; }
	@$(fast_spare_flops); $(call fast_passed,$(FAST_SCAN_DIR)/chains.txt); \
	test "$$passed" -eq "$$flops" || { echo "$$passed scan flops passed over, the spare check has $$flops spare flops"; exit 1; }; \
	! grep '^spare flops on chains: ' $(FAST_SCAN_DIR)/chains.txt || { echo "2.0 uses no spare, so none may be on a chain"; exit 1; }; \
	echo "chain lengths as stitched, chains 0 to 15: $$(cut -d' ' -f2 $(FAST_SCAN_DIR)/traced.txt | paste -sd' ')"; \
	echo "scan flops passed over: $$passed, the spare check's $$flops spare flops, none on a chain"

# a copy whose spare flop takes its clock from the root buffer of core_clk
# must fail as a scan flop on no chain, with one flop fewer passed over
FAST_SCAN_BAD = $(FAST_CHECKS)/scan-chains-bad
FAST_SCAN_LIVE = spare_g00_sdf_0

fast-scan-chains-bad: fast-scan-chains scripts/move_pin.py
	@mkdir -p $(FAST_SCAN_BAD)
	python3 scripts/move_pin.py $(FAST_FLOW)/final.v $(FAST_SCAN_BAD)/live_clock.v --pin $(FAST_SCAN_LIVE)/CLK --to clkbuf_0_core_clk/Y
	@python3 scripts/scan_chains.py $(FAST_SCAN_BAD)/live_clock.v > $(FAST_SCAN_BAD)/live_clock.txt; \
		test $$? -eq 1 || { cat $(FAST_SCAN_BAD)/live_clock.txt; echo "the spare flop with a live clock passed"; exit 1; }
	@grep -E '^FAIL 1 scan flops on no chain, first $(FAST_SCAN_LIVE) \(CLK on \S+, not a tie net\)$$' $(FAST_SCAN_BAD)/live_clock.txt \
		|| { echo "bad case: no 'scan flops on no chain, first $(FAST_SCAN_LIVE)'"; exit 1; }
	@$(fast_spare_flops); $(call fast_passed,$(FAST_SCAN_BAD)/live_clock.txt); \
	test "$$passed" -eq $$((flops - 1)) || { echo "bad case: $$passed passed over, not $$((flops - 1))"; exit 1; }
	@echo "bad case: the spare flop with a live clock failed as expected"

# the routed 2.0 netlist against the 2.0 RTL, with the unused spares left
# out by the spare check's count, and a mutant and a spare spliced before
# reg_ack, which must be found unequal. The layout has no ECO cells, so the
# mutant takes the first inverter that synthesis named.
FAST_PROOF = $(FAST_FLOW)/final.v
FAST_EQUIVALENCE = $(FAST_CHECKS)/equivalence
FAST_MUTANT_PREFIX = _

fast-final-equivalence: $(FAST_PROOF) $(FAST_FLOW)/synth/pse.v fast-spare-cells | $(FAST_SRC)/.patched
	@$(call stall_count,$(FAST_SPARE_REPORT),$(STALL_BASE_COUNT),$(FAST_PROOF)); \
	clones=$$(grep -cE '^\s*ICG\S+\s+\\?clkfix_' $(FAST_PROOF)); \
	echo "clock gate clones: $$clones, from $(FAST_PROOF)"; \
	MUTANT_PREFIX=$(FAST_MUTANT_PREFIX) \
		$(call prove_spare_equivalence,$$count,$$clones,$(FAST_PROOF),$(FAST_EQUIVALENCE),$(FAST_FLOW)/synth/stages,$(FAST_RTL_FILES))

# the 2.0 views against release 1.3's at both corners. The grade is faster,
# so arcs move, and the moves are listed in the reports. A pin or arc added
# or removed, a pin that changes direction, a table in one view alone or a
# view that cannot be read fails.
FAST_LIBERTY = $(FAST_CHECKS)/liberty
FAST_LIBERTY_BAD = $(FAST_CHECKS)/liberty-bad
FAST_LIBERTY_BASE = 1.3

# $(call fast_liberty_judge,REPORT[,ADDED]): ADDED names a file of the arcs
# that a release adds on purpose, one a line as the report lists them (pin,
# related pin, timing type, table); every other arc added fails, and so does
# a listed one that is missing
fast_liberty_judge = { grep -E '^(pins|pin|arcs) ' $(1); \
	test "$$(grep -cE '^(pins added|pins removed|arcs removed): 0$$' $(1))" -eq 3 \
		|| { echo "FAIL $(1): a pin was added or removed, or an arc removed"; exit 1; }; \
	grep -qE '^arcs added: [0-9]+$$' $(1) || { echo "FAIL $(1): no arcs added section"; exit 1; }; \
	added=$$(awk '/^arcs added: / { listed = 1; next }; listed && !/^  / { exit }; listed { print $$1, $$2, $$3, $$4 }' $(1) | sort); \
	expected=$$($(if $(2),grep -v '^#' $(2) | sort,true)); \
	test "$$added" = "$$expected" \
		|| { echo "FAIL $(1): the arcs added are not $(if $(2),those listed in $(2),none)"; exit 1; }; \
	! grep -E '^  \S+ +direction ' $(1) || { echo "FAIL $(1): a pin changed direction"; exit 1; }; \
	awk '/^arcs moved: / { moved = $$3; listed = 1; next }; \
		listed && /^  / && $$1 != "pin" { if ($$NF == "-") { print "FAIL table in one view alone:" $$0; failed = 1; next }; \
			change = $$NF < 0 ? -$$NF : $$NF; if (change > largest) { largest = change; line = $$0 } }; \
		END { if (moved == "") { print "FAIL no arcs moved section"; exit 1 }; \
			if (moved > 0) { sub(/^ +/, "", line); gsub(/ +/, " ", line); print "largest move: " line }; exit failed }' $(1); }

fast-liberty-compare: scripts/compare_liberty.py
	@for view in $(FAST_VIEWS)/pse_ss.lib $(FAST_VIEWS)/pse_ff.lib; do \
		test -f $$view || { echo "$$view is missing"; exit 1; }; \
		test $$view -nt $(FAST_FLOW)/6_2_final.odb || { echo "$$view is older than the layout, run make fast-views"; exit 1; }; \
	done
	@mkdir -p $(FAST_LIBERTY)
	@for corner in ss ff; do \
		report=$(FAST_LIBERTY)/liberty_changes_$${corner}_$(FAST_LIBERTY_BASE).txt; \
		slew=$$(test $$corner = ss && echo $(LIBERTY_SLEW_ss) || echo $(LIBERTY_SLEW_ff)); \
		$(LIBERTY_COMPARE) --slew $$slew views/pse_$${corner}_$(FAST_LIBERTY_BASE).lib $(FAST_VIEWS)/pse_$$corner.lib > $$report.part \
			|| { cat $$report.part; rm -f $$report.part; exit 1; }; \
		mv $$report.part $$report; \
		echo "$$report:"; \
		$(call fast_liberty_judge,$$report) || exit 1; \
	done

# three copies of the 2.0 SS view must fail: one with the pin dec_ready
# renamed, one whose first hold arc is made a falling one, each differing in
# that line alone, and the view cut in half, which the script cannot read
fast-liberty-compare-bad: scripts/compare_liberty.py
	@rm -rf $(FAST_LIBERTY_BAD) && mkdir -p $(FAST_LIBERTY_BAD)
	sed '0,/^    pin("dec_ready") {$$/s//    pin("dec_redy") {/' $(FAST_VIEWS)/pse_ss.lib > $(FAST_LIBERTY_BAD)/renamed.lib
	sed '0,/^        timing_type : hold_rising;$$/s//        timing_type : hold_falling;/' $(FAST_VIEWS)/pse_ss.lib > $(FAST_LIBERTY_BAD)/falling.lib
	head -n $$(( $$(wc -l < $(FAST_VIEWS)/pse_ss.lib) / 2 )) $(FAST_VIEWS)/pse_ss.lib > $(FAST_LIBERTY_BAD)/truncated.lib
	@for copy in renamed falling; do \
		test "$$(diff $(FAST_VIEWS)/pse_ss.lib $(FAST_LIBERTY_BAD)/$$copy.lib | grep -c '^>')" -eq 1 \
			|| { echo "$$copy.lib does not differ in exactly one line"; exit 1; }; \
	done
	@for copy in renamed:'^pins (added|removed): 1$$' falling:'^arcs (added|removed): 1$$' truncated:'^FAIL .*unexpected end of file'; do \
		name=$${copy%%:*}; expected=$${copy#*:}; report=$(FAST_LIBERTY_BAD)/$$name.txt; \
		( $(LIBERTY_COMPARE) --slew $(LIBERTY_SLEW_ss) views/pse_ss_$(FAST_LIBERTY_BASE).lib $(FAST_LIBERTY_BAD)/$$name.lib \
			> $$report.compare && $(call fast_liberty_judge,$$report.compare) ) > $$report 2>&1; \
		test $$? -ne 0 || { cat $$report; echo "bad case $$name passed"; exit 1; }; \
		cat $$report.compare >> $$report; \
		test "$$(grep -cE "$$expected" $$report)" -ge 1 || { cat $$report; echo "bad case $$name: no '$$expected'"; exit 1; }; \
		echo "$$name.lib:"; grep -E "$$expected|^FAIL" $$report | sort -u; \
	done
	@echo "bad cases: the renamed pin, the falling arc and the cut view failed as expected"

# the 2.0 abstract must equal the released one, as fast-views also checks; a
# copy with the outline changed in one line must fail
FAST_LEF_BAD = $(FAST_CHECKS)/lef-bad

fast-lef-check: views/pse.lef $(FAST_VIEWS)/pse.lef
	cmp views/pse.lef $(FAST_VIEWS)/pse.lef
	@echo "the abstract of the 2.0 layout equals views/pse.lef"

fast-lef-check-bad: views/pse.lef $(FAST_VIEWS)/pse.lef
	@mkdir -p $(FAST_LEF_BAD)
	sed -E '0,/^  SIZE [0-9.]+ BY /s//  SIZE 178.092 BY /' $(FAST_VIEWS)/pse.lef > $(FAST_LEF_BAD)/pse.lef
	@test "$$(diff $(FAST_VIEWS)/pse.lef $(FAST_LEF_BAD)/pse.lef | grep -c '^>')" -eq 1 \
		|| { echo "the copy does not differ in exactly one line"; exit 1; }
	@! cmp views/pse.lef $(FAST_LEF_BAD)/pse.lef > $(FAST_LEF_BAD)/result.txt 2>&1 \
		|| { echo "bad case: the changed abstract passed"; exit 1; }
	@line=$$(grep -n -m1 '^  SIZE ' views/pse.lef | cut -d: -f1); \
	grep -q "differ: .*line $$line$$" $(FAST_LEF_BAD)/result.txt || { cat $(FAST_LEF_BAD)/result.txt; echo "bad case: no 'differ ... line $$line'"; exit 1; }
	@cat $(FAST_LEF_BAD)/result.txt
	@echo "bad case: the abstract with its outline changed failed as expected"

# every check and bad case of 2.0; make signoff runs the list with HOLD_RUN
# set to its 2.0 run, and fast-own-checks runs each even when one before it
# fails
FAST_CHECK_TARGETS = fast-lef-check fast-lef-check-bad fast-liberty-compare fast-liberty-compare-bad fast-spare-cells \
	fast-spare-cells-bad fast-scan-chains fast-scan-chains-bad fast-final-equivalence fast-layout-checks

fast-own-checks:
	@failed=; for target in $(FAST_CHECK_TARGETS); do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	test -z "$$failed" || { echo "2.0 checks that failed:$$failed"; exit 1; }; \
	echo "2.0 checks: $(words $(FAST_CHECK_TARGETS)) targets passed"
