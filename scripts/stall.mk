# release 1.3: the sticky decision-stall bit of STATUS, made in metal and
# vias alone on the 1.2 spare cells. The 1.3 patches in eco/stall/ are applied
# after the 1.1 patches to a copy of the released sources.
STALL ?= build/stall
STALL_SRC = $(STALL)/src
STALL_DESIGN = eco/stall/design.json
STALL_PATCHES = $(sort $(wildcard eco/stall/*.patch))
STALL_RTL_FILES = $(addprefix $(STALL_SRC)/,$(RTL_FILES))

.PHONY: stall-src stall-synth

# patched copy
$(STALL)/src.sum: $(RTL_FILES) $(wildcard rtl/models/*.sv tb/* model/*.py) $(shell find tests/cases -type f) $(ECO_PATCHES) $(STALL_PATCHES) FORCE
	$(stamp)

$(STALL_SRC)/.patched: $(STALL)/src.sum
	rm -rf $(STALL_SRC)
	mkdir -p $(STALL_SRC)/tests
	cp -r rtl tb model $(STALL_SRC)/
	cp -r tests/cases $(STALL_SRC)/tests/
	for patch in $(ECO_PATCHES) $(STALL_PATCHES); do patch -d $(STALL_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

stall-src: $(STALL_SRC)/.patched

# the patched RTL, synthesized as the reference of the change
$(STALL_RTL_FILES): $(STALL_SRC)/.patched ;

# the 1.0 synthesis again, writing how it built its operators; it must give
# the 1.0 netlist that the layout started from
$(STALL)/like/choices.txt: $(FLOW)/synth/pse.v tools/synth.tcl
	@mkdir -p $(STALL)/like
	SYNTH_CHOICES=$(CURDIR)/$@.part $(call synthesize,$(STALL)/like,$(SDC_FUNC),$(RTL_FILES))
	cmp $(STALL)/like/pse.v $(FLOW)/synth/pse.v || { echo "the 1.0 synthesis did not repeat"; exit 1; }
	mv $@.part $@

# the 1.3 RTL is built like the 1.0 run, so that the lanes, which the
# layout keeps from 1.0, come out as 1.0 has them and the proof against the
# layout can close
$(STALL)/synth.sum: $(STALL_RTL_FILES) $(STALL)/like/choices.txt $(SDC_ALL) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_SETTINGS))

$(STALL)/synth/pse.v: $(STALL)/synth.sum
	@mkdir -p $(STALL)/synth
	SYNTH_LIKE=$(CURDIR)/$(STALL)/like/choices.txt $(call synthesize,$(STALL)/synth,$(SDC_FUNC),$(STALL_RTL_FILES))
	@grep -E '^(cells|vt):' $(STALL)/synth/synth.log

stall-synth: $(STALL)/synth/pse.v

# the patched model on the 1.3 copy
STALL_TB_DIR ?= $(STALL)/tb

.PHONY: stall-model-test stall-cases-check

# the bad case runs the same tests on the 1.1 model, which has no stall bit
# and must fail the stall test
stall-model-test: $(STALL_SRC)/.patched $(ECO_SRC)/.patched
	$(PYTHON) $(STALL_SRC)/model/test_pse_model.py
	rm -rf $(STALL_TB_DIR)/model-bad
	mkdir -p $(STALL_TB_DIR)/model-bad
	cp $(STALL_SRC)/model/test_pse_model.py $(ECO_SRC)/model/pse_model.py $(STALL_TB_DIR)/model-bad/
	@! $(PYTHON) $(STALL_TB_DIR)/model-bad/test_pse_model.py > $(STALL_TB_DIR)/model-bad/result.txt 2>&1 \
		|| { echo "bad case: the 1.1 model passed"; exit 1; }
	@grep -q '^FAIL test_decision_stall' $(STALL_TB_DIR)/model-bad/result.txt \
		|| { echo "bad case: no 'FAIL test_decision_stall'"; exit 1; }
	@echo "bad case: the 1.1 model failed as expected"

# the patched model must still generate the released cases; the bad case
# changes one line of a generated file, which the comparison must report
stall-cases-check: $(STALL_SRC)/.patched
	rm -rf $(STALL_TB_DIR)/cases $(STALL_TB_DIR)/cases-bad
	$(PYTHON) $(STALL_SRC)/model/gen_cases.py --out $(STALL_TB_DIR)/cases > /dev/null
	for case in $(STALL_TB_DIR)/cases/*/; do diff -r -q $(STALL_SRC)/tests/cases/$$(basename $$case) $$case || exit 1; done
	cp -r $(STALL_TB_DIR)/cases/registers $(STALL_TB_DIR)/cases-bad
	sed -i '1s/^./x/' $$(find $(STALL_TB_DIR)/cases-bad -type f | sort | head -1)
	@! diff -r -q $(STALL_SRC)/tests/cases/registers $(STALL_TB_DIR)/cases-bad > /dev/null \
		|| { echo "bad case: the changed case matched"; exit 1; }
	@echo "bad case: the changed case differed as expected"
