EQUIVALENCE_GOAL := $(.DEFAULT_GOAL)

# $(call prove_equivalence,FLOW_DIR,RTL_FILES)
prove_equivalence = FLOW_HOME=$(FLOW_HOME) CPUS=$(CPUS) THREADS=$(THREADS) bash tools/equivalence.sh $(1) $(2)
# $(call prove_eco_equivalence,NETLIST,RUN_DIR,STAGES,RTL_FILES)
prove_eco_equivalence = FLOW_HOME=$(FLOW_HOME) CPUS=$(CPUS) THREADS=$(THREADS) bash tools/eco_equivalence.sh $(1) $(2) $(3) $(4)
# $(call prove_spare_equivalence,SPARE_COUNT,CLONE_COUNT,NETLIST,RUN_DIR,STAGES,RTL_FILES)
prove_spare_equivalence = FLOW_HOME=$(FLOW_HOME) CPUS=$(CPUS) THREADS=$(THREADS) LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	bash tools/eco_equivalence.sh --spares $(1) --clones $(2) $(3) $(4) $(5) $(6)

# release 1.2: the routed netlist with its spare cells against the patched
# RTL of 1.1. The count of spare cells is read from the spare check's report,
# which must be newer than the netlist, unless SPARE_COUNT gives it, and the
# count of clock gate clones from the clock repair's report.
ECO ?= build/eco
SPARES_PROOF ?= build/spares/flow/final.v
SPARES_EQUIVALENCE ?= build/spares/equivalence_$(basename $(notdir $(SPARES_PROOF)))
SPARE_COUNT ?=
SPARES_CLONE_REPORT ?= build/spares/flow/reports/clock_repair.txt

.PHONY: spares-equivalence drop-spares-cases

spares-equivalence: $(SPARES_PROOF) $(ECO)/synth/pse.v $(if $(SPARE_COUNT),,spare-cells) | $(ECO)/src/.patched
	@if [ -n "$(SPARE_COUNT)" ]; then \
		count=$(SPARE_COUNT); \
		echo "spare cells: $$count, given as SPARE_COUNT and not taken from the spare check"; \
	else \
		report=$(SPARE_REPORTS)/spare_cells.txt; \
		count=$$(sed -n 's/^spare cells: \([0-9][0-9]*\) in [0-9][0-9]* groups$$/\1/p' $$report); \
		[ -n "$$count" ] || { echo "no count in $$report"; exit 1; }; \
		[ $$report -nt $(SPARES_PROOF) ] || { echo "$$report is older than $(SPARES_PROOF)"; exit 1; }; \
		echo "spare cells: $$count, from $$report"; \
	fi; \
	clones=$$(grep -c '^clkfix_gate_' $(SPARES_CLONE_REPORT)) || { echo "no gate clone in $(SPARES_CLONE_REPORT)"; exit 1; }; \
	echo "clock gate clones: $$clones, from $(SPARES_CLONE_REPORT)"; \
	$(call prove_spare_equivalence,$$count,$$clones,$(SPARES_PROOF),$(SPARES_EQUIVALENCE),$(ECO)/synth/stages,$(ECO_RTL_FILES))

# small netlists for the script that leaves the spare cells out, each with
# its count on a first line '// spare cells: N': tied and unloaded_tie must
# pass, the others must fail with the lines of their .expected file.
# missing.v is absent on purpose.
DROP_SPARES_CASES = tests/cases/drop_spares
DROP_SPARES_GOOD = tied unloaded_tie
DROP_SPARES_BAD = live_input live_output unparsed missing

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

.DEFAULT_GOAL := $(EQUIVALENCE_GOAL)
