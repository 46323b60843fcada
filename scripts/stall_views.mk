# release 1.3: hand-off views, their checks against 1.2 and 1.0, and the
# masks that the change touches
STALL_VIEWS = $(STALL)/views
STALL_REPORTS = $(STALL)/reports
STALL_VIEW_CHECKS = $(STALL)/view-checks
STALL_VIEW_FILES = $(addprefix $(STALL_VIEWS)/,pse_ss.lib pse_ff.lib pse_ss.spef pse_ff.spef pse.lef pse.v pse.gds \
	pse_func.sdc pse_shift.sdc)
SIGNOFF_STALL_OUT ?= build/signoff/pse-stall

.PHONY: stall-views stall-lef-check stall-liberty-compare stall-arc-targets stall-arc-targets-bad \
	stall-masks stall-masks-bad stall-config-check

# views of the 1.3 layout, one corner a session. A second make that names
# this folder as VIEWS takes these rules from the Makefile instead.
ifneq ($(VIEWS),$(STALL_VIEWS))
STALL_VIEW_ENV = FLOW_DIR=$(STALL_FLOW) VIEW_DIR=$(STALL_VIEWS)
STALL_VIEW_INPUTS = $(STALL_FLOW)/6_2_final.odb flow/views.tcl flow/corners.tcl $(SDC_ALL)

$(STALL_VIEWS)/pse_ss.lib: $(STALL_VIEW_INPUTS)
	@mkdir -p $(STALL_VIEWS) $(STALL)/logs
	VIEW_CORNER=slow $(STALL_VIEW_ENV) $(call layout,flow/views.tcl,$(STALL)/logs/views_ss.log)

$(STALL_VIEWS)/pse_ff.lib: $(STALL_VIEW_INPUTS)
	@mkdir -p $(STALL_VIEWS) $(STALL)/logs
	VIEW_CORNER=fast $(STALL_VIEW_ENV) $(call layout,flow/views.tcl,$(STALL)/logs/views_ff.log)

$(STALL_VIEWS)/pse_ss.spef $(STALL_VIEWS)/pse.lef: $(STALL_VIEWS)/pse_ss.lib
$(STALL_VIEWS)/pse_ff.spef: $(STALL_VIEWS)/pse_ff.lib

$(STALL_VIEWS)/pse.v: $(STALL_FLOW)/6_2_final.odb
	@mkdir -p $(STALL_VIEWS)
	cp $(STALL_FLOW)/final.v $@

$(STALL_VIEWS)/pse.gds: $(STALL_FLOW)/final.gds
	@mkdir -p $(STALL_VIEWS)
	cp $< $@

$(STALL_VIEWS)/pse_%.sdc: $(STALL_FLOW)/6_2_final.odb $(STALL_VIEWS)/pse_ss.spef $(STALL_VIEWS)/pse_ff.spef \
		scripts/write_view_sdc.tcl flow/common.tcl flow/corners.tcl $(SDC_ALL)
	@mkdir -p $(STALL)/logs
	VIEW_MODE=$* VIEW_SOURCE=$(call mode_sdc,$*) VIEW_SDC=$@ $(STALL_VIEW_ENV) $(call layout,scripts/write_view_sdc.tcl,$(STALL)/logs/views_sdc_$*.log)
endif

stall-views: $(STALL_VIEW_FILES)

stall-lef-check: views/pse.lef $(STALL_VIEWS)/pse.lef
	cmp views/pse.lef $(STALL_VIEWS)/pse.lef
	@echo "the abstract of the 1.3 layout equals views/pse.lef"

# the 1.3 views against release 1.2's and 1.0's, at both corners. The
# views are taken as they are, so that the check cannot start the layout.
stall-liberty-compare: scripts/compare_liberty.py
	@for view in $(STALL_VIEWS)/pse_ss.lib $(STALL_VIEWS)/pse_ff.lib; do \
		test -f $$view || { echo "$$view is missing"; exit 1; }; \
		test $$view -nt $(STALL_FLOW)/6_2_final.odb || { echo "$$view is older than the layout, run make stall-views"; exit 1; }; \
	done
	@for base in 1.0 1.2; do \
		for corner in ss ff; do \
			old=views/pse_$$corner$$(test $$base = 1.0 || echo _$$base).lib; \
			report=$(STALL_VIEWS)/liberty_changes_$${corner}_$$base.txt; \
			slew=$$(test $$corner = ss && echo $(LIBERTY_SLEW_ss) || echo $(LIBERTY_SLEW_ff)); \
			$(LIBERTY_COMPARE) --slew $$slew $$old $(STALL_VIEWS)/pse_$$corner.lib > $$report.part \
				|| { cat $$report.part; rm -f $$report.part; exit 1; }; \
			mv $$report.part $$report; \
			echo "$$report:" && grep -E '^(pins|pin|arcs) ' $$report; \
		done; \
	done
	@for corner in ss ff; do \
		echo "arcs of the $$corner view that moved by more than 1 ps against 1.2:"; \
		sed -n '/^arcs moved: /,$$p' $(STALL_VIEWS)/liberty_changes_$${corner}_1.2.txt | tail -n +2; \
	done

# every table of the 1.3 views within 5 ps of 1.2's, scan_out included. A
# pin that misses must stand in signoff/pending under stall-arcs/PIN.
ARC_TOLERANCE = python3 scripts/arc_tolerance.py --tolerance 5 --key stall-arcs

stall-arc-targets: scripts/arc_tolerance.py scripts/arc_targets.py scripts/compare_liberty.py
	$(ARC_TOLERANCE) --names 1.2 1.3 --pending signoff/pending \
		--corner SS views/pse_ss_1.2.lib $(STALL_VIEWS)/pse_ss.lib $(LIBERTY_SLEW_ss) \
		--corner FF views/pse_ff_1.2.lib $(STALL_VIEWS)/pse_ff.lib $(LIBERTY_SLEW_ff)

# the 1.2 view against itself must pass, and fail once a row that nothing
# misses is listed. The 1.1 view in place of 1.3's must miss the clock
# insertion, which the 1.2 repair moved by 23 ps.
STALL_ARCS_BAD = $(STALL_VIEW_CHECKS)/arc-targets-bad

stall-arc-targets-bad: scripts/arc_tolerance.py scripts/arc_targets.py scripts/compare_liberty.py
	@mkdir -p $(STALL_ARCS_BAD)
	@$(ARC_TOLERANCE) --pending /dev/null --corner SS views/pse_ss_1.2.lib views/pse_ss_1.2.lib $(LIBERTY_SLEW_ss) \
		> $(STALL_ARCS_BAD)/same.txt || { cat $(STALL_ARCS_BAD)/same.txt; echo "the 1.2 view failed against itself"; exit 1; }
	@tail -n 1 $(STALL_ARCS_BAD)/same.txt | grep -qx 'ARC TOLERANCE PASS' \
		|| { cat $(STALL_ARCS_BAD)/same.txt; echo "the 1.2 view did not pass against itself"; exit 1; }
	@echo 'stall-arcs/cand_ready  listed with nothing missing' > $(STALL_ARCS_BAD)/pending
	@$(ARC_TOLERANCE) --pending $(STALL_ARCS_BAD)/pending \
		--corner SS views/pse_ss_1.2.lib views/pse_ss_1.2.lib $(LIBERTY_SLEW_ss) > $(STALL_ARCS_BAD)/stale.txt; \
		test $$? -eq 1 || { cat $(STALL_ARCS_BAD)/stale.txt; echo "a row that nothing misses passed"; exit 1; }
	@grep -q '^FAIL .*: stall-arcs/cand_ready is listed, but nothing of cand_ready misses$$' $(STALL_ARCS_BAD)/stale.txt \
		|| { cat $(STALL_ARCS_BAD)/stale.txt; echo "bad case: no 'is listed, but nothing of cand_ready misses'"; exit 1; }
	@$(ARC_TOLERANCE) --names 1.2 1.1 --pending /dev/null --corner SS views/pse_ss_1.2.lib views/pse_ss_1.1.lib $(LIBERTY_SLEW_ss) \
		> $(STALL_ARCS_BAD)/older.txt; \
		test $$? -eq 1 || { cat $(STALL_ARCS_BAD)/older.txt; echo "the 1.1 view kept within 5 ps of 1.2"; exit 1; }
	@grep -E '^MISS +core_clk .*max_clock_tree_path' $(STALL_ARCS_BAD)/older.txt | head -1
	@grep -qE '^MISS +core_clk .*max_clock_tree_path' $(STALL_ARCS_BAD)/older.txt \
		|| { echo "bad case: no insertion miss"; exit 1; }
	@echo "bad cases: the 1.2 view passed against itself, and the stale row and the 1.1 view failed as expected"

# GDS layers of the 1.3 layout whose shapes differ from 1.2's. Neither GDS
# is a prerequisite, so that the target cannot start a layout.
COMPARE_MASKS = taskset -c $(CPUS) $(PYTHON_EXE) scripts/compare_masks.py --threads $(THREADS) \
	--tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(TECH_LEF)

stall-masks: scripts/compare_masks.py
	@for layout in $(SPARES_FLOW) $(STALL_FLOW); do \
		test -f $$layout/final.gds || { echo "$$layout/final.gds is missing"; exit 1; }; \
		test $$layout/final.gds -nt $$layout/6_2_final.odb || { echo "$$layout/final.gds is older than its database"; exit 1; }; \
	done
	@mkdir -p $(STALL_REPORTS)
	@$(COMPARE_MASKS) $(SPARES_FLOW)/final.gds $(STALL_FLOW)/final.gds > $(STALL_REPORTS)/masks.txt.part \
		|| { cat $(STALL_REPORTS)/masks.txt.part; rm -f $(STALL_REPORTS)/masks.txt.part; exit 1; }
	@mv $(STALL_REPORTS)/masks.txt.part $(STALL_REPORTS)/masks.txt
	@sed -n '/^differing layers: /,$$p' $(STALL_REPORTS)/masks.txt

# small generated layouts: a copy must show no layer, and each change one
# layer alone; a missing file must fail
STALL_MASKS_BAD = $(STALL_VIEW_CHECKS)/masks-bad

stall-masks-bad: scripts/compare_masks.py scripts/mask_cases.py
	@rm -rf $(STALL_MASKS_BAD) && mkdir -p $(STALL_MASKS_BAD)
	@$(PYTHON_EXE) scripts/mask_cases.py $(STALL_MASKS_BAD)
	@$(COMPARE_MASKS) $(STALL_MASKS_BAD)/base.gds $(STALL_MASKS_BAD)/same.gds > $(STALL_MASKS_BAD)/same.txt \
		|| { cat $(STALL_MASKS_BAD)/same.txt; exit 1; }
	@grep -qE '^differing layers: 0 of [1-9]' $(STALL_MASKS_BAD)/same.txt \
		&& grep -qx 'metal and via layers changed: none' $(STALL_MASKS_BAD)/same.txt \
		|| { cat $(STALL_MASKS_BAD)/same.txt; echo "the copy differs from its original"; exit 1; }
	@for change in added:30/0:M3 child:21/0:V1 text:20/251:M2; do \
		name=$${change%%:*}; layer=$$(echo $$change | cut -d: -f2); mask=$${change##*:}; \
		$(COMPARE_MASKS) $(STALL_MASKS_BAD)/base.gds $(STALL_MASKS_BAD)/$$name.gds > $(STALL_MASKS_BAD)/$$name.txt \
			|| { cat $(STALL_MASKS_BAD)/$$name.txt; exit 1; }; \
		grep -q '^differing layers: 1 of' $(STALL_MASKS_BAD)/$$name.txt \
			&& grep -q "^  $$layer " $(STALL_MASKS_BAD)/$$name.txt \
			&& grep -qx "metal and via layers changed: $$mask" $(STALL_MASKS_BAD)/$$name.txt \
			|| { cat $(STALL_MASKS_BAD)/$$name.txt; echo "bad case $$name: $$layer alone is not listed"; exit 1; }; \
		grep "^  $$layer " $(STALL_MASKS_BAD)/$$name.txt; \
	done
	@! $(COMPARE_MASKS) $(STALL_MASKS_BAD)/base.gds $(STALL_MASKS_BAD)/none.gds > $(STALL_MASKS_BAD)/missing.txt \
		|| { echo "bad case: a missing file passed"; exit 1; }
	@grep -q '^FAIL .*none.gds: no such file' $(STALL_MASKS_BAD)/missing.txt || { echo "bad case: no 'no such file'"; exit 1; }
	@echo "bad cases: the copy showed no layer, each change its own layer alone, and a missing file failed"

# frozen.layers of the 1.3 configuration must be the metal and via layers
# that the mask comparison finds unchanged; a copy with M4 taken out, or put
# in where it is missing, must fail
config_layers = python3 -c 'import sys, tomllib; print(" ".join(sorted(tomllib.load(open(sys.argv[1], "rb"))["frozen"]["layers"])))' $(1)
mask_layers = sed -n 's/^metal and via layers unchanged: //p' $(1) | tr ' ' '\n' | grep -vx none | sort | tr '\n' ' ' | sed 's/ $$//'
layers_agree = test "$$($(call config_layers,$(1)))" = "$$($(call mask_layers,$(2)))"

stall-config-check: signoff/pse-stall.toml
	@test "$$($(call config_design,signoff/pse-stall.toml))" = "$(STALL_DESIGN)" \
		|| { echo "pse-stall.toml does not name $(STALL_DESIGN)"; exit 1; }
	@grep -q '^metal and via layers unchanged: ' $(STALL_REPORTS)/masks.txt \
		|| { echo "$(STALL_REPORTS)/masks.txt has no list of unchanged layers, run make stall-masks"; exit 1; }
	@$(call layers_agree,signoff/pse-stall.toml,$(STALL_REPORTS)/masks.txt) \
		|| { echo "frozen.layers: $$($(call config_layers,signoff/pse-stall.toml))"; \
			echo "unchanged in $(STALL_REPORTS)/masks.txt: $$($(call mask_layers,$(STALL_REPORTS)/masks.txt))"; exit 1; }
	@echo "frozen.layers holds the unchanged layers of $(STALL_REPORTS)/masks.txt: $$($(call config_layers,signoff/pse-stall.toml))"
	@mkdir -p $(STALL_VIEW_CHECKS)
	@sed -E '/^layers = /{s/"M4", //;t;s/\[/["M4", /}' signoff/pse-stall.toml > $(STALL_VIEW_CHECKS)/layers-bad.toml
	@! cmp -s signoff/pse-stall.toml $(STALL_VIEW_CHECKS)/layers-bad.toml || { echo "layers-bad.toml is unchanged"; exit 1; }
	@! $(call layers_agree,$(STALL_VIEW_CHECKS)/layers-bad.toml,$(STALL_REPORTS)/masks.txt) \
		|| { echo "bad case: a layer list with M4 changed matched"; exit 1; }
	@echo "bad case: the layer list with M4 changed differed as expected"

# DRC draws of the 1.3 layout over the windows whose metal or vias differ
# from 1.2. Neither GDS is a prerequisite, so that the target cannot start a
# layout.
DRC_STALL_RUNS ?= $(SIGNOFF_STALL_OUT) $(foreach seed,1 2 3 4 5 6 7,build/signoff/drc13-seed$(seed))
DRC_STALL = taskset -c $(CPUS) $(DRC_WINDOWS)
DRC_STALL_LAYOUT = --threads $(THREADS) --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	--def $(STALL_FLOW)/final.def $(DRC_SPARES_LAYOUT)
DRC_STALL_BAD = $(STALL_VIEW_CHECKS)/drc-windows-bad
DRC_STALL_BAD_RUN ?= $(firstword $(DRC_STALL_RUNS))

.PHONY: stall-drc-windows stall-drc-windows-bad

stall-drc-windows: scripts/drc_windows.py scripts/compare_masks.py
	$(DRC_STALL) $(addsuffix /drc,$(DRC_STALL_RUNS)) --changed $(SPARES_FLOW)/final.gds $(STALL_FLOW)/final.gds $(DRC_STALL_LAYOUT)

# a copy of the 1.3 GDS must differ nowhere. A draw without window GDS must
# fail, and so must a 1.3 draw given as one of the 1.2 GDS, and a draw that
# read changed windows once its report holds a judged rule, here with one
# marker over the whole die.
stall-drc-windows-bad: scripts/drc_windows.py scripts/compare_masks.py
	@test -f $(DRC_STALL_BAD_RUN)/report.json || { echo "$(DRC_STALL_BAD_RUN)/report.json is missing"; exit 1; }
	@rm -rf $(DRC_STALL_BAD) && mkdir -p $(DRC_STALL_BAD)/empty/drc $(DRC_STALL_BAD)/violation/drc
	cp $(STALL_FLOW)/final.gds $(DRC_STALL_BAD)/copy.gds
	@$(DRC_STALL) $(DRC_STALL_BAD_RUN)/drc --changed $(STALL_FLOW)/final.gds $(DRC_STALL_BAD)/copy.gds $(DRC_STALL_LAYOUT) \
		> $(DRC_STALL_BAD)/copy.txt 2>&1 || { cat $(DRC_STALL_BAD)/copy.txt; echo "the copy failed"; exit 1; }
	@grep -q '^changed windows: 0, ' $(DRC_STALL_BAD)/copy.txt && grep -qx 'CHANGED WIRING DRC PASS' $(DRC_STALL_BAD)/copy.txt \
		|| { cat $(DRC_STALL_BAD)/copy.txt; echo "bad case: the copy of the 1.3 GDS shows changed windows"; exit 1; }
	@echo "the copy of the 1.3 GDS showed no changed window"

	@cp $(DRC_STALL_BAD_RUN)/report.json $(DRC_STALL_BAD)/empty/report.json
	@! $(DRC_STALL) $(DRC_STALL_BAD)/empty/drc --changed $(SPARES_FLOW)/final.gds $(STALL_FLOW)/final.gds $(DRC_STALL_LAYOUT) \
		> $(DRC_STALL_BAD)/empty.txt 2>&1 || { cat $(DRC_STALL_BAD)/empty.txt; echo "bad case: a draw without window GDS passed"; exit 1; }
	@grep -q '^FAIL .*/empty/drc: no window GDS$$' $(DRC_STALL_BAD)/empty.txt \
		|| { cat $(DRC_STALL_BAD)/empty.txt; echo "bad case: no 'no window GDS'"; exit 1; }
	@echo "bad case: the draw without window GDS failed as expected"

	@! $(DRC_STALL) $(DRC_STALL_BAD_RUN)/drc --changed $(STALL_FLOW)/final.gds $(SPARES_FLOW)/final.gds $(DRC_STALL_LAYOUT) \
		> $(DRC_STALL_BAD)/other.txt 2>&1 || { cat $(DRC_STALL_BAD)/other.txt; echo "bad case: a draw of 1.3 passed as one of 1.2"; exit 1; }
	@grep -q '^FAIL .*: its run read no GDS with the contents of $(SPARES_FLOW)/final.gds$$' $(DRC_STALL_BAD)/other.txt \
		|| { cat $(DRC_STALL_BAD)/other.txt; echo "bad case: no 'read no GDS with the contents of'"; exit 1; }
	@echo "bad case: the 1.3 draw taken for a draw of the 1.2 GDS failed as expected"

	@ln -s $(abspath $(wildcard $(DRC_STALL_BAD_RUN)/drc/window*.gds)) $(DRC_STALL_BAD)/violation/drc/
	@$(PYTHON_EXE) -c 'import json, sys; report = json.load(open(sys.argv[1])); check = report["checks"]["drc"]; \
		check["status"] = "fail"; check["items"].append({"name": "rule/M3.S.1", "status": "fail", "text": "1 marker"}); \
		check["figures"]["drc_violations"]["value"] = 1; json.dump(report, open(sys.argv[2], "w"), indent=1)' \
		$(DRC_STALL_BAD_RUN)/report.json $(DRC_STALL_BAD)/violation/report.json
	@{ cat $(DRC_STALL_BAD_RUN)/drc/violations.txt; echo "M3.S.1 0 0 177.876 148.23"; } > $(DRC_STALL_BAD)/violation/drc/violations.txt
	@$(DRC_STALL) $(DRC_STALL_BAD)/violation/drc --changed $(SPARES_FLOW)/final.gds $(STALL_FLOW)/final.gds $(DRC_STALL_LAYOUT) \
		> $(DRC_STALL_BAD)/violation.txt 2>&1; test $$? -eq 1 \
		|| { cat $(DRC_STALL_BAD)/violation.txt; echo "bad case: a draw with a judged rule passed"; exit 1; }
	@grep '^FAIL .*/violation/drc: read the changed windows .*rule/M3.S.1' $(DRC_STALL_BAD)/violation.txt \
		&& grep -q '(drc fail, 1 judged and [0-9]* unjudged markers)' $(DRC_STALL_BAD)/violation.txt \
		|| { cat $(DRC_STALL_BAD)/violation.txt; echo "bad case: no 'FAIL ... rule/M3.S.1'"; exit 1; }
	@echo "bad case: the draw with a judged rule in changed windows failed as expected"
