SPARES_VIEWS = $(SPARES)/views
SPARES_CHECKS = $(SPARES)/own-checks
SPARES_VIEW_FILES = $(addprefix $(SPARES_VIEWS)/,pse_ss.lib pse_ff.lib pse_ss.spef pse_ff.spef pse.lef pse.v pse.gds \
	pse_func.sdc pse_shift.sdc)
SIGNOFF_SPARES_OUT ?= build/signoff/pse-spares

.PHONY: spares-views spares-lef-check spares-own-checks spares-liberty-compare spares-config-check

# hand-off views of the 1.2 layout, written by the scripts of make views,
# one corner a session. The second make of spares-own-checks names this
# views folder as VIEWS, so it takes these rules from the Makefile instead.
ifneq ($(VIEWS),$(SPARES_VIEWS))
SPARES_VIEW_ENV = FLOW_DIR=$(SPARES_FLOW) VIEW_DIR=$(SPARES_VIEWS)
SPARES_VIEW_INPUTS = $(SPARES_FLOW)/6_2_final.odb flow/views.tcl flow/corners.tcl $(SDC_ALL)

$(SPARES_VIEWS)/pse_ss.lib: $(SPARES_VIEW_INPUTS)
	@mkdir -p $(SPARES_VIEWS) $(SPARES)/logs
	VIEW_CORNER=slow $(SPARES_VIEW_ENV) $(call layout,flow/views.tcl,$(SPARES)/logs/views_ss.log)

$(SPARES_VIEWS)/pse_ff.lib: $(SPARES_VIEW_INPUTS)
	@mkdir -p $(SPARES_VIEWS) $(SPARES)/logs
	VIEW_CORNER=fast $(SPARES_VIEW_ENV) $(call layout,flow/views.tcl,$(SPARES)/logs/views_ff.log)

$(SPARES_VIEWS)/pse_ss.spef $(SPARES_VIEWS)/pse.lef: $(SPARES_VIEWS)/pse_ss.lib
$(SPARES_VIEWS)/pse_ff.spef: $(SPARES_VIEWS)/pse_ff.lib

$(SPARES_VIEWS)/pse.v: $(SPARES_FLOW)/6_2_final.odb
	@mkdir -p $(SPARES_VIEWS)
	cp $(SPARES_FLOW)/final.v $@

$(SPARES_VIEWS)/pse.gds: $(SPARES_FLOW)/final.gds
	@mkdir -p $(SPARES_VIEWS)
	cp $< $@

$(SPARES_VIEWS)/pse_%.sdc: $(SPARES_FLOW)/6_2_final.odb $(SPARES_VIEWS)/pse_ss.spef $(SPARES_VIEWS)/pse_ff.spef \
		scripts/write_view_sdc.tcl flow/common.tcl flow/corners.tcl $(SDC_ALL)
	@mkdir -p $(SPARES)/logs
	VIEW_MODE=$* VIEW_SOURCE=$(call mode_sdc,$*) VIEW_SDC=$@ $(SPARES_VIEW_ENV) $(call layout,scripts/write_view_sdc.tcl,$(SPARES)/logs/views_sdc_$*.log)
endif

spares-views: $(SPARES_VIEW_FILES)

spares-lef-check: views/pse.lef $(SPARES_VIEWS)/pse.lef
	cmp views/pse.lef $(SPARES_VIEWS)/pse.lef
	@echo "the abstract of the 1.2 layout equals views/pse.lef"

# the 1.1 and 1.2 configurations must judge the same design file, since CI
# runs bench, coverage and mutants on 1.1's alone; a copy naming another
# file must fail
config_design = python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["design"])' $(1)

spares-config-check: signoff/pse-status.toml signoff/pse-spares.toml
	@test "$$($(call config_design,signoff/pse-status.toml))" = "$$($(call config_design,signoff/pse-spares.toml))" \
		|| { echo "pse-status.toml and pse-spares.toml name different design files"; exit 1; }
	@echo "both configurations name $$($(call config_design,signoff/pse-spares.toml))"
	@mkdir -p $(SPARES_CHECKS)
	@sed 's|^design = .*|design = "design.json"|' signoff/pse-spares.toml > $(SPARES_CHECKS)/other-design.toml
	@! test "$$($(call config_design,signoff/pse-status.toml))" = "$$($(call config_design,$(SPARES_CHECKS)/other-design.toml))" \
		|| { echo "bad case: a configuration naming design.json matched"; exit 1; }
	@echo "bad case: a configuration naming another design file differed as expected"

# the 1.2 views against release 1.0's and 1.1's, at both corners
spares-liberty-compare: scripts/compare_liberty.py
	@for view in $(SPARES_VIEWS)/pse_ss.lib $(SPARES_VIEWS)/pse_ff.lib; do \
		test -f $$view || { echo "$$view is missing"; exit 1; }; \
		test $$view -nt $(SPARES_FLOW)/6_2_final.odb || { echo "$$view is older than the layout, run make spares-views"; exit 1; }; \
	done
	@for base in 1.0 1.1; do \
		for corner in ss ff; do \
			old=views/pse_$$corner$$(test $$base = 1.0 || echo _$$base).lib; \
			report=$(SPARES_VIEWS)/liberty_changes_$${corner}_$$base.txt; \
			slew=$$(test $$corner = ss && echo $(LIBERTY_SLEW_ss) || echo $(LIBERTY_SLEW_ff)); \
			$(LIBERTY_COMPARE) --slew $$slew $$old $(SPARES_VIEWS)/pse_$$corner.lib > $$report.part \
				|| { cat $$report.part; rm -f $$report.part; exit 1; }; \
			mv $$report.part $$report; \
			echo "$$report:" && grep -E '^(pins|pin|arcs) ' $$report; \
		done; \
	done

# the project's own checks on the 1.2 layout, in a second make that names
# its folders, as for 1.1. Hold by class reads the 1.2 sign-off run.
SPARES_OWN_CHECKS = reset-x scan-sim scan-sim-bad latency-check clock-skew vt-mix-final \
	views-sdc-check views-sdc-bad model-check model-check-bad core-clock core-clock-bad hold-classes
SPARES_MAKE_FLAGS = --no-print-directory -o $(SPARES_FLOW)/6_2_final.odb -o $(SPARES_FLOW)/final.gds \
	ECO_BASE=$(ECO_BASE) FLOW=$(SPARES_FLOW) VIEWS=$(SPARES_VIEWS) DESIGN=$(ECO_DESIGN) CHECKS=$(SPARES_CHECKS) \
	VIEW_LOGS=$(SPARES)/logs CLOCK_REPORTS=$(SPARES_CHECKS)/clock_skew HOLD_RUN=$(SIGNOFF_SPARES_OUT) \
	HOLD_REPORTS=$(SPARES_CHECKS)/hold_classes CLOCK_SKEW_LIMITS="$(SPARES_SKEW_LIMITS)"

spares-own-checks: eco-src spares-views spares-lef-check spares-config-check
	@mkdir -p $(SPARES_CHECKS) && $(MAKE) $(SPARES_MAKE_FLAGS) -n --debug=b $(SPARES_OWN_CHECKS) > $(SPARES_CHECKS)/plan.txt 2>&1 \
		|| { tail -20 $(SPARES_CHECKS)/plan.txt; echo "the dry run of the 1.2 checks failed"; exit 1; }
	@! grep -E "Must remake target '[^']*/" $(SPARES_CHECKS)/plan.txt | grep -vF "'$(SPARES_CHECKS)/" \
		|| { echo "the 1.2 checks would remake the files above, see $(SPARES_CHECKS)/plan.txt"; exit 1; }
	$(MAKE) $(SPARES_MAKE_FLAGS) $(SPARES_OWN_CHECKS)

# the clock check with the 1.2 limit of 30 ps on core_clk skew at the flops;
# the 1.1 layout, at 49.5 ps, must fail it
SPARES_SKEW_LIMITS = core_clk 30
SPARES_SKEW_BAD = $(SPARES_CHECKS)/clock-skew-bad

.PHONY: spares-clock-skew-bad

spares-clock-skew-bad: scripts/clock_skew.tcl
	@mkdir -p $(SPARES_SKEW_BAD)
	@test -f $(ECO_VIEWS)/pse_ss.spef || { echo "$(ECO_VIEWS)/pse_ss.spef is missing, run make eco-views"; exit 1; }
	@CLOCK_DB=$(ECO_FLOW)/6_2_final.odb CLOCK_CORNER=slow CLOCK_SPEF=$(ECO_VIEWS)/pse_ss.spef CLOCK_REPORT=$(SPARES_SKEW_BAD)/ss.txt \
		CLOCK_SKEW_LIMITS="$(SPARES_SKEW_LIMITS)" $(call layout_status,scripts/clock_skew.tcl,$(SPARES_SKEW_BAD)/ss.log); \
		test $$? -ne 0 || { echo "the 1.1 layout passed the 1.2 skew limit"; exit 1; }
	@grep '^FAIL core_clk: skew among the flops [0-9.]* ps, above 30 ps' $(SPARES_SKEW_BAD)/ss.txt \
		|| { echo "bad case: no 'skew among the flops ... above 30 ps'"; exit 1; }
	@echo "bad case: the 1.1 layout failed the 1.2 skew limit as expected"

# targets of the clock repair on the Liberty views: the clock insertion and
# cand_ready's clock-to-output within 5 ps of 1.0's, every arc that 1.1
# moved by more than 5 ps back within 5 ps of 1.0's, and no other arc moved
# by more, scan_out aside. A pin that misses must stand in signoff/pending
# under spares-arcs/PIN. The 1.1 views themselves must fail.
ARC_TARGETS = python3 scripts/arc_targets.py --tolerance 5 --key spares-arcs

.PHONY: spares-arc-targets spares-arc-targets-bad

spares-arc-targets: scripts/arc_targets.py scripts/compare_liberty.py
	$(ARC_TARGETS) --pending signoff/pending \
		--corner SS views/pse_ss.lib views/pse_ss_1.1.lib $(SPARES_VIEWS)/pse_ss.lib $(LIBERTY_SLEW_ss) \
		--corner FF views/pse_ff.lib views/pse_ff_1.1.lib $(SPARES_VIEWS)/pse_ff.lib $(LIBERTY_SLEW_ff)

spares-arc-targets-bad: scripts/arc_targets.py scripts/compare_liberty.py
	@mkdir -p $(SPARES_CHECKS)
	@$(ARC_TARGETS) --pending /dev/null \
		--corner SS views/pse_ss.lib views/pse_ss_1.1.lib views/pse_ss_1.1.lib $(LIBERTY_SLEW_ss) \
		> $(SPARES_CHECKS)/arc-targets-bad.txt; \
		test $$? -eq 1 || { cat $(SPARES_CHECKS)/arc-targets-bad.txt; echo "the 1.1 view met the 1.2 targets"; exit 1; }
	@grep -E '^MISS +core_clk .*max_clock_tree_path.*\(insertion\)' $(SPARES_CHECKS)/arc-targets-bad.txt | head -1
	@grep -qE '^MISS +core_clk .*max_clock_tree_path.*\(insertion\)' $(SPARES_CHECKS)/arc-targets-bad.txt \
		&& grep -qE '^MISS +cand_ready .*\(cand_ready\)' $(SPARES_CHECKS)/arc-targets-bad.txt \
		|| { echo "bad case: no insertion or cand_ready miss"; exit 1; }
	@echo "bad case: the 1.1 view missed the insertion and cand_ready targets as expected"

# the rebuilt 1.1 layout must equal release run 011's; a changed copy fails
.PHONY: eco-release-check

eco-release-check: $(ECO_FLOW)/6_2_final.odb
	cd $(ECO_FLOW) && sha256sum -c $(CURDIR)/eco/release-1.1.sha256
	@mkdir -p $(SPARES_CHECKS)/release-1.1-bad
	sed '1s/^/# changed\n/' $(ECO_FLOW)/final.def > $(SPARES_CHECKS)/release-1.1-bad/final.def
	cp $(ECO_FLOW)/final.v $(SPARES_CHECKS)/release-1.1-bad/final.v
	@cd $(SPARES_CHECKS)/release-1.1-bad && ! sha256sum --quiet -c $(CURDIR)/eco/release-1.1.sha256 > result.txt 2>&1 \
		|| { echo "bad case: the changed DEF passed"; exit 1; }
	@grep -qx 'final.def: FAILED' $(SPARES_CHECKS)/release-1.1-bad/result.txt || { echo "bad case: no 'final.def: FAILED'"; exit 1; }
	@echo "bad case: the changed DEF failed as expected"

# picture of the spare groups and the repair's cells, drawn by the GUI
# offscreen, where highlights are available
doc/img/spares.png: $(SPARES_FLOW)/6_2_final.odb flow/image_spares.tcl
	@mkdir -p doc/img $(SPARES)/logs
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(SPARES_FLOW)/final.def IMAGE=$(abspath $@) \
		taskset -c $(CPUS) $(OPENROAD) -threads $(THREADS) -gui -exit flow/image_spares.tcl > $(SPARES)/logs/image_spares.log 2>&1 \
		|| { tail $(SPARES)/logs/image_spares.log; exit 1; }

spares-image: doc/img/spares.png

.PHONY: spares-image

# DRC windows that none of the 1.2 runs read, and what lies in each. A DEF
# whose COMPONENTS section stops after 1000 cells must fail. Neither target
# names the DEF as a prerequisite, so that neither can start the layout.
DRC_SPARES_RUNS ?= build/signoff/pse-spares $(foreach seed,5 6 7 8 9 10 11 12 13 14 15,build/signoff/drc12-seed$(seed))
DRC_SPARES_LAYOUT = --lef $(CELL_LEFS) $(MACRO_LEFS)
DRC_SPARES_BAD = $(SPARES_CHECKS)/drc-windows-bad

.PHONY: spares-drc-windows spares-drc-windows-bad

spares-drc-windows:
	$(DRC_WINDOWS) $(addsuffix /drc,$(DRC_SPARES_RUNS)) --def $(SPARES_FLOW)/final.def $(DRC_SPARES_LAYOUT)

spares-drc-windows-bad:
	@mkdir -p $(DRC_SPARES_BAD)
	@test -f $(SPARES_FLOW)/final.def || { echo "$(SPARES_FLOW)/final.def is missing"; exit 1; }
	@awk '/^COMPONENTS /{start = NR} /^END COMPONENTS/{start = 0} start && NR > start + 1000 {next} 1' \
		$(SPARES_FLOW)/final.def > $(DRC_SPARES_BAD)/final.def
	@! $(DRC_WINDOWS) $(firstword $(DRC_SPARES_RUNS))/drc --def $(DRC_SPARES_BAD)/final.def $(DRC_SPARES_LAYOUT) \
		> $(DRC_SPARES_BAD)/result.txt 2>&1 || { echo "bad case: the cut DEF passed"; exit 1; }
	@grep '^FAIL .*: COMPONENTS declares [0-9]*, read 1000$$' $(DRC_SPARES_BAD)/result.txt \
		|| { cat $(DRC_SPARES_BAD)/result.txt; echo "bad case: no 'COMPONENTS declares ..., read 1000'"; exit 1; }
	@echo "bad case: the DEF with its COMPONENTS cut short failed as expected"
