# release 1.2: spare-cell groups and the clock repair of the 1.1 change, as
# one more change on the 1.1 routed database before fill; function, bench and
# design file are those of 1.1
SPARES ?= build/spares
SPARES_FLOW = $(SPARES)/flow
SPARES_BASE = $(ECO_FLOW)/5_3_eco.odb
SPARES_INPUTS = $(SPARES_BASE) flow/eco_common.tcl flow/corners.tcl $(STAGE_INPUTS)
SPARES_FINAL_INPUTS = flow/corners.tcl $(STAGE_INPUTS)

.PHONY: spares-start spares-layout

# the 1.1 routed database before fill, as the DEF that the frozen check reads
$(SPARES)/start.def $(SPARES)/start.v &: $(SPARES_BASE) flow/eco_start.tcl
	@mkdir -p $(SPARES)/logs
	ECO_BASE=$(SPARES_BASE) ECO_START=$(SPARES)/start.def $(call layout,flow/eco_start.tcl,$(SPARES)/logs/start.log)

spares-start: $(SPARES)/start.def

$(SPARES_FLOW)/1_start.odb: $(SPARES_BASE)
	@mkdir -p $(SPARES_FLOW)
	cp $< $@

# stages: NAME, previous database, script, other inputs
define spares_stage
$(SPARES_FLOW)/$(1).sum: $(SPARES_FLOW)/$(2) flow/$(3).tcl $(4) FORCE
	$$(stamp)

$(SPARES_FLOW)/$(1).odb: $(SPARES_FLOW)/$(1).sum
	@mkdir -p $(SPARES_FLOW)/logs $(SPARES_FLOW)/reports
	FLOW_DIR=$(SPARES_FLOW) ECO_BASE=$(SPARES_BASE) $$(call layout,flow/$(3).tcl,$(SPARES_FLOW)/logs/$(1).log)
endef

$(eval $(call spares_stage,2_clock,1_start.odb,spares_clock,$(SPARES_INPUTS)))
$(eval $(call spares_stage,3_spares,2_clock.odb,spares_place,$(SPARES_INPUTS)))
$(eval $(call spares_stage,4_groute,3_spares.odb,spares_groute,$(SPARES_INPUTS)))
$(eval $(call spares_stage,5_3_eco,4_groute.odb,eco_droute,$(SPARES_INPUTS)))
$(eval $(call spares_stage,6_1_fill,5_3_eco.odb,fill,$(SPARES_FINAL_INPUTS)))
$(eval $(call spares_stage,6_2_final,6_1_fill.odb,final,$(SPARES_FINAL_INPUTS)))

$(SPARES_FLOW)/final.def $(SPARES_FLOW)/final.v: $(SPARES_FLOW)/6_2_final.odb

$(SPARES_FLOW)/final.gds: $(SPARES_FLOW)/6_2_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(SPARES_FLOW)/final.def --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty 'fake.*' \
		--out $@ > $(SPARES_FLOW)/logs/gds.log 2>&1 || { tail $(SPARES_FLOW)/logs/gds.log; exit 1; }
	@cat $(SPARES_FLOW)/logs/gds.log

spares-layout: $(SPARES_FLOW)/final.gds $(SPARES)/start.def
