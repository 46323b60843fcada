# release 1.1: the STATUS count of completed superblocks, made as an ECO on
# the 1.0 routed database; rtl/, tb/, model/ and tests/ stay as released, and
# the patches in eco/ are applied to a copy in the build folder
ECO ?= build/eco
ECO_SRC = $(ECO)/src
ECO_DESIGN = eco/design.json
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BASE = $(FLOW)/5_3_eco.odb

.PHONY: eco-src eco-synth eco-start

# patched copy
$(ECO)/src.sum: $(RTL_FILES) $(wildcard rtl/models/*.sv tb/* model/*.py) $(shell find tests/cases -type f) $(ECO_PATCHES) FORCE
	$(stamp)

$(ECO_SRC)/.patched: $(ECO)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/.patched

# the patched RTL, synthesized as the reference of the ECO
# the stamp holds the patched RTL's own content, so that a change to the
# bench or model patch alone does not synthesize again
$(ECO_RTL_FILES): $(ECO_SRC)/.patched ;

$(ECO)/synth.sum: $(ECO_RTL_FILES) $(SDC_ALL) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_SETTINGS))

$(ECO)/synth/pse.v: $(ECO)/synth.sum
	@mkdir -p $(ECO)/synth
	$(call synthesize,$(ECO)/synth,$(SDC_FUNC),$(ECO_RTL_FILES))
	@grep -E '^(cells|vt):' $(ECO)/synth/synth.log

eco-synth: $(ECO)/synth/pse.v

# the 1.0 routed database before fill, as the DEF that the frozen check reads
$(ECO)/start.def $(ECO)/start.v &: $(ECO_BASE) flow/eco_start.tcl
	@mkdir -p $(ECO)/logs
	ECO_BASE=$(ECO_BASE) ECO_START=$(ECO)/start.def $(call layout,flow/eco_start.tcl,$(ECO)/logs/start.log)

eco-start: $(ECO)/start.def

# the rebuilt 1.0 layout must equal release 1.0's, whose final DEF and
# netlist checksums eco/base.sha256 holds; a copy with one line changed must
# fail
.PHONY: eco-base-check

eco-base-check: $(FLOW)/6_2_final.odb
	cd $(FLOW) && sha256sum -c $(CURDIR)/eco/base.sha256
	@mkdir -p $(ECO)/base-bad
	sed '1s/^/# changed\n/' $(FLOW)/final.v > $(ECO)/base-bad/final.v
	cp $(FLOW)/final.def $(ECO)/base-bad/final.def
	@cd $(ECO)/base-bad && ! sha256sum --quiet -c $(CURDIR)/eco/base.sha256 > result.txt 2>&1 \
		|| { echo "bad case: the changed netlist passed"; exit 1; }
	@grep -qx 'final.v: FAILED' $(ECO)/base-bad/result.txt || { echo "bad case: no 'final.v: FAILED'"; exit 1; }
	@echo "bad case: the changed netlist failed as expected"

include scripts/eco_bench.mk
include scripts/eco_netlist.mk
include scripts/eco_layout.mk
include scripts/eco_checks.mk
include scripts/eco_views.mk
include scripts/spares.mk
include scripts/spares_views.mk
include scripts/spare_checks.mk
include scripts/stall.mk
include scripts/stall_bench.mk
include scripts/fast.mk
include scripts/power.mk
include scripts/fast_power.mk
include scripts/gating.mk
include scripts/count_wrap.mk
include scripts/fast_checks.mk
include scripts/power_checks.mk
include scripts/fast_power_checks.mk
include scripts/stall_layout.mk
include scripts/stall_checks.mk
include scripts/stall_views.mk
include scripts/path_groups.mk
include scripts/reg.mk
include scripts/admit.mk
