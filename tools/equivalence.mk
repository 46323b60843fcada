EQUIVALENCE_GOAL := $(.DEFAULT_GOAL)

# $(call prove_equivalence,FLOW_DIR,RTL_FILES)
prove_equivalence = FLOW_HOME=$(FLOW_HOME) CPUS=$(CPUS) THREADS=$(THREADS) bash tools/equivalence.sh $(1) $(2)
# $(call prove_eco_equivalence,NETLIST,RUN_DIR,STAGES,RTL_FILES)
prove_eco_equivalence = FLOW_HOME=$(FLOW_HOME) CPUS=$(CPUS) THREADS=$(THREADS) bash tools/eco_equivalence.sh $(1) $(2) $(3) $(4)
# $(call prove_spare_equivalence,SPARE_COUNT,CLONE_COUNT,NETLIST,RUN_DIR,STAGES,RTL_FILES)
prove_spare_equivalence = FLOW_HOME=$(FLOW_HOME) CPUS=$(CPUS) THREADS=$(THREADS) LEFS="$(CELL_LEFS) $(MACRO_LEFS)" CLONE_PREFIX=clkfix_ \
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

.PHONY: spares-equivalence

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

.DEFAULT_GOAL := $(EQUIVALENCE_GOAL)
