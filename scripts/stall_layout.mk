# release 1.3 layout: the change file is turned into database commands that
# connect the spares on the released 1.2 database, fill included; the
# branches to pins that nets lose are cut from the 1.2 wires, the new wires
# are routed in a scratch session with every other net held, and spliced
# into the 1.2 DEF, so no cell moves and only the change's nets are touched
STALL_FLOW = $(STALL)/flow
STALL_BASE = $(SPARES_FLOW)/6_2_final.odb
STALL_CHANGE = eco/stall/change.txt
STALL_LEAF = clkfix_clk_3
STALL_REGISTER = spare_g06_sdf_0
STALL_LAYERS ?= M2-M4
STALL_TOP_LAYER = M7
STALL_BLOCKED_CUT = V4
STALL_ALL_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

.PHONY: stall-base-check stall-start stall-layout

# the rebuilt 1.2 layout must equal release run 013's, whose final DEF and
# netlist checksums eco/release-1.2.sha256 holds; a copy with one line
# changed must fail
$(STALL)/base-check.txt: $(SPARES_FLOW)/6_2_final.odb eco/release-1.2.sha256
	@mkdir -p $(STALL)/base-bad
	cd $(SPARES_FLOW) && sha256sum -c $(CURDIR)/eco/release-1.2.sha256 > $(CURDIR)/$@.new
	sed '1s/^/# changed\n/' $(SPARES_FLOW)/final.def > $(STALL)/base-bad/final.def
	cp $(SPARES_FLOW)/final.v $(STALL)/base-bad/final.v
	@cd $(STALL)/base-bad && ! sha256sum --quiet -c $(CURDIR)/eco/release-1.2.sha256 > result.txt 2>&1 \
		|| { echo "bad case: the changed DEF passed"; exit 1; }
	@grep -qx 'final.def: FAILED' $(STALL)/base-bad/result.txt || { echo "bad case: no 'final.def: FAILED'"; exit 1; }
	@echo "bad case: the changed DEF failed as expected" >> $@.new
	@mv $@.new $@
	@cat $@

stall-base-check: $(STALL)/base-check.txt

# the 1.2 final DEF with fill, as the DEF that the frozen check reads
$(STALL)/start.def: $(STALL)/base-check.txt
	cp $(SPARES_FLOW)/final.def $@

stall-start: $(STALL)/start.def

# database commands of the change file
$(STALL_FLOW)/change.sum: $(STALL_CHANGE) scripts/stall_change.py $(STALL)/base-check.txt FORCE
	@mkdir -p $(STALL_FLOW)/reports
	$(stamp)

$(STALL_FLOW)/change.tcl $(STALL_FLOW)/change.json $(STALL_FLOW)/change_nets.tcl &: $(STALL_FLOW)/change.sum
	python3 scripts/stall_change.py $(STALL_CHANGE) $(SPARES_FLOW)/final.v --lef $(CELL_LEFS) $(MACRO_LEFS) \
		--tcl $(STALL_FLOW)/change.tcl --json $(STALL_FLOW)/change.json --nets $(STALL_FLOW)/change_nets.tcl \
		> $(STALL_FLOW)/change.txt; \
		status=$$?; cat $(STALL_FLOW)/change.txt; exit $$status

$(STALL_FLOW)/1_start.odb: $(STALL)/base-check.txt
	@mkdir -p $(STALL_FLOW)
	cp $(STALL_BASE) $@

# the spares connected, with the clock estimate before the change is routed
$(STALL_FLOW)/2_apply.sum: $(STALL_FLOW)/1_start.odb $(STALL_FLOW)/change.tcl flow/stall_apply.tcl flow/corners.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(STALL_LEAF) $(STALL_REGISTER))

$(STALL_FLOW)/2_apply.odb $(STALL_FLOW)/2_apply.def &: $(STALL_FLOW)/2_apply.sum
	@mkdir -p $(STALL_FLOW)/logs $(STALL_FLOW)/reports
	FLOW_DIR=$(STALL_FLOW) STALL_CHANGE_TCL=$(STALL_FLOW)/change.tcl STALL_LEAF=$(STALL_LEAF) STALL_REGISTER=$(STALL_REGISTER) \
		$(call layout,flow/stall_apply.tcl,$(STALL_FLOW)/logs/2_apply.log)
	@cat $(STALL_FLOW)/reports/stall_estimate.txt

# branches to the pins that nets lose are cut from the 1.2 wires
$(STALL_FLOW)/3_prune.sum: $(STALL_FLOW)/2_apply.def $(STALL_FLOW)/change.json scripts/stall_wires.py FORCE
	$(stamp)

$(STALL_FLOW)/3_prune.def: $(STALL_FLOW)/3_prune.sum
	@mkdir -p $(STALL_FLOW)/reports
	python3 scripts/stall_wires.py prune $(STALL_FLOW)/2_apply.def --change $(STALL_FLOW)/change.json \
		--lef $(STALL_ALL_LEFS) --output $@ > $(STALL_FLOW)/reports/stall_prune.txt; \
		status=$$?; cat $(STALL_FLOW)/reports/stall_prune.txt; exit $$status

# the new wires, routed in a scratch session with every other net held
$(STALL_FLOW)/4_route.sum: $(STALL_FLOW)/3_prune.def $(STALL_FLOW)/change_nets.tcl flow/stall_route.tcl tools/layout_hooks.tcl FORCE
	$(call stamp,$(STALL_LAYERS) $(STALL_TOP_LAYER) $(STALL_BLOCKED_CUT))

$(STALL_FLOW)/4_route.def: $(STALL_FLOW)/4_route.sum
	@mkdir -p $(STALL_FLOW)/logs $(STALL_FLOW)/reports
	STALL_LEFS="$(STALL_ALL_LEFS)" STALL_INPUT=$(STALL_FLOW)/3_prune.def STALL_OUTPUT=$@ \
		STALL_CHANGE_NETS=$(STALL_FLOW)/change_nets.tcl STALL_LAYERS=$(STALL_LAYERS) STALL_TOP_LAYER=$(STALL_TOP_LAYER) \
		STALL_BLOCKED_CUT=$(STALL_BLOCKED_CUT) STALL_DRC_REPORT=$(STALL_FLOW)/reports/stall_route_drc.rpt \
		$(call layout,flow/stall_route.tcl,$(STALL_FLOW)/logs/4_route.log)

# the new branches added to the pruned DEF; a released net keeps its wires,
# and a copy of one that the router moved to make way is left out
$(STALL_FLOW)/5_splice.sum: $(STALL_FLOW)/3_prune.def $(STALL_FLOW)/4_route.def scripts/stall_wires.py FORCE
	$(stamp)

$(STALL_FLOW)/5_splice.def: $(STALL_FLOW)/5_splice.sum
	python3 scripts/stall_wires.py splice $(STALL_FLOW)/3_prune.def --routed $(STALL_FLOW)/4_route.def \
		--change $(STALL_FLOW)/change.json --lef $(STALL_ALL_LEFS) --output $@ > $(STALL_FLOW)/reports/stall_splice.txt; \
		status=$$?; cat $(STALL_FLOW)/reports/stall_splice.txt; exit $$status

# the spliced layout as the database that the final stage reads
$(STALL_FLOW)/6_1_fill.sum: $(STALL_FLOW)/5_splice.def flow/stall_load.tcl tools/layout_hooks.tcl FORCE
	$(stamp)

$(STALL_FLOW)/6_1_fill.odb: $(STALL_FLOW)/6_1_fill.sum
	STALL_LEFS="$(STALL_ALL_LEFS)" STALL_INPUT=$(STALL_FLOW)/5_splice.def STALL_OUTPUT=$@ \
		STALL_DRC_REPORT=$(STALL_FLOW)/reports/stall_check_drc.rpt STALL_CHECKS=$(STALL_FLOW)/reports/stall_checks.txt \
		$(call layout,flow/stall_load.tcl,$(STALL_FLOW)/logs/6_1_fill.log)
	@cat $(STALL_FLOW)/reports/stall_checks.txt

$(STALL_FLOW)/6_2_final.sum: $(STALL_FLOW)/6_1_fill.odb flow/final.tcl flow/corners.tcl $(STAGE_INPUTS) FORCE
	$(stamp)

$(STALL_FLOW)/6_2_final.odb: $(STALL_FLOW)/6_2_final.sum
	FLOW_DIR=$(STALL_FLOW) $(call layout,flow/final.tcl,$(STALL_FLOW)/logs/6_2_final.log)

$(STALL_FLOW)/final.def $(STALL_FLOW)/final.v: $(STALL_FLOW)/6_2_final.odb

$(STALL_FLOW)/final.gds: $(STALL_FLOW)/6_2_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(STALL_FLOW)/final.def --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty 'fake.*' \
		--out $@ > $(STALL_FLOW)/logs/gds.log 2>&1 || { tail $(STALL_FLOW)/logs/gds.log; exit 1; }
	@cat $(STALL_FLOW)/logs/gds.log

stall-layout: $(STALL_FLOW)/final.gds $(STALL)/start.def

# picture of the change: its nets and the spares that it uses
doc/img/stall.png: $(STALL_FLOW)/6_2_final.odb $(STALL_FLOW)/change_nets.tcl flow/image_stall.tcl
	@mkdir -p doc/img $(STALL_FLOW)/logs
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(STALL_FLOW)/final.def STALL_CHANGE_NETS=$(STALL_FLOW)/change_nets.tcl IMAGE=$(abspath $@) \
		taskset -c $(CPUS) $(OPENROAD) -threads $(THREADS) -gui -exit flow/image_stall.tcl > $(STALL_FLOW)/logs/image_stall.log 2>&1 \
		|| { tail $(STALL_FLOW)/logs/image_stall.log; exit 1; }

stall-image: doc/img/stall.png

.PHONY: stall-image
