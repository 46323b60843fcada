# release 1.4: the 1.3 function with each macro clock pin behind a clock gate
# of its own, laid out again at 941 ps in the released outline and pins. The
# sources are the 1.3 copy with the patches in eco/power/ applied last, and
# the 1.0 stages run on them through make variables, into a build folder of
# their own.
POWER ?= build/power
POWER_RELEASE ?= 1.4
POWER_SRC = $(POWER)/src
POWER_DESIGN = eco/power/design.json
POWER_PATCHES = $(sort $(wildcard eco/power/*.patch))
POWER_FLOW = $(POWER)/flow
POWER_VIEWS = $(POWER)/views
POWER_SYNTH_GOAL ?=
POWER_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(POWER_DESIGN))

SIGNOFF_POWER_OUT ?= build/signoff/pse-power
SIGNOFF_POWER_FLAGS ?=

# the 1.0 targets, run on the release
POWER_MAKE = $(MAKE) DESIGN=$(POWER_DESIGN) FLOW=$(POWER_FLOW) VIEWS=$(POWER_VIEWS) PLACE_SPARES=1 PINS_LEF=views/pse.lef \
	HOLD_PORT_BUFFERS=1 GATED_MACRO_CLOCKS=1 SYNTH_GOAL=$(POWER_SYNTH_GOAL)

.PHONY: power-src power-synth power-place power-cts power-route power-final power-views

# patched copy
$(POWER)/src.sum: $(STALL)/src.sum $(POWER_PATCHES) FORCE
	$(stamp)

$(POWER_SRC)/.patched: $(POWER)/src.sum $(STALL_SRC)/.patched
	rm -rf $(POWER_SRC)
	mkdir -p $(POWER)
	cp -r $(STALL_SRC) $(POWER_SRC)
	rm -f $(POWER_SRC)/.patched
	for patch in $(POWER_PATCHES); do patch -d $(POWER_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

# the sub-make's own design files are made by the calling make
ifneq ($(DESIGN),$(POWER_DESIGN))
$(POWER_RTL_FILES): $(POWER_SRC)/.patched ;
endif

power-src: $(POWER_SRC)/.patched

power-synth: power-src
	$(POWER_MAKE) synth

power-place: power-src
	$(POWER_MAKE) place

power-cts: power-src
	$(POWER_MAKE) cts

power-route: power-src
	$(POWER_MAKE) route

power-final: power-src
	$(POWER_MAKE) final gds

# hand-off views; the abstract must be the released one
power-views: power-final
	$(POWER_MAKE) views
	cmp $(POWER_VIEWS)/pse.lef views/pse.lef || { echo "the $(POWER_RELEASE) abstract differs from views/pse.lef"; exit 1; }

# each gated macro clock pin at SS, TT and FF, from the routed layout and its
# parasitics: the gate and the buffer that drive it, the enable's setup and
# hold slack at the gate, its arrival against the flops' mean and its
# transition. TT takes the SS parasitics, as sign-off has one set of RC rules.
POWER_MACRO_GATES = $(POWER)/checks/macro_gates
POWER_MACRO_GATES_INPUTS = $(POWER_FLOW)/6_2_final.odb $(POWER_VIEWS)/pse_ss.spef $(POWER_VIEWS)/pse_ff.spef scripts/macro_gates.tcl \
	flow/common.tcl flow/corners.tcl constraints/pse_func.sdc constraints/pse_common.sdc

$(POWER_MACRO_GATES)/%.txt: $(POWER_MACRO_GATES_INPUTS)
	@mkdir -p $(@D)
	@set -- $(subst _, ,$*); \
	MACRO_GATES_CORNER=$$1 MACRO_GATES_LIBS=$$2 MACRO_GATES_SPEF=$(POWER_VIEWS)/pse_$$3.spef MACRO_GATES_DB=$(POWER_FLOW)/6_2_final.odb \
		MACRO_GATES_SDC=constraints/pse_func.sdc MACRO_GATES_REPORT=$@.new FLOW_DIR=$(POWER_FLOW) \
		$(call layout,scripts/macro_gates.tcl,$(@D)/$*.log)
	@grep -qx 'gated macro clock pins: 18' $@.new || { echo "$@: not 18 gated macro clock pins"; exit 1; }
	@mv $@.new $@

power-macro-gates: $(addprefix $(POWER_MACRO_GATES)/,slow_SS_ss.txt typical_TT_ss.txt fast_FF_ff.txt)
	@cat $^

.PHONY: power-macro-gates

# picture of the 1.4 layout: the macro clock gates and buffers with their
# clock nets, and the spare groups, among the placed cells
doc/img/power.png: $(POWER_FLOW)/6_2_final.odb flow/image_power.tcl
	@mkdir -p doc/img $(POWER)/logs
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(POWER_FLOW)/final.def IMAGE=$(abspath $@) \
		taskset -c $(CPUS) $(OPENROAD) -threads $(THREADS) -gui -exit flow/image_power.tcl > $(POWER)/logs/image_power.log 2>&1 \
		|| { tail $(POWER)/logs/image_power.log; exit 1; }

power-image: doc/img/power.png

.PHONY: power-image
