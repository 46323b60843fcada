# release 2.1: the 1.4 function, each macro clock pin behind its own clock
# gate, laid out at 842 ps in the released outline and pins. The sources are
# a copy of the 1.4 sources, and the 2.0 and 1.4 stages run on them through
# make variables, into a build folder of their own.
FAST_POWER ?= build/fast-power
FAST_POWER_RELEASE ?= 2.1
FAST_POWER_SRC = $(FAST_POWER)/src
FAST_POWER_DESIGN = eco/fast-power/design.json
FAST_POWER_FLOW = $(FAST_POWER)/flow
FAST_POWER_VIEWS = $(FAST_POWER)/views
FAST_POWER_SYNTH_GOAL ?= area
FAST_POWER_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FAST_POWER_DESIGN))

SIGNOFF_FAST_POWER_OUT ?= build/signoff/pse-fast-power
SIGNOFF_FAST_POWER_FLAGS ?=

# the 2.0 and 1.4 settings, and the tree stage's own for 2.1
# the routed macro pins of trial T1 came 11 to 16 ps later against the
# flops than the tree stage's estimate (run 022)
FAST_POWER_MACRO_CLOCK_AIM ?= -8
# the placement repair drives cand_ready from an inverter of the smallest
# size, which the tree stage took for a port buffer (trial T3)
FAST_POWER_TREE = MACRO_CLOCK_AIM=$(FAST_POWER_MACRO_CLOCK_AIM) MACRO_CLOCK_VTS="SL R" BUFFER_EVERY_OUTPUT=1
FAST_POWER_MAKE = $(MAKE) DESIGN=$(FAST_POWER_DESIGN) FLOW=$(FAST_POWER_FLOW) VIEWS=$(FAST_POWER_VIEWS) SDC_FUNC=$(FAST_SDC_FUNC) \
	PLACE_SPARES=1 PINS_LEF=views/pse.lef HOLD_PORT_BUFFERS=1 GATED_MACRO_CLOCKS=1 SYNTH_GOAL=$(FAST_POWER_SYNTH_GOAL) $(FAST_POWER_TREE)

.PHONY: fast-power-src fast-power-synth fast-power-place fast-power-cts fast-power-route fast-power-final fast-power-views

# copy of the 1.4 sources
$(FAST_POWER)/src.sum: $(POWER)/src.sum FORCE
	$(stamp)

$(FAST_POWER_SRC)/.patched: $(FAST_POWER)/src.sum $(POWER_SRC)/.patched
	rm -rf $(FAST_POWER_SRC)
	mkdir -p $(FAST_POWER)
	cp -r $(POWER_SRC) $(FAST_POWER_SRC)
	touch $@

# the sub-make's own design files are made by the calling make
ifneq ($(DESIGN),$(FAST_POWER_DESIGN))
$(FAST_POWER_RTL_FILES): $(FAST_POWER_SRC)/.patched ;
endif

fast-power-src: $(FAST_POWER_SRC)/.patched

fast-power-synth: fast-power-src
	$(FAST_POWER_MAKE) synth

fast-power-place: fast-power-src
	$(FAST_POWER_MAKE) place

fast-power-cts: fast-power-src
	$(FAST_POWER_MAKE) cts

fast-power-route: fast-power-src
	$(FAST_POWER_MAKE) route

fast-power-final: fast-power-src
	$(FAST_POWER_MAKE) final gds

# hand-off views; the abstract must be the released one
fast-power-views: fast-power-final
	$(FAST_POWER_MAKE) views
	cmp $(FAST_POWER_VIEWS)/pse.lef views/pse.lef || { echo "the $(FAST_POWER_RELEASE) abstract differs from views/pse.lef"; exit 1; }

# the checked flow through placement, its stitched netlist against the 2.1
# RTL, and the floorplan and threshold checks, as CI runs them on 2.1
fast-power-ci-flow: fast-power-src
	$(FAST_POWER_MAKE) ci-flow

fast-power-equivalence: fast-power-src
	$(FAST_POWER_MAKE) equivalence

fast-power-stitched: fast-power-src
	$(FAST_POWER_MAKE) stitched

fast-power-check-floorplan: fast-power-src
	$(FAST_POWER_MAKE) check-floorplan

fast-power-vt-mix: fast-power-src
	$(FAST_POWER_MAKE) vt-mix

.PHONY: fast-power-ci-flow fast-power-equivalence fast-power-stitched fast-power-check-floorplan fast-power-vt-mix

# small picture of the 2.1 layout for the README: the macro clock gates and
# their buffers with their clock nets, and the spare groups
doc/img/fast-power.png: $(FAST_POWER_FLOW)/6_2_final.odb flow/image_power.tcl
	@mkdir -p doc/img $(FAST_POWER)/logs
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(FAST_POWER_FLOW)/final.def IMAGE=$(abspath $@) IMAGE_WIDTH=560 \
		taskset -c $(CPUS) $(OPENROAD) -threads $(THREADS) -gui -exit flow/image_power.tcl > $(FAST_POWER)/logs/image_fast_power.log 2>&1 \
		|| { tail $(FAST_POWER)/logs/image_fast_power.log; exit 1; }

fast-power-image: doc/img/fast-power.png

.PHONY: fast-power-image
