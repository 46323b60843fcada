# Liberty views of 1.1 against those of 1.0
LIBERTY_COMPARE = python3 scripts/compare_liberty.py --cell pse --load 4 --tolerance 1 --cap-tolerance 0.1
LIBERTY_BAD = $(ECO_CHECKS)/liberty-compare-bad

# the output transition of BUFx4_ASAP7_75t_R at the first entry of its
# tables (5 ps in, 2.88 fF out), rounded, at SS and at FF
LIBERTY_SLEW_ss = 21
LIBERTY_SLEW_ff = 10

.PHONY: liberty-compare liberty-compare-bad

# the views are taken as they are, because their rules chain back through
# the layout to synthesis. Views older than the layout fail, so make
# eco-views must run first after the layout changes.
liberty_check_age = for view in $(1); do \
		test -f $$view || { echo "$$view is missing"; exit 1; }; \
		test $$view -nt $(ECO_FLOW)/6_2_final.odb || { echo "$$view is older than the layout, run make eco-views"; exit 1; }; \
	done

liberty-compare: scripts/compare_liberty.py
	@$(call liberty_check_age,$(ECO_VIEWS)/pse_ss.lib $(ECO_VIEWS)/pse_ff.lib)
	@for corner in ss ff; do \
		report=$(ECO_VIEWS)/liberty_changes_$$corner.txt; \
		slew=$$(test $$corner = ss && echo $(LIBERTY_SLEW_ss) || echo $(LIBERTY_SLEW_ff)); \
		$(LIBERTY_COMPARE) --slew $$slew views/pse_$$corner.lib $(ECO_VIEWS)/pse_$$corner.lib > $$report.part \
			|| { cat $$report.part; rm -f $$report.part; exit 1; }; \
		mv $$report.part $$report; \
		echo "$$report:" && grep -E '^(pins|pin|arcs) ' $$report; \
	done

# $(call liberty_bad_case,OLD,NEW,NAME,MESSAGE) must exit 1 with MESSAGE
liberty_bad_case = $(LIBERTY_COMPARE) --slew $(LIBERTY_SLEW_ss) $(1) $(2) > $(LIBERTY_BAD)/$(3).txt; \
	test $$? -eq 1 || { cat $(LIBERTY_BAD)/$(3).txt; echo "bad case $(3) did not fail"; exit 1; }; \
	grep -q '$(4)' $(LIBERTY_BAD)/$(3).txt || { cat $(LIBERTY_BAD)/$(3).txt; echo "bad case $(3): no '$(4)'"; exit 1; }; \
	cat $(LIBERTY_BAD)/$(3).txt

# a view against itself must show no change. Three damaged copies must
# fail: the 1.1 view cut in half, the 1.0 view with its cell renamed, and
# the 1.1 view with one row taken out of its first two-dimensional table.
liberty-compare-bad: scripts/compare_liberty.py
	@$(call liberty_check_age,$(ECO_VIEWS)/pse_ss.lib)
	@rm -rf $(LIBERTY_BAD) && mkdir -p $(LIBERTY_BAD)
	@$(LIBERTY_COMPARE) --slew $(LIBERTY_SLEW_ss) views/pse_ss.lib views/pse_ss.lib > $(LIBERTY_BAD)/same.txt \
		|| { cat $(LIBERTY_BAD)/same.txt; echo "the view against itself failed"; exit 1; }
	@test "$$(grep -cE '^(pins added|pins removed|pin changes|arcs added|arcs removed|arcs moved): 0$$' \
		$(LIBERTY_BAD)/same.txt)" -eq 6 || { cat $(LIBERTY_BAD)/same.txt; echo "the view differs from itself"; exit 1; }
	head -n $$(( $$(wc -l < $(ECO_VIEWS)/pse_ss.lib) / 2 )) $(ECO_VIEWS)/pse_ss.lib > $(LIBERTY_BAD)/truncated.lib
	sed 's/^  cell ("pse") {$$/  cell ("pse_old") {/' views/pse_ss.lib > $(LIBERTY_BAD)/renamed.lib
	sed '0,/^ "[-0-9.,]*",\\$$/{//d}' $(ECO_VIEWS)/pse_ss.lib > $(LIBERTY_BAD)/short.lib
	@! cmp -s views/pse_ss.lib $(LIBERTY_BAD)/renamed.lib || { echo "renamed.lib is unchanged"; exit 1; }
	@test $$(( $$(wc -l < $(ECO_VIEWS)/pse_ss.lib) - $$(wc -l < $(LIBERTY_BAD)/short.lib) )) -eq 1 \
		|| { echo "short.lib does not lack exactly one line"; exit 1; }
	@$(call liberty_bad_case,views/pse_ss.lib,$(LIBERTY_BAD)/truncated.lib,truncated,unexpected end of file)
	@$(call liberty_bad_case,$(LIBERTY_BAD)/renamed.lib,$(ECO_VIEWS)/pse_ss.lib,renamed,no cell pse$$)
	@$(call liberty_bad_case,views/pse_ss.lib,$(LIBERTY_BAD)/short.lib,short,rows of [0-9]* values for a [0-9]* x [0-9]* index)
	@echo "bad cases: the view matched itself and each damaged copy failed as expected"

# picture of the new cells among the released ones, drawn by the GUI
# offscreen, where highlights are available
doc/img/eco.png: $(ECO_FLOW)/6_2_final.odb flow/image_eco.tcl
	@mkdir -p doc/img $(ECO)/logs
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(ECO_FLOW)/final.def IMAGE=$(abspath $@) \
		taskset -c $(CPUS) $(OPENROAD) -threads $(THREADS) -gui -exit flow/image_eco.tcl > $(ECO)/logs/image_eco.log 2>&1 \
		|| { tail $(ECO)/logs/image_eco.log; exit 1; }

eco-image: doc/img/eco.png

.PHONY: eco-image

# different DRC windows read by sign-off runs, from their clipped window
# GDS; DRC_RUNS names the runs' output folders, and a folder without window
# files must fail
DRC_RUNS ?= build/signoff/pse-status
DRC_WINDOWS = $(PYTHON_EXE) scripts/drc_windows.py

.PHONY: drc-windows drc-windows-bad

drc-windows:
	$(DRC_WINDOWS) $(addsuffix /drc,$(DRC_RUNS))

drc-windows-bad:
	@mkdir -p $(ECO_CHECKS)/drc-windows-bad
	@! $(DRC_WINDOWS) $(ECO_CHECKS)/drc-windows-bad > $(ECO_CHECKS)/drc-windows-bad.txt 2>&1 \
		|| { echo "bad case: a folder without windows passed"; exit 1; }
	@grep -q '^FAIL .*: no window GDS' $(ECO_CHECKS)/drc-windows-bad.txt || { echo "bad case: no 'no window GDS'"; exit 1; }
	@echo "bad case: the folder without windows failed as expected"
