# release 2.0: the 1.3 function laid out again for core_clk at 842 ps, in the
# released outline and pins. The 2.0 sources are the 1.3 copy with the patches
# in eco/fast/ applied last, and the 1.0 stages run on them through make
# variables, into a build folder of their own.
FAST ?= build/fast
FAST_SRC = $(FAST)/src
FAST_DESIGN = eco/fast/design.json
FAST_PATCHES = $(sort $(wildcard eco/fast/*.patch))
FAST_SDC_FUNC = constraints/pse_fast_func.sdc
FAST_FLOW = $(FAST)/flow
FAST_VIEWS = $(FAST)/views
# the outline leaves about 2% more cell area than 1.0 had, which the
# balanced mapping at 842 ps overruns (run 016)
FAST_SYNTH_GOAL ?= area
FAST_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FAST_DESIGN))

SIGNOFF_FAST_OUT ?= build/signoff/pse-fast
SIGNOFF_FAST_FLAGS ?=

# the 1.0 targets, run on the grade
FAST_MAKE = $(MAKE) DESIGN=$(FAST_DESIGN) FLOW=$(FAST_FLOW) VIEWS=$(FAST_VIEWS) SDC_FUNC=$(FAST_SDC_FUNC) PLACE_SPARES=1 PINS_LEF=views/pse.lef HOLD_PORT_BUFFERS=1 \
	SYNTH_GOAL=$(FAST_SYNTH_GOAL)

.PHONY: fast-src fast-synth fast-place fast-route fast-final

# patched copy
$(FAST)/src.sum: $(STALL)/src.sum $(FAST_PATCHES) FORCE
	$(stamp)

$(FAST_SRC)/.patched: $(FAST)/src.sum $(STALL_SRC)/.patched
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST)
	cp -r $(STALL_SRC) $(FAST_SRC)
	rm -f $(FAST_SRC)/.patched
	for patch in $(FAST_PATCHES); do patch -d $(FAST_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

# the sub-make's own design files are made by the calling make
ifneq ($(DESIGN),$(FAST_DESIGN))
$(FAST_RTL_FILES): $(FAST_SRC)/.patched ;
endif

fast-src: $(FAST_SRC)/.patched

fast-synth: fast-src
	$(FAST_MAKE) synth

fast-place: fast-src
	$(FAST_MAKE) place

fast-route: fast-src
	$(FAST_MAKE) route

fast-final: fast-src
	$(FAST_MAKE) final gds

# hand-off views of the grade; the abstract must be the released one
fast-views: fast-final
	$(FAST_MAKE) views
	cmp $(FAST_VIEWS)/pse.lef views/pse.lef || { echo "the 2.0 abstract differs from views/pse.lef"; exit 1; }

.PHONY: fast-views

# the checked flow through placement, its stitched netlist against the 2.0
# RTL, and the floorplan and threshold checks, as CI runs them on the grade
fast-ci-flow: fast-src
	$(FAST_MAKE) ci-flow

fast-equivalence: fast-src
	$(FAST_MAKE) equivalence

fast-stitched: fast-src
	$(FAST_MAKE) stitched

fast-check-floorplan: fast-src
	$(FAST_MAKE) check-floorplan

fast-vt-mix: fast-src
	$(FAST_MAKE) vt-mix

.PHONY: fast-ci-flow fast-equivalence fast-stitched fast-check-floorplan fast-vt-mix

# picture of the 2.0 layout: the spare groups in cyan among the placed cells
doc/img/fast.png: $(FAST_FLOW)/6_2_final.odb flow/image_spares.tcl
	@mkdir -p doc/img $(FAST)/logs
	QT_QPA_PLATFORM=offscreen IMAGE_SPARES_ONLY=1 ROUTED_DEF=$(FAST_FLOW)/final.def IMAGE=$(abspath $@) \
		taskset -c $(CPUS) $(OPENROAD) -threads $(THREADS) -gui -exit flow/image_spares.tcl > $(FAST)/logs/image_fast.log 2>&1 \
		|| { tail $(FAST)/logs/image_fast.log; exit 1; }

fast-image: doc/img/fast.png

.PHONY: fast-image

# DRC windows that the 2.0 draws read, and what lies in those that none read
DRC_FAST_RUNS ?= $(SIGNOFF_FAST_OUT) $(foreach seed,1 2 3 4 5 6 7 8 9 10 11 12,build/signoff/drc20-seed$(seed))

fast-drc-windows: scripts/drc_windows.py
	$(DRC_WINDOWS) $(addsuffix /drc,$(DRC_FAST_RUNS)) --def $(FAST_FLOW)/final.def $(DRC_SPARES_LAYOUT)

.PHONY: fast-drc-windows
