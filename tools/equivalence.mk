EQUIVALENCE_GOAL := $(.DEFAULT_GOAL)

# $(call prove_equivalence,FLOW_DIR,RTL_FILES)
prove_equivalence = FLOW_HOME=$(FLOW_HOME) CPUS=$(CPUS) THREADS=$(THREADS) bash tools/equivalence.sh $(1) $(2)
# $(call prove_eco_equivalence,NETLIST,RUN_DIR,STAGES,RTL_FILES)
prove_eco_equivalence = FLOW_HOME=$(FLOW_HOME) CPUS=$(CPUS) THREADS=$(THREADS) bash tools/eco_equivalence.sh $(1) $(2) $(3) $(4)
# $(call prove_spare_equivalence,SPARE_COUNT,CLONE_COUNT,NETLIST,RUN_DIR,STAGES,RTL_FILES)
prove_spare_equivalence = FLOW_HOME=$(FLOW_HOME) CPUS=$(CPUS) THREADS=$(THREADS) LEFS="$(CELL_LEFS) $(MACRO_LEFS)" CLONE_PREFIX=clkfix_ \
	bash tools/eco_equivalence.sh --spares $(1) --clones $(2) $(3) $(4) $(5) $(6)
# $(call prove_stall_equivalence,SPARE_COUNT,CLONE_COUNT,NETLIST,RUN_DIR,OPTIONS), against the 1.3 RTL
prove_stall_equivalence = $(call prove_spare_equivalence,$(1),$(2) --names $(STALL)/synth/pse.v $(5),$(3),$(4),$(STALL)/synth/stages,$(STALL_RTL_FILES))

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

# release 1.3: the routed netlist against the patched RTL of 1.3, with the
# unused spares left out, the gate clones folded as in 1.2 and the spare flop
# in use named as its register. The count left out is the 1.3 spare check's
# count of unused cells, tie cells included, from a report newer than the
# netlist; the clones are 1.2's, since 1.3 adds no cell.
STALL ?= build/stall
STALL_PROOF ?= $(STALL)/flow/final.v
STALL_EQUIVALENCE ?= $(STALL)/equivalence_$(basename $(notdir $(STALL_PROOF)))
STALL_EQUIVALENCE_BAD = $(STALL)/equivalence-bad

# $(call stall_count,REPORT,PATTERN,NETLIST): the count into $count
stall_count = count=$$(sed -n 's/^$(2)$$/\1/p' $(1)); \
	[ -n "$$count" ] || { echo "no count in $(1)"; exit 1; }; \
	[ $(1) -nt $(3) ] || { echo "$(1) is older than $(3)"; exit 1; }; \
	echo "spare cells left out: $$count, from $(1)"
stall_clones = clones=$$(grep -c '^clkfix_gate_' $(SPARES_CLONE_REPORT)) || { echo "no gate clone in $(SPARES_CLONE_REPORT)"; exit 1; }; \
	echo "clock gate clones: $$clones, from $(SPARES_CLONE_REPORT)"
STALL_UNUSED_COUNT = unused spare cells: \([0-9][0-9]*\) of [0-9][0-9]*, tie cells included
STALL_BASE_COUNT = spare cells: \([0-9][0-9]*\) in [0-9][0-9]* groups

.PHONY: stall-equivalence stall-equivalence-bad

stall-equivalence: $(STALL_PROOF) $(STALL)/synth/pse.v stall-spare-cells | $(STALL)/src/.patched
	@$(call stall_count,$(STALL_REPORTS)/spare_cells.txt,$(STALL_UNUSED_COUNT),$(STALL_PROOF)); \
	$(stall_clones); \
	$(call prove_stall_equivalence,$$count,$$clones,$(STALL_PROOF),$(STALL_EQUIVALENCE))

# the proof itself must find two netlists unequal to the 1.3 RTL, each with
# its own spare check's count: the 1.2 netlist, and a 1.3 copy whose new
# register takes its data from the net on its scan input. Both runs start
# from reset with the register port held on reads of STATUS (address
# 0x200), and both run before either is judged.
STALL_MOVED = $(STALL_EQUIVALENCE_BAD)/final_moved.v
STALL_HELD = reg_we=0 reg_addr[11:0]=0x200

stall-equivalence-bad: $(STALL_PROOF) $(SPARES_PROOF) $(STALL)/synth/pse.v stall-spare-cells spare-cells scripts/move_pin.py \
		| $(STALL)/src/.patched
	@mkdir -p $(dir $(STALL_MOVED))
	@flops=$$(sed -n 's/^in use: \(spare_g[0-9]*_sdf_[0-9]*\) (SDF.*/\1/p' $(STALL_REPORTS)/spare_cells.txt); \
		test "$$(echo $$flops | wc -w)" -eq 1 || { echo "bad case: '$$flops' is not one spare flop in use"; exit 1; }; \
		python3 scripts/move_pin.py $(STALL_PROOF) $(STALL_MOVED) --pin $$flops/D --to $$flops/SI
	-@$(call stall_count,$(SPARE_REPORTS)/spare_cells.txt,$(STALL_BASE_COUNT),$(SPARES_PROOF)); \
	$(stall_clones); \
	$(call prove_stall_equivalence,$$count,$$clones,$(SPARES_PROOF),$(STALL_EQUIVALENCE_BAD)/release-1.2,--unequal '$(STALL_HELD)')
	-@$(call stall_count,$(STALL_REPORTS)/spare_cells.txt,$(STALL_UNUSED_COUNT),$(STALL_PROOF)); \
	$(stall_clones); \
	$(call prove_stall_equivalence,$$count,$$clones,$(STALL_MOVED),$(STALL_EQUIVALENCE_BAD)/moved,--unequal '$(STALL_HELD)')
	@for run in release-1.2 moved; do \
		grep -H -o 'Verdict: NOT-EQUIVALENT' $(STALL_EQUIVALENCE_BAD)/$$run/eqcheck.log \
			|| { grep -H -o 'Verdict: [A-Z-]* ([^)]*)' $(STALL_EQUIVALENCE_BAD)/$$run/eqcheck.log; \
				echo "bad case $$run: the proof did not end NOT-EQUIVALENT"; failed=1; }; \
	done; \
	test -z "$$failed" || exit 1
	@echo "bad cases: the 1.2 netlist and the moved copy were found unequal to the 1.3 RTL by the proof"

.DEFAULT_GOAL := $(EQUIVALENCE_GOAL)
