# layout of the ECO on the applied netlist: the new cells are placed, scanned
# and routed around the released ones, and the 1.0 fill and final stages
# follow in the ECO's folder
ECO_LAYOUT ?= $(ECO)/flow
ECO_LAYOUT_INPUTS = $(ECO_BASE) flow/eco_common.tcl flow/corners.tcl $(STAGE_INPUTS)
ECO_FINAL_INPUTS = flow/corners.tcl $(STAGE_INPUTS)

.PHONY: eco-layout

# stages: NAME, previous database, script, other inputs
define eco_stage
$(ECO_LAYOUT)/$(1).sum: $(ECO_LAYOUT)/$(2) flow/$(3).tcl $(4) FORCE
	$$(stamp)

$(ECO_LAYOUT)/$(1).odb: $(ECO_LAYOUT)/$(1).sum
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	FLOW_DIR=$(ECO_LAYOUT) ECO_BASE=$(ECO_BASE) $$(call layout,flow/$(3).tcl,$(ECO_LAYOUT)/logs/$(1).log)
endef

$(eval $(call eco_stage,2_place,1_apply.odb,eco_place,$(ECO_LAYOUT_INPUTS)))
$(eval $(call eco_stage,3_scan,2_place.odb,eco_scan,$(ECO_LAYOUT_INPUTS)))
$(eval $(call eco_stage,4_groute,3_scan.odb,eco_groute,$(ECO_LAYOUT_INPUTS)))
$(eval $(call eco_stage,5_3_eco,4_groute.odb,eco_droute,$(ECO_LAYOUT_INPUTS)))
$(eval $(call eco_stage,6_1_fill,5_3_eco.odb,fill,$(ECO_FINAL_INPUTS)))
$(eval $(call eco_stage,6_2_final,6_1_fill.odb,final,$(ECO_FINAL_INPUTS)))

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/6_2_final.odb

# changes against the release, with the extracted timing of both modes; the
# session times shift mode, and func comes from the routing stage
$(ECO_LAYOUT)/eco_changes.sum: $(ECO_LAYOUT)/5_3_eco.odb flow/eco_report.tcl $(ECO_LAYOUT_INPUTS) FORCE
	$(stamp)

$(ECO_LAYOUT)/reports/eco_changes.txt: $(ECO_LAYOUT)/eco_changes.sum
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	FLOW_DIR=$(ECO_LAYOUT) ECO_BASE=$(ECO_BASE) SDC_FILE=$(SDC_SHIFT) \
		$(call layout,flow/eco_report.tcl,$(ECO_LAYOUT)/logs/eco_report.log)
	@cat $@

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/6_2_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO_LAYOUT)/final.def --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty 'fake.*' \
		--out $@ > $(ECO_LAYOUT)/logs/gds.log 2>&1 || { tail $(ECO_LAYOUT)/logs/gds.log; exit 1; }
	@cat $(ECO_LAYOUT)/logs/gds.log

eco-layout: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/reports/eco_changes.txt
