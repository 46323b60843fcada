# the new and changed logic of the patched RTL, copied from its synthesized
# netlist into the routed base as database commands, and applied unplaced
ECO_COMMANDS = $(ECO)/commands.tcl
ECO_APPLY_DIR = $(ECO)/flow
ECO_LIBRARY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(foreach vt,L SL R,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
	$(firstword $(sort $(wildcard $(ECO_LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))))) \
	$(ECO_LIBRARY_DIR)/fakeregfile_128x64.lib $(ECO_LIBRARY_DIR)/fakeram7_256x256.lib

.PHONY: eco-commands eco-apply eco-equivalence

# commands
$(ECO)/commands.sum: $(ECO)/synth/pse.v $(ECO)/start.v scripts/eco_netlist.py $(ECO_LIBERTY) FORCE
	$(stamp)

$(ECO_COMMANDS): $(ECO)/commands.sum
	@mkdir -p $(ECO)/logs
	taskset -c $(CPUS) python3 scripts/eco_netlist.py --reference $(ECO)/synth/pse.v --base $(ECO)/start.v \
		--liberty $(ECO_LIBERTY) --commands $@ > $(ECO)/logs/commands.log 2>&1 \
		|| { tail -5 $(ECO)/logs/commands.log; exit 1; }
	@grep -E '^(new registers|new cells|base cells|the patched)' $(ECO)/logs/commands.log

eco-commands: $(ECO_COMMANDS)

# apply stage
$(ECO_APPLY_DIR)/1_apply.sum: $(ECO_BASE) $(ECO_COMMANDS) flow/eco_apply.tcl flow/common.tcl flow/corners.tcl \
		flow/settings.tcl tools/tools.mk FORCE
	$(stamp)

$(ECO_APPLY_DIR)/1_apply.odb: $(ECO_APPLY_DIR)/1_apply.sum
	@mkdir -p $(ECO_APPLY_DIR)/logs $(ECO_APPLY_DIR)/reports
	FLOW_DIR=$(ECO_APPLY_DIR) ECO_BASE=$(ECO_BASE) ECO_COMMANDS=$(ECO_COMMANDS) \
		$(call layout,flow/eco_apply.tcl,$(ECO_APPLY_DIR)/logs/1_apply.log)
	@cat $(ECO_APPLY_DIR)/reports/1_apply.txt

$(ECO_APPLY_DIR)/1_apply.v: $(ECO_APPLY_DIR)/1_apply.odb

eco-apply: $(ECO_APPLY_DIR)/1_apply.odb

# equivalence of the routed ECO netlist, or another given as ECO_PROOF, with
# the patched RTL, and of a mutant that must be found unequal, in
# build/eco/equivalence_NAME
ECO_PROOF ?= $(ECO)/flow/final.v

eco-equivalence: $(ECO_PROOF) $(ECO)/synth/pse.v | $(ECO_SRC)/.patched
	$(call prove_eco_equivalence,$(ECO_PROOF),$(ECO)/equivalence_$(basename $(notdir $(ECO_PROOF))),$(ECO)/synth/stages,$(ECO_RTL_FILES))
