# reset from X, scan shift and merge latency, each with a bad case that must fail
CHECKS_GOAL := $(.DEFAULT_GOAL)

include tools/checks.mk

CHECKS ?= build/own-checks
CHECK_CPUS ?= 11-14
CHECK_THREADS ?= 4
GATE_NETLIST ?= $(FLOW)/final.v
SCAN_NETLIST ?= $(GATE_NETLIST)
LATENCY_NETLIST ?= $(GATE_NETLIST)
LATENCY_LIMIT ?= 11

MACRO_MODELS = $(shell python3 -c 'import json, sys; print(" ".join(m["model"] for m in json.load(open(sys.argv[1]))["macros"]))' $(DESIGN))
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN))
CORE_PERIOD_NS = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN))

.PHONY: placed-netlist reset-x reset-x-bad scan-sim scan-sim-bad latency-check

# netlist of the placed design, scan chains stitched
$(CHECKS)/pse_placed.v: CPUS = $(CHECK_CPUS)
$(CHECKS)/pse_placed.v: THREADS = $(CHECK_THREADS)
$(CHECKS)/pse_placed.v: $(FLOW)/3_3_place_detail.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$(FLOW)/3_3_place_detail.odb NETLIST_OUT=$@ $(call layout,scripts/write_netlist.tcl,$(@D)/write_netlist.log)

placed-netlist: $(CHECKS)/pse_placed.v

# reset from X
RESET_X_FILES = $(RTL_FILES) $(MACRO_MODELS) tests/reset_x/pse_reset_x_tb.sv
RESET_X_BAD = $(CHECKS)/reset-x-bad
RESET_X_BAD_FILES = $(patsubst rtl/pse_dec_out.sv,$(RESET_X_BAD)/pse_dec_out.sv,$(RESET_X_FILES))

# the run passes only on exit 0 with its own PASS line, because the
# simulator can end with 0 after a failure message
define reset_x_run
@mkdir -p $(2)
@printf '%s\n' $(1) > $(2)/files.f
$(call four_state_run,$(2)/files.f,pse_reset_x_tb,$(2)); echo $$? > $(2)/status
@grep -E '^(RESET-X|note)' $(2)/run.log || tail -20 $(2)/run.log
endef

reset-x:
	$(call reset_x_run,$(RESET_X_FILES),$(CHECKS)/reset-x)
	@test "$$(cat $(CHECKS)/reset-x/status)" -eq 0 && grep -q '^RESET-X PASS' $(CHECKS)/reset-x/run.log \
		&& ! grep -q '^RESET-X FAIL' $(CHECKS)/reset-x/run.log \
		|| { echo "reset from X failed, see $(CHECKS)/reset-x/run.log"; exit 1; }

# a copy of the output unit whose valid register has lost its reset
reset-x-bad:
	@mkdir -p $(RESET_X_BAD)
	sed -e "s/out_valid <= 1'b0;/out_valid <= out_valid;/" rtl/pse_dec_out.sv > $(RESET_X_BAD)/pse_dec_out.sv
	@test "$$(diff rtl/pse_dec_out.sv $(RESET_X_BAD)/pse_dec_out.sv | grep -c '^>')" -eq 1 \
		|| { echo "the reset of out_valid was not removed in the copy"; exit 1; }
	@test "$(filter $(RESET_X_BAD)/pse_dec_out.sv,$(RESET_X_BAD_FILES))" \
		|| { echo "the copy is not in the file list"; exit 1; }
	$(call reset_x_run,$(RESET_X_BAD_FILES),$(RESET_X_BAD))
	@while read -r line; do \
		grep -qE "$$line" $(RESET_X_BAD)/run.log || { echo "bad case: no '$$line'"; exit 1; }; \
	done < tests/cases/reset_x_bad/expected.txt
	@echo "bad case: the reset from X failed as expected"

# cell models for gate-level simulation, from the kit's Liberty, with the
# clock gates and the cells without signal pins added; the Liberty functions
# are flat sums of products, so each cell's logic is folded first, which
# takes about a third off the build of the whole netlist
GATE_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
gate_lib = $(firstword $(wildcard $(GATE_LIB_DIR)/asap7sc7p5t_$(1)_$(2)_TT_nldm_*.lib*))
GATE_SEQ_LIBS = $(foreach vt,LVT SLVT RVT,$(call gate_lib,SEQ,$(vt)))
GATE_LIBS = $(GATE_SEQ_LIBS) $(foreach vt,LVT SLVT RVT,$(foreach group,INVBUF SIMPLE AO OA,$(call gate_lib,$(group),$(vt))))
GATE_CELLS = $(CHECKS)/cells/cells.v

$(GATE_CELLS): scripts/cell_models.py scripts/checks.mk
	@mkdir -p $(@D)
	@test $(words $(GATE_LIBS)) -eq 15 || { echo "found $(words $(GATE_LIBS)) of 15 cell libraries"; exit 1; }
	TMPDIR=/tmp taskset -c $(CHECK_CPUS) yosys -q -p "$(foreach lib,$(GATE_LIBS),read_liberty -ignore_miss_func $(lib);) \
		proc; opt; abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX; opt_clean; \
		write_verilog -noattr $(@D)/liberty.v" > $(@D)/yosys.log 2>&1 || { tail $(@D)/yosys.log; exit 1; }
	python3 scripts/cell_models.py --liberty $(GATE_SEQ_LIBS) \
		--lef $(CELL_LEFS) --out $(@D)/added.v
	cat $(@D)/liberty.v $(@D)/added.v > $@

# $(call gate_build,OUT_DIR,TOP,FILES)
gate_build = mkdir -p $(1) && taskset -c $(CHECK_CPUS) verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	--timescale 1ns/1ps --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	--top-module $(2) --Mdir $(1)/obj -o $(2) -v $(GATE_CELLS) $(3) > $(1)/build.log 2>&1 \
	|| { tail -20 $(1)/build.log; exit 1; }
GATE_RUN = +verilator+rand+reset+2 +verilator+seed+1

# scan shift through every chain, lengths traced in the netlist
SCAN_DIR = $(CHECKS)/scan-$(notdir $(basename $(SCAN_NETLIST)))
SCAN_CUT_DIR = $(CHECKS)/scan-cut
SCAN_CUT = 7:100
SCAN_BENCH = tests/scan_sim/pse_scan_tb.sv

$(SCAN_DIR)/chains.hex: $(SCAN_NETLIST) scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --out $@ > $(@D)/chains.txt \
		|| { rm -f $@; cat $(@D)/chains.txt; exit 1; }
	@cat $(@D)/chains.txt

$(SCAN_DIR)/obj/pse_scan_tb: $(SCAN_NETLIST) $(GATE_CELLS) $(MACRO_MODELS) $(SCAN_BENCH)
	$(call gate_build,$(SCAN_DIR),pse_scan_tb,$(MACRO_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH))

scan-sim: $(SCAN_DIR)/chains.hex $(SCAN_DIR)/obj/pse_scan_tb
	$(SCAN_DIR)/obj/pse_scan_tb +chains=$(SCAN_DIR)/chains.hex $(GATE_RUN) > $(SCAN_DIR)/run.log 2>&1; \
	status=$$?; grep -E '^(chain|SCAN)' $(SCAN_DIR)/run.log || tail -20 $(SCAN_DIR)/run.log; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/run.log || { echo "scan shift failed"; exit 1; }

# a copy of the netlist in which one flop of chain 7 takes its scan input
# from the flop two places before it: the trace of the copy must fail, and
# its simulation against the intact chain lengths must fail too
scan-sim-bad: $(SCAN_DIR)/chains.hex $(GATE_CELLS) $(MACRO_MODELS) $(SCAN_BENCH)
	@mkdir -p $(SCAN_CUT_DIR)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --cut $(SCAN_CUT) --cut-out $(SCAN_CUT_DIR)/pse_cut.v | tail -1
	-python3 scripts/scan_chains.py $(SCAN_CUT_DIR)/pse_cut.v > $(SCAN_CUT_DIR)/chains.txt; echo $$? > $(SCAN_CUT_DIR)/status
	@test "$$(cat $(SCAN_CUT_DIR)/status)" -eq 1 || { echo "the trace of the cut netlist did not fail"; exit 1; }
	$(call gate_build,$(SCAN_CUT_DIR),pse_scan_tb,$(MACRO_MODELS) $(SCAN_CUT_DIR)/pse_cut.v $(SCAN_BENCH))
	-$(SCAN_CUT_DIR)/obj/pse_scan_tb +chains=$(SCAN_DIR)/chains.hex $(GATE_RUN) > $(SCAN_CUT_DIR)/run.log 2>&1
	@cat $(SCAN_CUT_DIR)/chains.txt $(SCAN_CUT_DIR)/run.log > $(SCAN_CUT_DIR)/report.txt
	@while read -r line; do \
		grep -qE "$$line" $(SCAN_CUT_DIR)/report.txt || { echo "bad case: no '$$line'"; exit 1; }; \
	done < tests/cases/scan_cut/expected.txt
	@grep -E '^(FAIL|SCAN)' $(SCAN_CUT_DIR)/report.txt
	@echo "bad case: the cut chain failed the trace and the simulation as expected"

# latency from a node's first operand read to the first read that can
# return its best cost, at the cost banks' pins, over the bench's workload
# and stall runs
LATENCY_DIR = $(CHECKS)/latency-$(notdir $(basename $(LATENCY_NETLIST)))
LATENCY_BENCH = tests/latency/pse_latency_tb.sv
LATENCY_RUNS = workload stalls

$(LATENCY_DIR)/obj/pse_latency_tb: $(LATENCY_NETLIST) $(GATE_CELLS) $(MACRO_MODELS) $(BENCH_FILES) $(LATENCY_BENCH)
	@mkdir -p $(LATENCY_DIR)
	$(call gate_build,$(LATENCY_DIR),pse_latency_tb,$(MACRO_MODELS) $(LATENCY_NETLIST) $(BENCH_FILES) $(LATENCY_BENCH))

# the bad case delays the first best-cost write (word 54 to 59 of either
# slot) after the reset, on a line without a read, by the limit itself
latency-check: $(LATENCY_DIR)/obj/pse_latency_tb scripts/check_latency.py
	@for run in $(LATENCY_RUNS); do \
		$(LATENCY_DIR)/obj/pse_latency_tb +test=$$run +seed=1 +period_ns=$(CORE_PERIOD_NS) \
			+trace=$(LATENCY_DIR)/$$run.trace $(GATE_RUN) > $(LATENCY_DIR)/$$run.log 2>&1 \
		|| { tail $(LATENCY_DIR)/$$run.log; echo "$$run: the simulation ended with an error"; exit 1; }; \
		echo "$$run: $$(grep -cv '^bank' $(LATENCY_DIR)/$$run.trace) trace lines"; \
	done
	python3 scripts/check_latency.py --limit $(LATENCY_LIMIT) \
		$(foreach run,$(LATENCY_RUNS),--trace $(LATENCY_DIR)/$(run).trace --case tests/cases/$(run) --log $(LATENCY_DIR)/$(run).log)
	@awk -v delay=$(LATENCY_LIMIT) '$$1 == "reset" { left = $$3 == "1" ? $$2 + 6 : 0 } \
		!moved && left && $$1 > left && $$3 == "0" && $$5 == "1" && $$6 ~ /^[37][6-9ab]$$/ { $$1 += delay; moved = 1 } \
		{ print }' $(LATENCY_DIR)/workload.trace > $(LATENCY_DIR)/delayed.trace
	@test "$$(diff $(LATENCY_DIR)/workload.trace $(LATENCY_DIR)/delayed.trace | grep -c '^>')" -eq 1 \
		|| { echo "no best-cost write was delayed"; exit 1; }
	@python3 scripts/check_latency.py --limit $(LATENCY_LIMIT) --trace $(LATENCY_DIR)/delayed.trace \
		--case tests/cases/workload --log $(LATENCY_DIR)/workload.log > $(LATENCY_DIR)/delayed.txt; \
	test $$? -eq 1 || { echo "the trace with a delayed write did not fail"; exit 1; }
	@while read -r line; do \
		grep -qE "$$line" $(LATENCY_DIR)/delayed.txt || { echo "bad case: no '$$line'"; exit 1; }; \
	done < tests/cases/latency_delay/expected.txt
	@grep '^FAIL' $(LATENCY_DIR)/delayed.txt
	@echo "bad case: the delayed write failed as expected"

.DEFAULT_GOAL := $(CHECKS_GOAL)
