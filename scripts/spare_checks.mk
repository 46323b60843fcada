SPARES ?= build/spares
SPARE_CELLS = python3 scripts/spare_cells.py
SPARE_LEFS = --lef $(CELL_LEFS) $(MACRO_LEFS)
SPARE_REPORTS = $(SPARES)/reports

.PHONY: spare-cells spare-cells-bad

# spare groups of the final layout against the release's limits. Other rules
# read the count from the "spare cells:" line of spare_cells.txt.
spare-cells: $(SPARES)/flow/final.def scripts/spare_cells.py
	@mkdir -p $(SPARE_REPORTS)
	@$(SPARE_CELLS) $(SPARES)/flow/final.def $(SPARE_LEFS) --min 443 --max 850 --radius 25 --halo 2.0 \
		--map $(SPARE_REPORTS)/spare_map.txt > $(SPARE_REPORTS)/spare_cells.txt; \
		status=$$?; cat $(SPARE_REPORTS)/spare_cells.txt; exit $$status

# a 60 x 36 um core with one register file and four groups: good.def must pass
# with the lines of good.expected and a map holding good_map.expected, and
# each bad case must fail with the lines of its .expected file. missing.def
# is absent on purpose.
SPARE_CASES = tests/cases/spare_cells
SPARE_CASES_BAD = short_flop floating far live load halo placed none truncated missing
SPARE_CASES_DIR = $(SPARES)/own-checks/spare-cells-bad
spare_case = $(SPARE_CELLS) $(SPARE_CASES)/$(1).def $(SPARE_LEFS) --min 60 --max 70 --radius 25 --halo 2.0

# $(1): expected lines, $(2): output, $(3): name in the message
define spare_expect
test -s $(1) || { echo "$(1) is missing or empty"; exit 1; }; \
while read -r line; do \
	grep -qxF "$$line" $(2) || { echo "$(3): no '$$line'"; exit 1; }; \
done < $(1)
endef

spare-cells-bad: scripts/spare_cells.py
	@mkdir -p $(SPARE_CASES_DIR)
	@$(call spare_case,good) --map $(SPARE_CASES_DIR)/good_map.txt > $(SPARE_CASES_DIR)/good.txt \
		|| { cat $(SPARE_CASES_DIR)/good.txt; echo "the good case failed"; exit 1; }
	@$(call spare_expect,$(SPARE_CASES)/good.expected,$(SPARE_CASES_DIR)/good.txt,good.def)
	@$(call spare_expect,$(SPARE_CASES)/good_map.expected,$(SPARE_CASES_DIR)/good_map.txt,good.def map)
	@for case in $(SPARE_CASES_BAD); do \
		report=$(SPARE_CASES_DIR)/$$case.txt; \
		$(call spare_case,$$case) > $$report; \
		test $$? -eq 1 || { cat $$report; echo "$$case.def did not fail"; exit 1; }; \
		$(call spare_expect,$(SPARE_CASES)/$$case.expected,$$report,$$case.def); \
	done
	@echo "bad cases: the good case passed and each bad case failed as expected"

# small netlists for the script that folds clock gate clones in the proof's
# copy, each with its count on a first line '// clones: N': clones.v must
# pass, the others must fail with the lines of their .expected file
FOLD_CASES = tests/cases/fold_clones
FOLD_CASES_BAD = other_enable open_gate
FOLD_CASES_DIR = $(SPARES)/own-checks/fold-clones-cases

.PHONY: fold-clones-cases

fold-clones-cases: scripts/fold_gate_clones.py scripts/drop_spares.py
	@mkdir -p $(FOLD_CASES_DIR)
	@for case in clones $(FOLD_CASES_BAD); do \
		netlist=$(FOLD_CASES)/$$case.v; \
		report=$(FOLD_CASES_DIR)/$$case.txt; \
		python3 scripts/fold_gate_clones.py $$netlist $(FOLD_CASES_DIR)/$$case.v --lef $(CELL_LEFS) --expect 2 --prefix clkfix_ > $$report; \
		status=$$?; \
		wanted=$$(test $$case = clones && echo 0 || echo 1); \
		test $$status -eq $$wanted || { cat $$report; echo "$$case.v: exit $$status, not $$wanted"; exit 1; }; \
		$(call spare_expect,$(FOLD_CASES)/$$case.expected,$$report,$$case.v); \
	done
	@echo "fold clones: clones.v folded two clones and each bad case failed as expected"

# small netlists for the script that leaves the spare cells out, each with
# its count on a first line '// spare cells: N': tied and unloaded_tie must
# pass, the others must fail with the lines of their .expected file.
# missing.v is absent on purpose.
DROP_SPARES_CASES = tests/cases/drop_spares
DROP_SPARES_GOOD = tied unloaded_tie
DROP_SPARES_BAD = live_input live_output unparsed missing

.PHONY: drop-spares-cases

drop-spares-cases: scripts/drop_spares.py
	@mkdir -p $(CHECKS)/drop-spares-cases
	@for case in $(DROP_SPARES_GOOD) $(DROP_SPARES_BAD); do \
		netlist=$(DROP_SPARES_CASES)/$$case.v; \
		report=$(CHECKS)/drop-spares-cases/$$case.txt; \
		test -s $(DROP_SPARES_CASES)/$$case.expected || { echo "$$case.expected is missing or empty"; exit 1; }; \
		count=$$(sed -n '1s|^// spare cells: \([0-9][0-9]*\)$$|\1|p' $$netlist 2>/dev/null); \
		python3 scripts/drop_spares.py $$netlist $(CHECKS)/drop-spares-cases/$$case.v --lef $(CELL_LEFS) \
			--expect $${count:-0} > $$report; \
		status=$$?; \
		case " $(DROP_SPARES_GOOD) " in *" $$case "*) wanted=0 ;; *) wanted=1 ;; esac; \
		test $$status -eq $$wanted || { cat $$report; echo "$$case.v: exit $$status, not $$wanted"; exit 1; }; \
		while IFS= read -r line; do \
			grep -qxF "$$line" $$report || { cat $$report; echo "$$case.v: no '$$line'"; exit 1; }; \
		done < $(DROP_SPARES_CASES)/$$case.expected; \
	done
	@echo "drop spares: $(words $(DROP_SPARES_GOOD)) cases passed and $(words $(DROP_SPARES_BAD)) bad cases failed as expected"
