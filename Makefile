DESIGN ?= design.json
FLOW ?= build/flow
SDC_FUNC = constraints/pse_func.sdc
SDC_SHIFT = constraints/pse_shift.sdc
# $(call mode_sdc,MODE): the constraints file of a mode
mode_sdc = $(if $(filter func,$(1)),$(SDC_FUNC),$(SDC_SHIFT))
SDC_ALL = $(sort $(SDC_FUNC) $(SDC_SHIFT) constraints/pse_func.sdc constraints/pse_common.sdc)

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(foreach vt,L SL R,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(PLATFORM_LEF)/fakeregfile_128x64.lef $(PLATFORM_LEF)/fakeram7_256x256.lef

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))

include tools/tools.mk
include tools/equivalence.mk
include tb/tb.mk
include tools/bench_start.mk
include scripts/checks.mk

export FLOW_DIR = $(FLOW)
export SDC_FILE = $(SDC_FUNC)
export NETLIST = $(FLOW)/synth/pse.v

.PHONY: all synth floorplan place cts route final gds views image routed-image ci-flow check-floorplan stitched equivalence vt-mix lanes clean-flow FORCE

all: admit-views fast-admit-views

# a stamp is rewritten only when the checksums of its inputs, or the
# settings given as its argument, change, so a stage is redone for new
# content and never for a new date alone
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@echo '$(1)' >> $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# synthesis
$(FLOW)/synth.sum: $(DESIGN) $(RTL_FILES) $(SDC_ALL) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_SETTINGS))

$(FLOW)/synth/pse.v: $(FLOW)/synth.sum
	@mkdir -p $(FLOW)/synth
	$(call synthesize,$(FLOW)/synth,$(SDC_FUNC),$(RTL_FILES))
	@grep -E '^(cells|vt):' $(FLOW)/synth/synth.log

synth: $(FLOW)/synth/pse.v

# outline
$(FLOW)/outline.sum: $(FLOW)/synth/pse.v flow/outline.py flow/settings.py flow/settings.tcl flow/outline_frozen.tcl FORCE
	$(stamp)

$(FLOW)/outline.tcl: $(FLOW)/outline.sum
	python3 flow/outline.py --settings flow/settings.tcl --netlist $(NETLIST) \
		--lef $(CELL_LEFS) $(MACRO_LEFS) --frozen flow/outline_frozen.tcl --tcl $@ --json $(FLOW)/outline.json

# layout stages: NAME, previous database, script
STAGE_INPUTS = flow/common.tcl flow/scan.tcl flow/report.tcl flow/settings.tcl $(SDC_ALL) tools/tools.mk

# the settings that a grade gives the stages count in every stamp; the
# released layout gives none
STAGE_SETTINGS = $(strip $(if $(PLACE_SPARES),spares $(PLACE_SPARES)) $(if $(PINS_LEF),pins $(PINS_LEF)) \
	$(if $(HOLD_PORT_BUFFERS),hold_port_buffers $(HOLD_PORT_BUFFERS)) $(if $(GATED_MACRO_CLOCKS),gated_macro_clocks $(GATED_MACRO_CLOCKS)))
# settings of the tree stage alone count from that stage on
TREE_SETTINGS = $(strip $(if $(MACRO_CLOCK_AIM),macro_clock_aim $(MACRO_CLOCK_AIM)) $(if $(MACRO_CLOCK_VTS),macro_clock_vts $(MACRO_CLOCK_VTS)) \
	$(if $(BUFFER_EVERY_OUTPUT),buffer_every_output $(BUFFER_EVERY_OUTPUT)) $(if $(CLOCK_ROOT_REACH),clock_root_reach $(CLOCK_ROOT_REACH)))

define stage
$(FLOW)/$(1).sum: $(FLOW)/$(2) flow/$(3).tcl $(STAGE_INPUTS) FORCE
	$$(call stamp,$$(strip $$(STAGE_SETTINGS) $$(if $$(filter $(1),$$(LATE_STAGES)),$$(TREE_SETTINGS))))

$(FLOW)/$(1).odb: $(FLOW)/$(1).sum
	@mkdir -p $(FLOW)/logs $(FLOW)/reports
	$$(call layout,flow/$(3).tcl,$(FLOW)/logs/$(1).log)
endef

$(eval $(call stage,2_1_floorplan,outline.tcl,floorplan))
$(FLOW)/2_1_floorplan.sum: $(NETLIST)
$(eval $(call stage,2_2_macros,2_1_floorplan.odb,macros))
# a later layout of the released block takes its pins from the released
# abstract (PINS_LEF)
PINS_LEF ?=
$(eval $(call stage,2_3_pins,2_2_macros.odb,$(if $(PINS_LEF),pins_released,pins)))
$(FLOW)/2_3_pins.sum: $(PINS_LEF)
$(FLOW)/2_3_pins.odb: export PINS_LEF := $(PINS_LEF)
$(eval $(call stage,2_4_taps,2_3_pins.odb,taps))
$(eval $(call stage,2_5_pdn,2_4_taps.odb,pdn))
$(eval $(call stage,2_6_scan_swap,2_5_pdn.odb,scan_swap))
$(eval $(call stage,3_1_place_global,2_6_scan_swap.odb,place_global))
$(eval $(call stage,3_2_scan_stitch,3_1_place_global.odb,scan_stitch))
$(eval $(call stage,3_3_place_detail,3_2_scan_stitch.odb,place_detail))

# spare groups by the 1.2 rules, for a layout that takes them with the
# design (PLACE_SPARES=1): placed among the legal cells and fixed, off the
# scan chains
ifeq ($(PLACE_SPARES),1)
$(eval $(call stage,3_4_spares,3_3_place_detail.odb,spares_place))
$(FLOW)/3_4_spares.sum: flow/eco_common.tcl
$(FLOW)/3_4_spares.odb: export SPARES_FROM = 3_3_place_detail
$(FLOW)/3_4_spares.odb: export SPARES_TO = 3_4_spares
$(FLOW)/3_4_spares.odb: export SPARES_HOLD = 1
CTS_FROM = 3_4_spares
else
CTS_FROM = 3_3_place_detail
endif

# clock tree, routing and fill, timed at SS and FF; HOLD_PORT_BUFFERS=1
# keeps the repair off the port buffers, GATED_MACRO_CLOCKS=1 finds each
# macro clock pin through its own clock gate, MACRO_CLOCK_AIM and
# MACRO_CLOCK_VTS place the gated pins against the flops, and
# BUFFER_EVERY_OUTPUT=1 gives every switching output a port buffer, and
# CLOCK_ROOT_REACH (um) bounds the wire from the core_clk pin to the root
HOLD_PORT_BUFFERS ?=
BUFFER_EVERY_OUTPUT ?=
CLOCK_ROOT_REACH ?=
GATED_MACRO_CLOCKS ?=
MACRO_CLOCK_AIM ?=
MACRO_CLOCK_VTS ?=
$(eval $(call stage,4_1_cts,$(CTS_FROM).odb,cts))
$(FLOW)/4_1_cts.odb: export CTS_FROM := $(CTS_FROM)
$(FLOW)/4_1_cts.odb: export HOLD_PORT_BUFFERS := $(HOLD_PORT_BUFFERS)
$(FLOW)/4_1_cts.odb: export GATED_MACRO_CLOCKS := $(GATED_MACRO_CLOCKS)
ifneq ($(MACRO_CLOCK_AIM),)
$(FLOW)/4_1_cts.odb: export MACRO_CLOCK_AIM := $(MACRO_CLOCK_AIM)
endif
ifneq ($(BUFFER_EVERY_OUTPUT),)
$(FLOW)/4_1_cts.odb: export BUFFER_EVERY_OUTPUT := $(BUFFER_EVERY_OUTPUT)
endif
ifneq ($(MACRO_CLOCK_VTS),)
$(FLOW)/4_1_cts.odb: export MACRO_CLOCK_VTS := $(MACRO_CLOCK_VTS)
endif
ifneq ($(CLOCK_ROOT_REACH),)
$(FLOW)/4_1_cts.odb: export CLOCK_ROOT_REACH := $(CLOCK_ROOT_REACH)
endif
ifeq ($(GATED_MACRO_CLOCKS),1)
$(FLOW)/4_1_cts.sum: flow/macro_gates.tcl
endif
$(eval $(call stage,4_2_cts_repair,4_1_cts.odb,cts_repair))
$(eval $(call stage,5_1_groute,4_2_cts_repair.odb,groute))
$(eval $(call stage,5_2_droute,5_1_groute.odb,droute))
$(eval $(call stage,5_3_eco,5_2_droute.odb,eco))
$(eval $(call stage,6_1_fill,5_3_eco.odb,fill))
$(eval $(call stage,6_2_final,6_1_fill.odb,final))
LATE_STAGES = 4_1_cts 4_2_cts_repair 5_1_groute 5_2_droute 5_3_eco 6_1_fill 6_2_final
$(patsubst %,$(FLOW)/%.sum,$(LATE_STAGES)): flow/corners.tcl

floorplan: $(FLOW)/2_6_scan_swap.odb

ci-flow: $(FLOW)/3_2_scan_stitch.odb
	$(call layout_check,tools/ci_checks.tcl,$(FLOW)/logs/checks.log)
	@grep -E '^(endpoints|checks):' $(FLOW)/logs/checks.log

place: $(FLOW)/3_3_place_detail.odb
cts: $(FLOW)/4_2_cts_repair.odb
route: $(FLOW)/5_3_eco.odb
final: $(FLOW)/6_2_final.odb

# GDS from the final DEF and the cells' own layouts; the SRAM models have no
# layout and stay empty
PYTHON_EXE ?= python3
CELL_GDS = $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TECH_LEF = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef

$(FLOW)/final.gds: $(FLOW)/6_2_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(FLOW)/final.def --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty 'fake.*' \
		--out $@ > $(FLOW)/logs/gds.log 2>&1 || { tail $(FLOW)/logs/gds.log; exit 1; }
	@cat $(FLOW)/logs/gds.log

gds: $(FLOW)/final.gds

# hand-off views
VIEWS ?= build/views
VIEW_LOGS ?= $(FLOW)/logs
VIEW_INPUTS = $(FLOW)/6_2_final.odb flow/views.tcl flow/corners.tcl $(SDC_ALL)

$(VIEWS)/pse_ss.lib: $(VIEW_INPUTS)
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	VIEW_CORNER=slow VIEW_DIR=$(VIEWS) $(call layout,flow/views.tcl,$(VIEW_LOGS)/views_ss.log)

$(VIEWS)/pse_ff.lib: $(VIEW_INPUTS)
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	VIEW_CORNER=fast VIEW_DIR=$(VIEWS) $(call layout,flow/views.tcl,$(VIEW_LOGS)/views_ff.log)

$(VIEWS)/pse_ss.spef $(VIEWS)/pse.lef: $(VIEWS)/pse_ss.lib
$(VIEWS)/pse_ff.spef: $(VIEWS)/pse_ff.lib

$(VIEWS)/pse.v: $(FLOW)/6_2_final.odb
	@mkdir -p $(VIEWS)
	cp $(FLOW)/final.v $@

$(VIEWS)/pse.gds: $(FLOW)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# each mode's constraints as plain commands, with the budgets placed on the
# routed tree at both corners
$(VIEWS)/pse_%.sdc: $(FLOW)/6_2_final.odb $(VIEWS)/pse_ss.spef $(VIEWS)/pse_ff.spef \
		scripts/write_view_sdc.tcl flow/common.tcl flow/corners.tcl $(SDC_ALL)
	@mkdir -p $(VIEW_LOGS)
	VIEW_MODE=$* VIEW_SOURCE=$(call mode_sdc,$*) VIEW_DIR=$(VIEWS) VIEW_SDC=$@ \
		$(call layout,scripts/write_view_sdc.tcl,$(VIEW_LOGS)/views_sdc_$*.log)

views: $(addprefix $(VIEWS)/,pse_ss.lib pse_ff.lib pse_ss.spef pse_ff.spef pse.lef pse.v pse.gds pse_func.sdc pse_shift.sdc)

include scripts/views.mk
include scripts/core_clock.mk
include scripts/eco.mk

# picture of the placed layout
OPENROAD ?= openroad

doc/img/placed.png: $(FLOW)/3_3_place_detail.odb flow/image.tcl
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(FLOW)/pse_placed.def IMAGE=$(abspath $@) \
		$(OPENROAD) -exit flow/image.tcl > $(FLOW)/logs/image.log 2>&1 || { tail $(FLOW)/logs/image.log; exit 1; }

image: doc/img/placed.png

doc/img/routed.png: $(FLOW)/6_2_final.odb flow/image_routed.tcl
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(FLOW)/final.def IMAGE=$(abspath $@) \
		$(OPENROAD) -exit flow/image_routed.tcl > $(FLOW)/logs/image_routed.log 2>&1 || { tail $(FLOW)/logs/image_routed.log; exit 1; }

routed-image: doc/img/routed.png

# floorplan and scan targets, held to the placed design, and a bad case
# that must fail every group
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.tcl --frozen flow/outline_frozen.tcl --lef $(CELL_LEFS) $(MACRO_LEFS)
BAD_FLOORPLAN = tests/cases/floorplan
FLOORPLAN_REPORTS ?= $(FLOW)/reports

check-floorplan: $(FLOW)/3_3_place_detail.odb
	$(CHECK_FLOORPLAN) --floorplan $(FLOW)/2_1_floorplan.def --placed $(FLOW)/pse_placed.def
	@mkdir -p $(FLOORPLAN_REPORTS)
	@$(CHECK_FLOORPLAN) --floorplan $(BAD_FLOORPLAN)/bad.def --placed $(BAD_FLOORPLAN)/bad.def \
		> $(FLOORPLAN_REPORTS)/check_floorplan_bad.txt; \
	test $$? -eq 1 || { echo "the bad floorplan case did not fail"; exit 1; }; \
	while read -r group; do \
		grep -q "^$$group" $(FLOORPLAN_REPORTS)/check_floorplan_bad.txt || { echo "bad case: no '$$group'"; exit 1; }; \
	done < $(BAD_FLOORPLAN)/expected.txt
	@echo "bad case: every group failed as expected"

# clock insertion and skew at the flops, the port registers and the macros,
# one corner a session on the routed database with the views' parasitics; the
# placed database, which has no tree yet, must fail
CLOCK_REPORTS = $(FLOW)/reports/clock_skew
CLOCK_SKEW_LIMITS ?=

clock-skew: $(FLOW)/6_2_final.odb $(VIEWS)/pse_ss.spef $(VIEWS)/pse_ff.spef scripts/clock_skew.tcl
	@mkdir -p $(CLOCK_REPORTS)
	CLOCK_DB=$(FLOW)/6_2_final.odb CLOCK_CORNER=slow CLOCK_SPEF=$(VIEWS)/pse_ss.spef CLOCK_REPORT=$(CLOCK_REPORTS)/ss.txt \
		CLOCK_SKEW_LIMITS="$(CLOCK_SKEW_LIMITS)" $(call layout_status,scripts/clock_skew.tcl,$(CLOCK_REPORTS)/ss.log) \
		|| { cat $(CLOCK_REPORTS)/ss.txt; exit 1; }
	CLOCK_DB=$(FLOW)/6_2_final.odb CLOCK_CORNER=fast CLOCK_SPEF=$(VIEWS)/pse_ff.spef CLOCK_REPORT=$(CLOCK_REPORTS)/ff.txt \
		$(call layout,scripts/clock_skew.tcl,$(CLOCK_REPORTS)/ff.log)
	@cat $(CLOCK_REPORTS)/ss.txt $(CLOCK_REPORTS)/ff.txt

clock-skew-bad: $(FLOW)/3_3_place_detail.odb scripts/clock_skew.tcl
	@mkdir -p $(CLOCK_REPORTS)
	@CLOCK_DB=$(FLOW)/3_3_place_detail.odb CLOCK_CORNER=slow CLOCK_SPEF= CLOCK_REPORT=$(CLOCK_REPORTS)/bad.txt \
		$(call layout_status,scripts/clock_skew.tcl,$(CLOCK_REPORTS)/bad.log); \
		test $$? -ne 0 || { echo "the placed database passed the clock check"; exit 1; }
	@grep -q 'there is no tree' $(CLOCK_REPORTS)/bad.txt || { echo "bad case: no 'there is no tree'"; exit 1; }
	@echo "bad case: the placed database without a tree failed as expected"

.PHONY: clock-skew clock-skew-bad

# worst hold by class of path end, from a whole sign-off run's facts, and the
# hold of the paths that the macros launch, which those facts give only where
# a macro launches an end's worst path
HOLD_RUN ?= $(SIGNOFF_OUT)
HOLD_REPORTS = $(FLOW)/reports/hold_classes

hold-classes: $(FLOW)/6_2_final.odb $(VIEWS)/pse_ss.spef $(VIEWS)/pse_ff.spef scripts/macro_hold.tcl scripts/hold_by_class.py
	@mkdir -p $(HOLD_REPORTS)
	python3 scripts/hold_by_class.py $(HOLD_RUN) --corners SS TT FF
	@for corner in slow fast; do \
		spef=$(VIEWS)/pse_$$( [ $$corner = slow ] && echo ss || echo ff ).spef; \
		HOLD_CORNER=$$corner HOLD_DB=$(FLOW)/6_2_final.odb HOLD_SPEF=$$spef HOLD_SDC=$(SDC_FUNC) \
			HOLD_REPORT=$(HOLD_REPORTS)/$$corner.txt $(call layout,scripts/macro_hold.tcl,$(HOLD_REPORTS)/$$corner.log) || exit 1; \
		cat $(HOLD_REPORTS)/$$corner.txt; \
	done

.PHONY: hold-classes

# netlist and DEF of the stitched design, the last stage that ci-flow checks
$(FLOW)/pse_stitched.v: $(FLOW)/3_2_scan_stitch.odb flow/write_stitched.tcl
	$(call layout,flow/write_stitched.tcl,$(FLOW)/logs/write_stitched.log)

$(FLOW)/pse_stitched.def: $(FLOW)/pse_stitched.v

stitched: $(FLOW)/pse_stitched.v $(FLOW)/pse_stitched.def

# the stitched netlist against the RTL, then a copy with one gate changed
# that must be found unequal
equivalence: $(FLOW)/pse_stitched.v
	$(call prove_equivalence,$(FLOW),$(RTL_FILES))

# threshold mix of the placed design, and bad cases that must fail with the
# lines of their .expected files; missing.def is absent on purpose
VT_MIX = python3 scripts/vt_mix.py
VT_MIX_LEFS = --lef $(CELL_LEFS) $(MACRO_LEFS)
BAD_VT_MIX = tests/cases/vt_mix
BAD_VT_MIX_CASES = bad.v empty.v missing.def
VT_MIX_REPORTS ?= $(FLOW)/reports

vt-mix: $(FLOW)/3_3_place_detail.odb
	$(VT_MIX) $(FLOW)/pse_placed.def $(VT_MIX_LEFS)
	@mkdir -p $(VT_MIX_REPORTS)
	@for design in $(BAD_VT_MIX_CASES); do \
		report=$(VT_MIX_REPORTS)/vt_mix_$${design%.*}.txt; \
		$(VT_MIX) $(BAD_VT_MIX)/$$design $(VT_MIX_LEFS) > $$report; \
		test $$? -eq 1 || { echo "$$design did not fail"; exit 1; }; \
		while read -r line; do \
			grep -qxF "$$line" $$report || { echo "$$design: no '$$line'"; exit 1; }; \
		done < $(BAD_VT_MIX)/$${design%.*}.expected; \
	done
	@echo "bad cases: each failed as expected"

# the same limit on the routed design, with the tree and repair buffers
vt-mix-final: $(FLOW)/6_2_final.odb
	$(VT_MIX) $(FLOW)/final.def $(VT_MIX_LEFS)

.PHONY: vt-mix-final

# trial synthesis for each LANES value, from a copy of the package made
# under the build folder, so rtl/ is left as it is
LANES_VALUES = 1 2 3
LANES_DIR = build/lanes

$(LANES_DIR)/L%/pse.v: $(DESIGN) $(RTL_FILES) $(SDC_ALL) tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)/rtl
	sed -E 's/^(\s*localparam int LANES = )[0-9]+;/\1$*;/' rtl/pse_pkg.sv > $(@D)/rtl/pse_pkg.sv
	@test "$$(grep -cE '^\s*localparam int LANES = $*;' $(@D)/rtl/pse_pkg.sv)" -eq 1 \
		|| { echo "LANES is not set once in the package copy"; exit 1; }
	$(call synthesize,$(@D),$(SDC_FUNC),$(@D)/rtl/pse_pkg.sv $(filter-out rtl/pse_pkg.sv,$(RTL_FILES)))

lanes: $(foreach lanes,$(LANES_VALUES),$(LANES_DIR)/L$(lanes)/pse.v)
	@printf '%-6s %8s %10s %10s %20s  %s\n' LANES cells registers area "slack before repair" "estimate after layout"
	@for lanes in $(LANES_VALUES); do \
		awk -v lanes=$$lanes '/^cells /{cells=$$2} /^registers /{registers=$$2} /^area /{area=$$2} \
			/^worst slack /{slack=$$3} END{printf "%-6s %8s %10s %10.1f %20.1f  ", lanes, cells, registers, area, slack}' \
			$(LANES_DIR)/L$$lanes/results.txt; \
		grep -m1 -oE 'the clock of [0-9]+ ps is [a-z]+ (with|by) [-0-9.]+ ps[a-z ]*' $(LANES_DIR)/L$$lanes/synth.log || echo "no estimate"; \
	done

clean-flow:
	rm -rf $(FLOW)

FORCE:

# floorplan picture of the routed layout for the README, drawn by the GUI
# offscreen, where labels and highlights are available
IMAGE_LOG ?= $(FLOW)/logs/image_small.log

doc/img/pse.png: $(FLOW)/6_2_final.odb flow/image_floorplan.tcl
	@mkdir -p doc/img $(dir $(IMAGE_LOG))
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(FLOW)/final.def IMAGE=$(abspath $@) \
		taskset -c $(CPUS) $(OPENROAD) -threads $(THREADS) -gui -exit flow/image_floorplan.tcl > $(IMAGE_LOG) 2>&1 \
		|| { tail $(IMAGE_LOG); exit 1; }

readme-image: doc/img/pse.png

# the project's test, as CI runs it
test:
	bash scripts/test.sh

# the delivered releases, 1.6 at 941 ps and 2.3 at 842 ps, each from a
# clean checkout to GDS and views, with its whole sign-off run and the
# project's own checks, one sign-off run at a time. Releases 1.5 and 2.2 are
# rebuilt and signed off by make release at e04f9a8, and releases 1.0 to 1.4,
# 2.0 and 2.1 and their ECOs at 4df7ca6; no target here runs them.
signoff:
	@status=0; \
	if $(MAKE) admit-views; then \
		signoff run signoff/pse-admit.toml -j $(THREADS) --out $(SIGNOFF_ADMIT_OUT) $(SIGNOFF_ADMIT_FLAGS) || status=1; \
		$(MAKE) admit-own-checks admit-count-wrap admit-count-wrap-bad admit-before || status=1; \
	else \
		status=1; \
	fi; \
	if $(MAKE) fast-admit-views; then \
		signoff run signoff/pse-fast-admit.toml -j $(THREADS) --out $(SIGNOFF_FAST_ADMIT_OUT) $(SIGNOFF_FAST_ADMIT_FLAGS) || status=1; \
		$(MAKE) fast-admit-own-checks fast-admit-count-wrap fast-admit-count-wrap-bad || status=1; \
	else \
		status=1; \
	fi; \
	exit $$status

# the release: the same from a clean checkout, with the release bars
release:
	$(MAKE) signoff SIGNOFF_ADMIT_FLAGS=--release SIGNOFF_ADMIT_OUT=build/signoff/release-admit \
		SIGNOFF_FAST_ADMIT_FLAGS=--release SIGNOFF_FAST_ADMIT_OUT=build/signoff/release-fast-admit

.PHONY: readme-image test signoff release
