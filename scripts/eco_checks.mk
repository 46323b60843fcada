ECO_FLOW = $(ECO)/flow
ECO_VIEWS = $(ECO)/views
ECO_CHECKS = $(ECO)/own-checks
ECO_VIEW_FILES = $(addprefix $(ECO_VIEWS)/,pse_ss.lib pse_ff.lib pse_ss.spef pse_ff.spef pse.lef pse.v pse.gds \
	pse_func.sdc pse_shift.sdc)
SIGNOFF_STATUS_OUT ?= build/signoff/pse-status

.PHONY: eco-views eco-lef-check eco-cells eco-cells-bad spares-cells eco-own-checks

# hand-off views of the ECO layout, written by the scripts of make views.
# The second make of eco-own-checks names the ECO's views folder as VIEWS, so
# it takes these rules from the Makefile instead.
ifneq ($(VIEWS),$(ECO_VIEWS))
ECO_VIEW_ENV = FLOW_DIR=$(ECO_FLOW) VIEW_DIR=$(ECO_VIEWS)
ECO_VIEW_INPUTS = $(ECO_FLOW)/6_2_final.odb flow/views.tcl flow/corners.tcl $(SDC_ALL)

$(ECO_VIEWS)/pse_ss.lib: $(ECO_VIEW_INPUTS)
	@mkdir -p $(ECO_VIEWS) $(ECO)/logs
	VIEW_CORNER=slow $(ECO_VIEW_ENV) $(call layout,flow/views.tcl,$(ECO)/logs/views_ss.log)

$(ECO_VIEWS)/pse_ff.lib: $(ECO_VIEW_INPUTS)
	@mkdir -p $(ECO_VIEWS) $(ECO)/logs
	VIEW_CORNER=fast $(ECO_VIEW_ENV) $(call layout,flow/views.tcl,$(ECO)/logs/views_ff.log)

$(ECO_VIEWS)/pse_ss.spef $(ECO_VIEWS)/pse.lef: $(ECO_VIEWS)/pse_ss.lib
$(ECO_VIEWS)/pse_ff.spef: $(ECO_VIEWS)/pse_ff.lib

$(ECO_VIEWS)/pse.v: $(ECO_FLOW)/6_2_final.odb
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_FLOW)/final.v $@

$(ECO_VIEWS)/pse.gds: $(ECO_FLOW)/final.gds
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/pse_%.sdc: $(ECO_FLOW)/6_2_final.odb $(ECO_VIEWS)/pse_ss.spef $(ECO_VIEWS)/pse_ff.spef \
		scripts/write_view_sdc.tcl flow/common.tcl flow/corners.tcl $(SDC_ALL)
	@mkdir -p $(ECO)/logs
	VIEW_MODE=$* VIEW_SOURCE=$(call mode_sdc,$*) VIEW_SDC=$@ $(ECO_VIEW_ENV) $(call layout,scripts/write_view_sdc.tcl,$(ECO)/logs/views_sdc_$*.log)
endif

eco-views: $(ECO_VIEW_FILES)

# pins and outline are frozen, so the abstract must equal the released one
# byte for byte. The writer's own first line is replaced by the project's, as
# in make views, so no header line differs.
eco-lef-check: views/pse.lef $(ECO_VIEWS)/pse.lef
	cmp views/pse.lef $(ECO_VIEWS)/pse.lef
	@echo "the abstract of the ECO layout equals views/pse.lef"

# cells added, removed and moved against the start. The limit is 1% of the
# 44,252 cells that synthesis gave the base, and filler is left out because
# it is placed again after the ECO. Removed cells must match [frozen] except.
ECO_CELLS = python3 scripts/eco_cells.py
ECO_MAX_ADDED = 440
ECO_REMOVED = $(shell python3 -c 'import shlex, sys, tomllib; \
	frozen = tomllib.load(open(sys.argv[1], "rb")).get("frozen", {}); \
	print(" ".join(shlex.quote(name) for name in frozen.get("except", [])))' signoff/pse-status.toml)

eco-cells: $(ECO)/start.def $(ECO_FLOW)/6_2_final.odb scripts/eco_cells.py signoff/pse-status.toml
	$(ECO_CELLS) $(ECO)/start.def $(ECO_FLOW)/final.def --max-added $(ECO_MAX_ADDED) --removed $(ECO_REMOVED)

# tiny layouts against one start, with a limit of 2 and u_spare on the list:
# good.def adds filler, resizes a cell and removes u_spare, and must pass, and
# each bad case must fail with the lines of its .expected file. missing.def
# is absent on purpose.
ECO_CELLS_CASES = tests/cases/eco_cells
ECO_CELLS_BAD = added moved removed kept truncated missing
ECO_CELLS_BAD_DIR = $(ECO_CHECKS)/eco-cells-bad
eco_cells_case = $(ECO_CELLS) $(ECO_CELLS_CASES)/start.def $(ECO_CELLS_CASES)/$(1).def --max-added 2 --removed u_spare

# the same against an earlier release. base_start.def is base.def with four
# cells of a later release, and both lists hold two patterns that, like a
# careless except list, each cover a base cell as well as a later one.
# base_good.def moves eco_clkbuf_0, removes eco_tie_0 and adds two cells and
# filler, and must pass. The bad cases move, resize or remove a base cell
# (the move and the removal under the lists), move a cell off the lists, or
# leave a listed cell as it was.
ECO_CELLS_BASE_BAD = base_moved base_resized base_removed base_unlisted base_stale
ECO_CELLS_BASE_LIST = '*clkbuf_*' '*tie_*'
eco_cells_base_case = $(ECO_CELLS) $(ECO_CELLS_CASES)/base_start.def $(ECO_CELLS_CASES)/$(1).def \
	--base $(ECO_CELLS_CASES)/base.def --max-added 2 --removed $(ECO_CELLS_BASE_LIST) --moved $(ECO_CELLS_BASE_LIST)

eco-cells-bad: scripts/eco_cells.py
	@mkdir -p $(ECO_CELLS_BAD_DIR)
	@$(call eco_cells_case,good) > $(ECO_CELLS_BAD_DIR)/good.txt \
		|| { cat $(ECO_CELLS_BAD_DIR)/good.txt; echo "the good case failed"; exit 1; }
	@for case in $(ECO_CELLS_BAD); do \
		report=$(ECO_CELLS_BAD_DIR)/$$case.txt; \
		$(call eco_cells_case,$$case) > $$report; \
		test $$? -eq 1 || { cat $$report; echo "$$case.def did not fail"; exit 1; }; \
		while read -r line; do \
			grep -qxF "$$line" $$report || { echo "$$case.def: no '$$line'"; exit 1; }; \
		done < $(ECO_CELLS_CASES)/$$case.expected; \
	done
	@$(call eco_cells_base_case,base_good) > $(ECO_CELLS_BAD_DIR)/base_good.txt \
		|| { cat $(ECO_CELLS_BAD_DIR)/base_good.txt; echo "the good case against the base failed"; exit 1; }
	@for case in $(ECO_CELLS_BASE_BAD); do \
		report=$(ECO_CELLS_BAD_DIR)/$$case.txt; \
		$(call eco_cells_base_case,$$case) > $$report; \
		test $$? -eq 1 || { cat $$report; echo "$$case.def did not fail"; exit 1; }; \
	done
	@for case in base_good $(ECO_CELLS_BASE_BAD); do \
		while read -r line; do \
			grep -qxF "$$line" $(ECO_CELLS_BAD_DIR)/$$case.txt || { echo "$$case.def: no '$$line'"; exit 1; }; \
		done < $(ECO_CELLS_CASES)/$$case.expected; \
	done
	@echo "bad cases: the good cases passed and each bad case failed as expected"

# cells of release 1.2 against its start, and every 1.0 cell against the 1.0
# start. Cells named under [frozen] except of the 1.2 configuration may be
# moved or removed; its patterns name added spare flops for the logic key
# and are left out here. The 1.0 start is taken as it is, because it is
# frozen and its rule would chain back to synthesis.
SPARES ?= build/spares
SPARES_STATUS = signoff/pse-spares.toml
SPARES_MAX_ADDED = 900
SPARES_EXCEPT = python3 -c 'import shlex, sys, tomllib; \
	frozen = tomllib.load(open(sys.argv[1], "rb")).get("frozen", {}); \
	print(" ".join(shlex.quote(name) for name in frozen.get("except", []) if not set("*?[") & set(name)))' \
	$(SPARES_STATUS)

spares-cells: $(SPARES)/start.def $(SPARES)/flow/final.def scripts/eco_cells.py
	@test -f $(SPARES_STATUS) || { echo "$(SPARES_STATUS) is missing, so the cells that 1.2 may move or remove are unknown"; exit 1; }
	@names=$$($(SPARES_EXCEPT)) || { echo "cannot read [frozen] except of $(SPARES_STATUS)"; exit 1; }; \
	eval "set -- $$names"; \
	echo "$(ECO_CELLS) $(SPARES)/start.def $(SPARES)/flow/final.def --base $(ECO)/start.def" \
		"--max-added $(SPARES_MAX_ADDED) --removed $$names --moved $$names"; \
	$(ECO_CELLS) $(SPARES)/start.def $(SPARES)/flow/final.def --base $(ECO)/start.def \
		--max-added $(SPARES_MAX_ADDED) --removed "$$@" --moved "$$@"

# the project's own checks on the ECO layout, in a second make that names the
# ECO's folders. The Makefile's stage rules then point into the ECO folder,
# where make warns that the ECO layout's rules override them, and chain back
# to synthesis. The ECO's databases are therefore taken as they are (-o), and
# a dry run must show that nothing outside the check folder would be remade
# before the checks run. Checks that read placed databases or the 1.0 sources
# stay with 1.0.
ECO_OWN_CHECKS = reset-x scan-sim scan-sim-bad latency-check clock-skew vt-mix-final \
	views-sdc-check views-sdc-bad model-check model-check-bad
ECO_MAKE_FLAGS = --no-print-directory -o $(ECO_FLOW)/6_2_final.odb -o $(ECO_FLOW)/final.gds ECO_BASE=$(ECO_BASE) \
	FLOW=$(ECO_FLOW) VIEWS=$(ECO_VIEWS) DESIGN=$(ECO_DESIGN) CHECKS=$(ECO_CHECKS) \
	VIEW_LOGS=$(ECO)/logs CLOCK_REPORTS=$(ECO_CHECKS)/clock_skew

eco-own-checks: eco-src eco-views eco-lef-check eco-cells eco-cells-bad
	@mkdir -p $(ECO_CHECKS) && $(MAKE) $(ECO_MAKE_FLAGS) -n --debug=b $(ECO_OWN_CHECKS) > $(ECO_CHECKS)/plan.txt 2>&1 \
		|| { tail -20 $(ECO_CHECKS)/plan.txt; echo "the dry run of the ECO checks failed"; exit 1; }
	@! grep -E "Must remake target '[^']*/" $(ECO_CHECKS)/plan.txt | grep -vF "'$(ECO_CHECKS)/" \
		|| { echo "the ECO checks would remake the files above, see $(ECO_CHECKS)/plan.txt"; exit 1; }
	$(MAKE) $(ECO_MAKE_FLAGS) $(ECO_OWN_CHECKS)
