# hold and setup inside the block and at its ports, timed flat in a wrapper
# whose clocks come through a core's tree, one session a point, corner and
# mode; the bad case, a far weaker tree, must fail
CORE_CLOCK ?= $(CHECKS)/core-clock
CORE_CLOCK_POINTS ?= scripts/core_clock_points.txt
CORE_CLOCK_CORNERS ?= slow fast
CORE_CLOCK_MODES ?= func shift
CORE_CLOCK_SLEW ?= 40 110
CORE_CLOCK_NETLIST = $(VIEWS)/pse.v
CORE_CLOCK_VIEWS = $(VIEWS)/pse_ss.spef $(VIEWS)/pse_ff.spef $(VIEWS)/pse_ss.lib $(VIEWS)/pse_ff.lib
BAD_CORE_CLOCK = tests/cases/core_clock

# the views are read as they stand, so a run never starts the layout; the
# checksums redo the wrapper only when they change
$(CORE_CLOCK)/views.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(CORE_CLOCK_NETLIST) $(CORE_CLOCK_VIEWS) $(SDC_ALL) > $@.new || { rm -f $@.new; echo "views missing, run make views"; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

core_clock_names = $(shell awk '!/^ *(\#|$$)/ {print $$1}' $(1))
core_clock_results = $(foreach point,$(call core_clock_names,$(2)),$(foreach corner,$(CORE_CLOCK_CORNERS),\
	$(foreach mode,$(CORE_CLOCK_MODES),$(1)/$(point)/$(corner)_$(mode).tsv)))

$(CORE_CLOCK)/%/wrapper.done: $(CORE_CLOCK)/views.sum scripts/core_clock_wrapper.py
	python3 scripts/core_clock_wrapper.py --netlist $(CORE_CLOCK_NETLIST) \
		--spef ss=$(VIEWS)/pse_ss.spef --spef ff=$(VIEWS)/pse_ff.spef \
		--lib ss=$(VIEWS)/pse_ss.lib --lib ff=$(VIEWS)/pse_ff.lib --points $(CORE_CLOCK_POINTS) --out $(@D)
	@touch $@

# a session whose parasitics leave a load unjoined, a node unknown or a net
# without parasitics fails, because its timing would be guessed
$(CORE_CLOCK)/%.tsv: scripts/core_clock.tcl
	@mkdir -p $(@D)
	CORE_CLOCK_CORNER=$(word 1,$(subst _, ,$(notdir $*))) CORE_CLOCK_MODE=$(word 2,$(subst _, ,$(notdir $*))) \
		CORE_CLOCK_SDC=$(call mode_sdc,$(word 2,$(subst _, ,$(notdir $*)))) CORE_CLOCK_POINT=$(notdir $(@D)) CORE_CLOCK_WRAPPER=$(patsubst %/,%,$(dir $(@D))) \
		CORE_CLOCK_NETLIST=$(CORE_CLOCK_NETLIST) CORE_CLOCK_REPORT=$@.new \
		$(call layout,scripts/core_clock.tcl,$(basename $@).log)
	@! grep -E 'STA-(1654|3192|3366)' $(basename $@).log || { echo "$@: parasitics incomplete"; exit 1; }
	@mv $@.new $@

CORE_CLOCK_RUN = $(CORE_CLOCK)/run
CORE_CLOCK_BAD = $(CORE_CLOCK)/bad

$(call core_clock_results,$(CORE_CLOCK_RUN),$(CORE_CLOCK_POINTS)): $(CORE_CLOCK_RUN)/wrapper.done
$(call core_clock_results,$(CORE_CLOCK_BAD),$(BAD_CORE_CLOCK)/points.txt): $(CORE_CLOCK_BAD)/wrapper.done
# the bad case keeps its own points when a layout gives CORE_CLOCK_POINTS on
# the command line
$(CORE_CLOCK_BAD)/wrapper.done: override CORE_CLOCK_POINTS = $(BAD_CORE_CLOCK)/points.txt
$(CORE_CLOCK_BAD)/wrapper.done: $(BAD_CORE_CLOCK)/points.txt
$(CORE_CLOCK_RUN)/wrapper.done: $(CORE_CLOCK_POINTS)

core-clock: $(call core_clock_results,$(CORE_CLOCK_RUN),$(CORE_CLOCK_POINTS)) scripts/core_clock_table.py
	python3 scripts/core_clock_table.py --points $(CORE_CLOCK_POINTS) --slew $(CORE_CLOCK_SLEW) \
		--corners $(CORE_CLOCK_CORNERS) --modes $(CORE_CLOCK_MODES) --results $(CORE_CLOCK_RUN) \
		> $(CORE_CLOCK_RUN)/table.txt; status=$$?; cat $(CORE_CLOCK_RUN)/table.txt; exit $$status

core-clock-bad: $(call core_clock_results,$(CORE_CLOCK_BAD),$(BAD_CORE_CLOCK)/points.txt) scripts/core_clock_table.py
	@python3 scripts/core_clock_table.py --points $(BAD_CORE_CLOCK)/points.txt --slew $(CORE_CLOCK_SLEW) \
		--corners $(CORE_CLOCK_CORNERS) --modes $(CORE_CLOCK_MODES) --results $(CORE_CLOCK_BAD) \
		> $(CORE_CLOCK_BAD)/table.txt; \
	test $$? -eq 1 || { echo "the weak tree passed the core clock check"; exit 1; }
	@while read -r line; do \
		grep -qE "$$line" $(CORE_CLOCK_BAD)/table.txt || { echo "bad case: no '$$line'"; exit 1; }; \
	done < $(BAD_CORE_CLOCK)/expected.txt
	@grep '^FAIL' $(CORE_CLOCK_BAD)/table.txt
	@echo "bad case: the weak tree failed as expected"

.PHONY: core-clock core-clock-bad
