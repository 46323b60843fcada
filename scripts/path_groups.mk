# worst setup path groups of a routed layout at SS, and the worst path of
# each crossing between units
PATH_GROUPS_DB ?= $(FLOW)/6_2_final.odb
PATH_GROUPS_SPEF ?= $(VIEWS)/pse_ss.spef
PATH_GROUPS_SDC ?= $(SDC_FUNC)
PATH_GROUPS_REPORT ?= $(FLOW)/reports/path_groups.tsv
PATH_GROUPS_COUNT ?= 30
PATH_GROUPS_CROSSINGS ?= scripts/path_crossings.txt
# core_clk period in ps at which the groups are judged, if not their own
PATH_GROUPS_TARGET ?=

PATH_GROUPS_TABLES = $(basename $(PATH_GROUPS_REPORT)).txt

# a session whose parasitics leave a load unjoined, a node unknown or a net
# without parasitics fails, because its timing would be guessed
$(PATH_GROUPS_REPORT): $(PATH_GROUPS_DB) $(PATH_GROUPS_SPEF) $(PATH_GROUPS_SDC) constraints/pse_func.sdc constraints/pse_common.sdc \
		$(PATH_GROUPS_CROSSINGS) scripts/path_groups.tcl flow/common.tcl flow/corners.tcl flow/report.tcl flow/settings.tcl
	@mkdir -p $(@D)
	PATH_GROUPS_DB=$(PATH_GROUPS_DB) PATH_GROUPS_SPEF=$(PATH_GROUPS_SPEF) PATH_GROUPS_SDC=$(PATH_GROUPS_SDC) \
		PATH_GROUPS_COUNT=$(PATH_GROUPS_COUNT) PATH_GROUPS_CROSSINGS=$(PATH_GROUPS_CROSSINGS) PATH_GROUPS_REPORT=$@.new \
		$(call layout,scripts/path_groups.tcl,$(basename $@).log)
	@! grep -E 'STA-(1654|3192|3366)' $(basename $@).log || { echo "$@: parasitics incomplete"; exit 1; }
	@mv $@.new $@

path-groups: $(PATH_GROUPS_REPORT) scripts/path_groups.py
	python3 scripts/path_groups.py $(PATH_GROUPS_REPORT) --groups $(PATH_GROUPS_COUNT) \
		$(if $(PATH_GROUPS_TARGET),--target $(PATH_GROUPS_TARGET)) > $(PATH_GROUPS_TABLES); \
		status=$$?; cat $(PATH_GROUPS_TABLES); exit $$status

# the tables must refuse a report with a line cut short and one without
# its crossings
PATH_GROUPS_BAD = $(dir $(PATH_GROUPS_REPORT))path_groups_bad

path-groups-bad: $(PATH_GROUPS_REPORT) scripts/path_groups.py
	@mkdir -p $(PATH_GROUPS_BAD)
	awk -F'\t' 'NR == 40 { NF = 5 } 1' OFS='\t' $(PATH_GROUPS_REPORT) > $(PATH_GROUPS_BAD)/cut.tsv
	grep -v '^crossing' $(PATH_GROUPS_REPORT) > $(PATH_GROUPS_BAD)/no_crossings.tsv
	@for case in cut no_crossings; do \
		python3 scripts/path_groups.py $(PATH_GROUPS_BAD)/$$case.tsv > $(PATH_GROUPS_BAD)/$$case.txt; \
		test $$? -eq 1 || { echo "bad case $$case: the tables were written"; exit 1; }; \
	done
	@grep -q ':40: line not understood' $(PATH_GROUPS_BAD)/cut.txt || { echo "bad case cut: no 'line not understood'"; exit 1; }
	@grep -q 'no crossing lines' $(PATH_GROUPS_BAD)/no_crossings.txt || { echo "bad case no_crossings: no 'no crossing lines'"; exit 1; }
	@echo "bad cases: both reports were refused as expected"

.PHONY: path-groups path-groups-bad
