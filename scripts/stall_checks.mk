# release 1.3: the project's checks on the metal-only layout
STALL_FLOW ?= $(STALL)/flow
STALL_CHECKS = $(STALL)/checks
STALL_REPORTS ?= $(STALL)/reports
STALL_CHANGE ?= eco/stall/change.txt

.PHONY: stall-spare-cells stall-spare-cells-bad stall-scan-chains stall-scan-cases stall-scan-chains-bad stall-own-checks

# spare groups of the 1.3 layout, with the spares in use held to the change
# file pin by pin. The mix is judged on every cell of a group, the ties and
# placement on its unused cells. The proof reads its count from the "unused
# spare cells:" line of spare_cells.txt.
stall-spare-cells: $(STALL_FLOW)/final.def $(STALL_CHANGE) scripts/spare_cells.py
	@mkdir -p $(STALL_REPORTS)
	@$(SPARE_CELLS) $(STALL_FLOW)/final.def $(SPARE_LEFS) --min 443 --max 850 --radius 25 --halo 2.0 \
		--change $(STALL_CHANGE) --map $(STALL_REPORTS)/spare_map.txt > $(STALL_REPORTS)/spare_cells.txt; \
		status=$$?; cat $(STALL_REPORTS)/spare_cells.txt; exit $$status

# the small layout of tests/cases/spare_cells with three spares of g00 in
# use: used.def must pass with used.change, and each LAYOUT:CHANGE:EXPECTED
# below must fail, with an input of a spare in use left on its tie net
# (used_tied.def), a change file that names another spare, one that cannot
# be parsed and one that is absent on purpose (missing.change)
STALL_SPARE_DIR = $(STALL_CHECKS)/spare-cells-bad
STALL_SPARE_BAD = used_tied:used:used_tied used:used_other:used_other used:used_unparsed:used_unparsed \
	used:missing:missing_change
stall_spare_case = $(call spare_case,$(1)) --change $(SPARE_CASES)/$(2).change

stall-spare-cells-bad: scripts/spare_cells.py
	@mkdir -p $(STALL_SPARE_DIR)
	@$(call stall_spare_case,used,used) --map $(STALL_SPARE_DIR)/used_map.txt > $(STALL_SPARE_DIR)/used.txt \
		|| { cat $(STALL_SPARE_DIR)/used.txt; echo "used.def failed"; exit 1; }
	@$(call spare_expect,$(SPARE_CASES)/used.expected,$(STALL_SPARE_DIR)/used.txt,used.def)
	@$(call spare_expect,$(SPARE_CASES)/used_map.expected,$(STALL_SPARE_DIR)/used_map.txt,used.def map)
	@for case in $(STALL_SPARE_BAD); do \
		layout=$$(echo $$case | cut -d: -f1); change=$$(echo $$case | cut -d: -f2); expected=$${case##*:}; \
		report=$(STALL_SPARE_DIR)/$$expected.txt; \
		$(call stall_spare_case,$$layout,$$change) > $$report; \
		test $$? -eq 1 || { cat $$report; echo "$$layout.def with $$change.change did not fail"; exit 1; }; \
		$(call spare_expect,$(SPARE_CASES)/$$expected.expected,$$report,$$layout.def with $$change.change); \
		grep '^FAIL' $$report | head -2; \
	done
	@echo "bad cases: used.def passed and each bad case failed as expected"

# chains of the 1.3 netlist against 1.2's: every 1.2 chain kept in order
# and the new register added to one of them. The spare flops passed over
# must be the spare check's unused flops, and the one on a chain its flop in
# use.
STALL_SCAN_DIR = $(STALL_CHECKS)/scan-chains
STALL_SCAN_ADDED = 1

stall-scan-chains: $(STALL_FLOW)/final.v $(SPARES_FLOW)/final.v stall-spare-cells scripts/scan_chains.py
	@mkdir -p $(STALL_SCAN_DIR)
	@python3 scripts/scan_chains.py $(STALL_FLOW)/final.v --base $(SPARES_FLOW)/final.v --added $(STALL_SCAN_ADDED) \
		> $(STALL_SCAN_DIR)/chains.txt; status=$$?; cat $(STALL_SCAN_DIR)/chains.txt; exit $$status
	@flops=$$(grep -o '=SDFH' $(STALL_REPORTS)/spare_map.txt | wc -l); \
	used=$$(sed -n 's/^in use: \(spare_g[0-9]*_sdf_[0-9]*\) (SDFH.*/\1/p' $(STALL_REPORTS)/spare_cells.txt | sort); \
	passed=$$(sed -n 's/^scan flops passed over (tied, no load): \([0-9][0-9]*\)$$/\1/p' $(STALL_SCAN_DIR)/chains.txt); \
	stitched=$$(sed -n 's/^spare flops on chains: //p' $(STALL_SCAN_DIR)/chains.txt | tr ' ' '\n' | sort); \
	test -n "$$passed" && test "$$passed" -eq $$((flops - $$(echo $$used | wc -w))) \
		|| { echo "passed over: '$$passed', the spare check has $$flops spare flops and $$(echo $$used | wc -w) in use"; exit 1; }; \
	test "$$stitched" = "$$used" || { echo "spare flops on chains '$$stitched', in use '$$used'"; exit 1; }; \
	echo "scan flops passed over: $$passed, the spare check's $$flops spare flops less the one in use ($$used), which is on a chain"

# a spare flop in use taken off its chain, with the link around it closed
# and its scan input and enable back on its group's tie net, must fail as a
# scan flop on no chain: first in stitched.v of scan_spare, whose spare flop
# is on chain 1 and which must pass against spare.v with one flop added
# (spare.v against itself must fail), then the new register of 1.3
STALL_SCAN_CASES = tests/cases/scan_spare
STALL_SCAN_BAD = $(STALL_CHECKS)/scan-chains-bad

# $(call stall_left_off,NETLIST,CHAINS,TRACE,NAME): TRACE names the flop
define stall_left_off
flop=$$(sed -n 's/^spare flops on chains: //p' $(3)); \
test "$$(echo $$flop | wc -w)" -eq 1 || { echo "$(1): '$$flop' is not one spare flop on a chain"; exit 1; }; \
python3 scripts/scan_chains.py $(1) --chains $(2) --leave-off $$flop --leave-off-out $(STALL_SCAN_BAD)/$(4).v \
	> $(STALL_SCAN_BAD)/$(4).txt || { cat $(STALL_SCAN_BAD)/$(4).txt; exit 1; }; \
python3 scripts/scan_chains.py $(STALL_SCAN_BAD)/$(4).v --chains $(2) >> $(STALL_SCAN_BAD)/$(4).txt; \
test $$? -eq 1 || { cat $(STALL_SCAN_BAD)/$(4).txt; echo "$(1) without $$flop on its chain passed"; exit 1; }; \
while read -r line; do \
	grep -qE "$$line" $(STALL_SCAN_BAD)/$(4).txt || { echo "$(1) without $$flop: no '$$line'"; exit 1; }; \
done < $(STALL_SCAN_CASES)/left_off.expected; \
grep -E '^(left off|FAIL)' $(STALL_SCAN_BAD)/$(4).txt
endef

stall-scan-cases: scripts/scan_chains.py
	@mkdir -p $(STALL_SCAN_BAD)
	@python3 scripts/scan_chains.py $(STALL_SCAN_CASES)/stitched.v --chains 2 --base $(STALL_SCAN_CASES)/spare.v --added 1 \
		> $(STALL_SCAN_BAD)/stitched.txt || { cat $(STALL_SCAN_BAD)/stitched.txt; echo "stitched.v failed"; exit 1; }
	@$(call spare_expect,$(STALL_SCAN_CASES)/stitched.expected,$(STALL_SCAN_BAD)/stitched.txt,stitched.v)
	@python3 scripts/scan_chains.py $(STALL_SCAN_CASES)/spare.v --chains 2 --base $(STALL_SCAN_CASES)/spare.v --added 1 \
		> $(STALL_SCAN_BAD)/spare_added.txt; test $$? -eq 1 || { echo "spare.v against itself did not fail"; exit 1; }
	@$(call spare_expect,$(STALL_SCAN_CASES)/spare_added.expected,$(STALL_SCAN_BAD)/spare_added.txt,spare.v against itself)
	@$(call stall_left_off,$(STALL_SCAN_CASES)/stitched.v,2,$(STALL_SCAN_BAD)/stitched.txt,stitched_left)
	@echo "bad cases: stitched.v passed with its spare flop added, and failed with the flop off its chain"

stall-scan-chains-bad: stall-scan-chains stall-scan-cases
	@$(call stall_left_off,$(STALL_FLOW)/final.v,16,$(STALL_SCAN_DIR)/chains.txt,final_left)
	@echo "bad case: the 1.3 netlist failed with its new register off its chain"

# the project's own checks on the 1.3 layout, in a second make that names
# its folders, as for 1.2. Hold by class reads the 1.3 sign-off run.
STALL_OWN_CHECKS = $(SPARES_OWN_CHECKS)
STALL_MAKE_FLAGS = --no-print-directory -o $(STALL_FLOW)/6_2_final.odb -o $(STALL_FLOW)/final.gds \
	ECO_BASE=$(ECO_BASE) FLOW=$(STALL_FLOW) VIEWS=$(STALL_VIEWS) DESIGN=$(STALL_DESIGN) CHECKS=$(STALL_CHECKS) \
	VIEW_LOGS=$(STALL)/logs CLOCK_REPORTS=$(STALL_CHECKS)/clock_skew HOLD_RUN=$(SIGNOFF_STALL_OUT) \
	HOLD_REPORTS=$(STALL_CHECKS)/hold_classes CLOCK_SKEW_LIMITS="$(SPARES_SKEW_LIMITS)"

stall-own-checks: stall-src stall-views stall-lef-check
	@mkdir -p $(STALL_CHECKS) && $(MAKE) $(STALL_MAKE_FLAGS) -n --debug=b $(STALL_OWN_CHECKS) > $(STALL_CHECKS)/plan.txt 2>&1 \
		|| { tail -20 $(STALL_CHECKS)/plan.txt; echo "the dry run of the 1.3 checks failed"; exit 1; }
	@! grep -E "Must remake target '[^']*/" $(STALL_CHECKS)/plan.txt | grep -vF "'$(STALL_CHECKS)/" \
		|| { echo "the 1.3 checks would remake the files above, see $(STALL_CHECKS)/plan.txt"; exit 1; }
	$(MAKE) $(STALL_MAKE_FLAGS) $(STALL_OWN_CHECKS)
