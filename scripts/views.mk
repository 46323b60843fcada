# the delivered constraints in a plain timing session, and the Liberty views
# against flat timing of the routed netlist, each with a bad case that must fail
VIEWS_GOAL := $(.DEFAULT_GOAL)

VIEW_CHECKS ?= $(CHECKS)/views
VIEW_MODES = func shift
VIEW_CORNERS = ss ff
VIEW_SDC_DIR = $(VIEW_CHECKS)/sdc
VIEW_SDC_BAD = $(VIEW_CHECKS)/sdc-bad
MODEL_DIR = $(VIEW_CHECKS)/model
MODEL_BAD = $(VIEW_CHECKS)/model-bad

.PHONY: views-sdc-check views-sdc-bad model-check model-check-bad

# $(call view_sdc_project,MODE,OUT) reads the project's constraints on the
# routed netlist with both corners loaded, as the flow does behind the tree
view_sdc_project = CHECK_CORNERS="slow fast" CHECK_SPEFS="$(VIEWS)/pse_ss.spef $(VIEWS)/pse_ff.spef" \
	CHECK_NETLIST=$(VIEWS)/pse.v CHECK_SDC=$$(test $(1) = func && echo $(SDC_FUNC) || echo $(SDC_SHIFT)) CHECK_PROJECT=1 \
	CHECK_RESULTS="$(2)-ss.txt $(2)-ff.txt" CHECK_WRITTEN=$(2).sdc $(call layout,scripts/view_sdc_check.tcl,$(2).log)

# $(call view_sdc_run,CORNER,SDC,OUT) reads a delivered file alone at one
# corner, in a plain session that fails on any warning and on anything that
# the tool drops
view_sdc_run = CHECK_CORNERS=$$(test $(1) = ss && echo slow || echo fast) CHECK_SPEFS=$(VIEWS)/pse_$(1).spef \
	CHECK_NETLIST=$(VIEWS)/pse.v CHECK_SDC=$(2) CHECK_PROJECT=0 CHECK_RESULTS=$(3).txt CHECK_WRITTEN=$(3).sdc \
	$(call layout_check,scripts/view_sdc_check.tcl,$(3).log) \
	&& { ! grep -E '^\[WARNING' $(3).log || { echo "$(3).log: warnings"; exit 1; }; }

upper = $(shell echo $(1) | tr a-z A-Z)
view_slack_pairs = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),--pair "$(mode) $(call upper,$(corner))" \
	$(VIEW_SDC_DIR)/project-$(mode)-$(corner).txt $(VIEW_SDC_DIR)/delivered-$(mode)-$(corner).txt))
view_sdc_pairs = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),--pair "$(mode) $(call upper,$(corner))" \
	$(VIEW_SDC_DIR)/project-$(mode).sdc $(VIEW_SDC_DIR)/delivered-$(mode)-$(corner).sdc))

VIEW_SDC_INPUTS = $(VIEWS)/pse.v $(VIEWS)/pse_ss.spef $(VIEWS)/pse_ff.spef $(VIEWS)/pse_func.sdc $(VIEWS)/pse_shift.sdc \
	$(SDC_ALL) scripts/view_sdc_check.tcl scripts/compare_views.py

# each mode with the project's constraints and, at each corner alone, with
# the delivered file. The worst slack must agree within 1 ps, and the
# constraints that the sessions hold must be the same.
views-sdc-check: $(VIEW_SDC_INPUTS)
	@rm -rf $(VIEW_SDC_DIR) && mkdir -p $(VIEW_SDC_DIR)
	@for mode in $(VIEW_MODES); do \
		echo "$$mode: project"; \
		$(call view_sdc_project,$$mode,$(VIEW_SDC_DIR)/project-$$mode) || exit 1; \
		for corner in $(VIEW_CORNERS); do \
			echo "$$mode: delivered at $$corner"; \
			$(call view_sdc_run,$$corner,$(VIEWS)/pse_$$mode.sdc,$(VIEW_SDC_DIR)/delivered-$$mode-$$corner) || exit 1; \
		done; \
	done
	@python3 scripts/compare_views.py slack --tolerance 1 --names project delivered $(view_slack_pairs)
	@python3 scripts/compare_views.py sdc $(view_sdc_pairs)

# two copies of the delivered functional file, each differing in one line,
# must fail. In one the decision port's input budget is cut from 470 to
# 440 ps, and in the other an output port is misspelt.
views-sdc-bad: $(VIEW_SDC_INPUTS)
	@rm -rf $(VIEW_SDC_BAD) && mkdir -p $(VIEW_SDC_BAD)
	sed -E '/-max .*\[get_ports \{dec_ready\}\]/s/^set_input_delay 470\.0000 /set_input_delay 440.0000 /' \
		$(VIEWS)/pse_func.sdc > $(VIEW_SDC_BAD)/budget.sdc
	sed -E '/^set_load .*\[get_ports \{cand_ready\}\]/s/\{cand_ready\}/{cand_redy}/' \
		$(VIEWS)/pse_func.sdc > $(VIEW_SDC_BAD)/name.sdc
	@for copy in budget name; do \
		test "$$(diff $(VIEWS)/pse_func.sdc $(VIEW_SDC_BAD)/$$copy.sdc | grep -c '^>')" -eq 1 \
			|| { echo "$$copy.sdc does not differ in exactly one line"; exit 1; }; \
	done
	@$(call view_sdc_project,func,$(VIEW_SDC_BAD)/project-func)
	@( $(call view_sdc_run,ss,$(VIEW_SDC_BAD)/budget.sdc,$(VIEW_SDC_BAD)/delivered-budget) \
		&& python3 scripts/compare_views.py sdc --pair "func SS" $(VIEW_SDC_BAD)/project-func.sdc \
			$(VIEW_SDC_BAD)/delivered-budget.sdc ) > $(VIEW_SDC_BAD)/budget.txt 2>&1; \
	test $$? -ne 0 || { cat $(VIEW_SDC_BAD)/budget.txt; echo "the changed budget passed the check"; exit 1; }
	@( $(call view_sdc_run,ss,$(VIEW_SDC_BAD)/name.sdc,$(VIEW_SDC_BAD)/delivered-name) ) > $(VIEW_SDC_BAD)/name.txt 2>&1; \
	test $$? -ne 0 || { cat $(VIEW_SDC_BAD)/name.txt; echo "the misspelt port passed the check"; exit 1; }
	@cat $(VIEW_SDC_BAD)/budget.txt $(VIEW_SDC_BAD)/name.txt > $(VIEW_SDC_BAD)/report.txt
	@while read -r line; do \
		grep -qE "$$line" $(VIEW_SDC_BAD)/report.txt || { echo "bad case: no '$$line'"; exit 1; }; \
	done < tests/cases/views_sdc/expected.txt
	@grep -E '^(FAIL|\[ERROR)' $(VIEW_SDC_BAD)/report.txt | cut -c1-200
	@echo "bad cases: the changed budget and the misspelt port failed as expected"

# a wrapper with one instance of the block, timed with the Liberty view and
# with the routed netlist, the block's parasitics renamed from the wrapper
# $(call model_run,VIEW,CORNER,LIBERTY,DIR)
model_run = MODEL_VIEW=$(1) MODEL_CORNER=$$(test $(2) = ss && echo slow || echo fast) MODEL_LEF=$(VIEWS)/pse.lef \
	MODEL_LIBERTY=$(3) MODEL_WRAPPER=$(4)/pse_top.v MODEL_NETLIST=$(VIEWS)/pse.v MODEL_SPEF=$(4)/pse_top_$(2).spef \
	MODEL_MEANS=$(4)/means-$(2).txt MODEL_RESULT=$(4)/$(1)-$(2).txt $(call layout,scripts/model_check.tcl,$(4)/$(1)-$(2).log)

# $(call model_wrap,CORNER,DIR)
model_wrap = python3 scripts/wrap_block.py --netlist $(VIEWS)/pse.v --module pse --top pse_top --instance u_pse \
	--out $(2)/pse_top.v --spef $(VIEWS)/pse_$(1).spef --spef-out $(2)/pse_top_$(1).spef

MODEL_INPUTS = $(VIEWS)/pse.v $(VIEWS)/pse.lef $(VIEWS)/pse_ss.lib $(VIEWS)/pse_ff.lib $(VIEWS)/pse_ss.spef \
	$(VIEWS)/pse_ff.spef scripts/model_check.tcl scripts/wrap_block.py scripts/compare_views.py

# port groups and clock insertion within 5 ps at each corner, the netlist
# first, because it gives the mean arrival that both sessions use
model-check: $(MODEL_INPUTS)
	@rm -rf $(MODEL_DIR) && mkdir -p $(MODEL_DIR)
	@for corner in $(VIEW_CORNERS); do \
		$(call model_wrap,$$corner,$(MODEL_DIR)) || exit 1; \
		$(call model_run,netlist,$$corner,,$(MODEL_DIR)) || exit 1; \
		$(call model_run,liberty,$$corner,$(VIEWS)/pse_$$corner.lib,$(MODEL_DIR)) || exit 1; \
	done
	python3 scripts/compare_views.py slack --tolerance 5 --names netlist liberty \
		$(foreach corner,$(VIEW_CORNERS),--pair $(call upper,$(corner)) \
			$(MODEL_DIR)/netlist-$(corner).txt $(MODEL_DIR)/liberty-$(corner).txt)

# the FF view timed at SS against the netlist at SS, which every port group
# must fail
model-check-bad: $(MODEL_INPUTS)
	@rm -rf $(MODEL_BAD) && mkdir -p $(MODEL_BAD)
	@$(call model_wrap,ss,$(MODEL_BAD))
	@$(call model_run,netlist,ss,,$(MODEL_BAD))
	@$(call model_run,liberty,ss,$(VIEWS)/pse_ff.lib,$(MODEL_BAD))
	@python3 scripts/compare_views.py slack --tolerance 5 --names netlist liberty \
		--pair SS $(MODEL_BAD)/netlist-ss.txt $(MODEL_BAD)/liberty-ss.txt > $(MODEL_BAD)/report.txt; \
	test $$? -eq 1 || { cat $(MODEL_BAD)/report.txt; echo "the FF view passed as SS"; exit 1; }
	@cat $(MODEL_BAD)/report.txt
	@while read -r line; do \
		grep -qE "$$line" $(MODEL_BAD)/report.txt || { echo "bad case: no '$$line'"; exit 1; }; \
	done < tests/cases/views_model/expected.txt
	@echo "bad case: the FF view timed as SS failed as expected"

.DEFAULT_GOAL := $(VIEWS_GOAL)
