# release 1.4: each macro clock pin clocked only in the cycles that enable
# it, counted at the macros' own pins by a monitor bound to the macro models
GATING ?= build/gating
GATING_BENCH = tests/gating/pse_gating_tb.sv
GATING_SCRIPT = scripts/check_gating.py
GATING_NETLIST ?= $(POWER_FLOW)/final.v
GATING_EXPECTED = tests/gating/bad_expected.txt

gating_design_files = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	print(" ".join(design["files"] + [macro["model"] for macro in design["macros"]] + design["bench"]["files"]))' $(1))
gating_bench_files = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	print(" ".join([macro["model"] for macro in design["macros"]] + design["bench"]["files"]))' $(1))

GATING_STALL_FILES = $(call gating_design_files,$(STALL_DESIGN)) $(GATING_BENCH)
GATING_POWER_FILES = $(call gating_design_files,$(POWER_DESIGN)) $(GATING_BENCH)
GATING_NETLIST_FILES = $(call gating_bench_files,$(POWER_DESIGN)) $(GATING_NETLIST) $(GATING_BENCH)

# the LVT and SLVT copies of the kit's cell models, as the netlist checks
# make them, kept in this build folder
GATING_VT_MODELS = $(foreach vt,L SL,$(addprefix $(GATING)/cells/$(vt)/,$(notdir $(GATE_RVT_MODELS))))
gating-duty gating-check gating-check-rtl gating-check-bad: GATE_MODELS = $(GATE_RVT_MODELS) $(GATING_VT_MODELS)

$(GATING_VT_MODELS): $(GATE_RVT_MODELS)
	@test $(words $(GATE_RVT_MODELS)) -eq 5 || { echo "found $(words $(GATE_RVT_MODELS)) of 5 cell model files"; exit 1; }
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$(notdir $(@D))/g' $(GATE_MODEL_DIR)/$(@F) > $@

GATING_INPUTS = $(GATING_BENCH) $(GATING_SCRIPT) $(GATING_VT_MODELS)

.PHONY: gating-duty gating-check gating-check-rtl gating-check-bad

# the other builds' files are read, never made from here
# $(call gating_present,FILES)
define gating_present
@for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done
endef

# one run of the monitor for each line of OUT_DIR/runs.txt (name and plusargs)
# $(call gating_sim,FILES,OUT_DIR)
define gating_sim
$(call gating_present,$(1))
@rm -f $(2)/*.counts $(2)/*.log
@while read -r name plusargs; do \
	start=$$(date +%s%N); \
	$(call gate_run,$(1),pse_gating_tb,$(2),$(2)/$$name.log,$$plusargs +gating=$(2)/$$name.counts); status=$$?; \
	echo "$$name: exit $$status after $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	test $$status -eq 0 || { tail -5 $(2)/$$name.log; echo "$$name: the simulation ended with an error or timed out"; exit 1; }; \
done < $(2)/runs.txt
endef

# $(call gating_workload,FILES,OUT_DIR,DESIGN)
define gating_workload
@mkdir -p $(2)
python3 $(GATING_SCRIPT) --list-runs --workload --design $(3) > $(2)/runs.txt
$(call gating_sim,$(1),$(2))
endef

# duty of each pin on the ungated 1.3 RTL, over the workload run of the
# power analysis and the other bench runs
GATING_DUTY = $(GATING)/duty

gating-duty: $(GATING_INPUTS)
	@mkdir -p $(GATING_DUTY)
	python3 $(GATING_SCRIPT) --list-runs --design $(STALL_DESIGN) > $(GATING_DUTY)/runs.txt
	$(call gating_sim,$(GATING_STALL_FILES),$(GATING_DUTY))
	@python3 $(GATING_SCRIPT) --duty --design $(STALL_DESIGN) --folder $(GATING_DUTY) > $(GATING_DUTY)/duty.txt; \
		status=$$?; cat $(GATING_DUTY)/duty.txt; test $$status -eq 0

# every pin gated by its own enable, on the 1.4 netlist or RTL
GATING_CHECK = $(GATING)/check-$(notdir $(basename $(GATING_NETLIST)))

gating-check: $(GATING_INPUTS)
	$(call gating_workload,$(GATING_NETLIST_FILES),$(GATING_CHECK),$(POWER_DESIGN))
	python3 $(GATING_SCRIPT) --expect gated --folder $(GATING_CHECK)

gating-check-rtl: $(GATING_INPUTS)
	$(call gating_workload,$(GATING_POWER_FILES),$(GATING)/check-rtl,$(POWER_DESIGN))
	python3 $(GATING_SCRIPT) --expect gated --folder $(GATING)/check-rtl

# a copy of the 1.4 RTL whose cost banks read with the gate always open, and
# the ungated 1.3 RTL, must both fail
GATING_BAD = $(GATING)/bad
GATING_BAD_BANK = $(GATING_BAD)/rtl/pse_cost_bank.sv
GATING_BAD_FILES = $(patsubst $(POWER_SRC)/rtl/pse_cost_bank.sv,$(GATING_BAD_BANK),$(GATING_POWER_FILES))

gating-check-bad: $(GATING_INPUTS) $(GATING_EXPECTED)
	$(call gating_present,$(POWER_SRC)/rtl/pse_cost_bank.sv)
	@mkdir -p $(GATING_BAD)/rtl
	sed -e "/u_read_gate/,/);/s/\.enable\( *\)(ren)/.enable\1(1'b1)/" $(POWER_SRC)/rtl/pse_cost_bank.sv > $(GATING_BAD_BANK)
	@test "$$(diff $(POWER_SRC)/rtl/pse_cost_bank.sv $(GATING_BAD_BANK) | grep -c '^>')" -eq 1 \
		|| { echo "the copy does not differ from the $(POWER_RELEASE) cost bank in exactly one line"; exit 1; }
	@test "$(filter $(GATING_BAD_BANK),$(GATING_BAD_FILES))" \
		|| { echo "the copy is not in the file list"; exit 1; }
	$(call gating_workload,$(GATING_BAD_FILES),$(GATING_BAD)/open-read,$(POWER_DESIGN))
	@python3 $(GATING_SCRIPT) --expect gated --folder $(GATING_BAD)/open-read > $(GATING_BAD)/open-read.txt; \
		test $$? -eq 1 || { cat $(GATING_BAD)/open-read.txt; echo "bad case: the open read gate passed"; exit 1; }
	@while read -r line; do \
		grep -qE "$$line" $(GATING_BAD)/open-read.txt || { echo "bad case: no '$$line'"; exit 1; }; \
	done < $(GATING_EXPECTED)
	@test "$$(grep -c '^FAIL' $(GATING_BAD)/open-read.txt)" -eq "$$(grep -c . $(GATING_EXPECTED))" \
		|| { grep '^FAIL' $(GATING_BAD)/open-read.txt; echo "bad case: other FAIL lines than expected"; exit 1; }
	@grep '^FAIL' $(GATING_BAD)/open-read.txt
	@echo "bad case: the open read gate failed as expected"
	$(call gating_workload,$(GATING_STALL_FILES),$(GATING_BAD)/ungated,$(STALL_DESIGN))
	@python3 $(GATING_SCRIPT) --expect gated --folder $(GATING_BAD)/ungated > $(GATING_BAD)/ungated.txt; \
		test $$? -eq 1 || { cat $(GATING_BAD)/ungated.txt; echo "bad case: the ungated 1.3 RTL passed"; exit 1; }
	@test "$$(grep -cE '^FAIL workload (bank [0-7] [rw]clk|buffer [01] clk): [0-9]+ cycles whose edges do not match the enable$$' \
		$(GATING_BAD)/ungated.txt)" -eq 18 || { cat $(GATING_BAD)/ungated.txt; echo "bad case: not every 1.3 pin failed"; exit 1; }
	@echo "bad case: the ungated 1.3 RTL failed on all 18 pins as expected"

# sign-off mutant 7 on a patched copy of the 1.4 RTL: bank 3's read gate
# opens in the large node read of lead 6 while its ren_in stays low, so the
# bench passes and only the gating counts can see it
GATING_MUTANT7 = $(GATING)/mutant7
GATING_MUTANT7_SRC = $(GATING_MUTANT7)/src
GATING_MUTANT7_PATCH = tests/gating/mutant7.patch
GATING_MUTANT7_EXPECTED = tests/gating/mutant7_expected.txt
GATING_MUTANT7_FILES = $(patsubst $(POWER_SRC)/%,$(GATING_MUTANT7_SRC)/%,$(GATING_POWER_FILES))
GATING_MUTANT7_RUN = $(GATING_MUTANT7)/workload

.PHONY: gating-check-mutant7
gating-check-mutant7: GATE_MODELS = $(GATE_RVT_MODELS) $(GATING_VT_MODELS)

gating-check-mutant7: $(GATING_INPUTS) $(GATING_MUTANT7_PATCH) $(GATING_MUTANT7_EXPECTED)
	$(call gating_present,$(POWER_SRC)/.patched)
	rm -rf $(GATING_MUTANT7_SRC)
	@mkdir -p $(GATING_MUTANT7)
	cp -r $(POWER_SRC) $(GATING_MUTANT7_SRC)
	rm -f $(GATING_MUTANT7_SRC)/.patched
	patch -d $(GATING_MUTANT7_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch -s < $(GATING_MUTANT7_PATCH) \
		|| { echo "$(GATING_MUTANT7_PATCH) does not apply to $(POWER_SRC)"; exit 1; }
	@test "$$(diff -rq -x .patched $(POWER_SRC) $(GATING_MUTANT7_SRC) | grep -c .)" -eq 3 \
		|| { diff -rq -x .patched $(POWER_SRC) $(GATING_MUTANT7_SRC); echo "bad case: the copy does not differ from the $(POWER_RELEASE) RTL in exactly 3 files"; exit 1; }
	$(call gating_workload,$(GATING_MUTANT7_FILES),$(GATING_MUTANT7_RUN),$(POWER_DESIGN))
	@python3 $(GATING_SCRIPT) --expect gated --folder $(GATING_MUTANT7_RUN) > $(GATING_MUTANT7_RUN).txt; \
		test $$? -eq 1 || { cat $(GATING_MUTANT7_RUN).txt; echo "bad case: mutant 7 passed"; exit 1; }
	@while read -r line; do \
		grep -qE "$$line" $(GATING_MUTANT7_RUN).txt || { echo "bad case: no '$$line'"; exit 1; }; \
	done < $(GATING_MUTANT7_EXPECTED)
	@test "$$(grep -c '^FAIL' $(GATING_MUTANT7_RUN).txt)" -eq "$$(grep -c . $(GATING_MUTANT7_EXPECTED))" \
		|| { grep '^FAIL' $(GATING_MUTANT7_RUN).txt; echo "bad case: other FAIL lines than expected"; exit 1; }
	@grep '^FAIL' $(GATING_MUTANT7_RUN).txt
	@echo "bad case: mutant 7 failed on bank 3 rclk alone as expected"
