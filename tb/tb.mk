# keep the including makefile's default goal
TB_GOAL := $(.DEFAULT_GOAL)

TB_DIR ?= build/tb
TB_CPUS ?= 11-14
TB_THREADS ?= 4
PYTHON ?= python3
TB_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TB_CELLS ?= $(addprefix $(TB_CELL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v)
TB_CELL_OPTIONS = $(addprefix -v ,$(TB_CELLS))
BENCH_RUN = taskset -c $(TB_CPUS) $(PYTHON) tb/run_bench.py --design design.json
BENCH_MAX_SECONDS = 40

include tools/bench.mk

.PHONY: cases cases-check model-test sim sim-verilator

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# the committed cases must equal a fresh generation
cases-check:
	rm -rf $(TB_DIR)/cases
	$(PYTHON) model/gen_cases.py --out $(TB_DIR)/cases > /dev/null
	for case in $(TB_DIR)/cases/*/; do diff -r -q tests/cases/$$(basename $$case) $$case || exit 1; done

model-test:
	$(PYTHON) model/test_pse_model.py

sim:
	$(bench_sim)

# the bench in Verilator, as the sign-off runs it
sim-verilator:
	$(BENCH_RUN) --out $(TB_DIR)/verilator --max-seconds $(BENCH_MAX_SECONDS) --trailer '^- ' \
		--build 'verilator --binary --timing -Wno-fatal -j $(TB_THREADS) --top-module {top} --Mdir {out}/obj -o {top} $(TB_CELL_OPTIONS) {files}' \
		--run '{out}/obj/{top} {plusargs}'

.DEFAULT_GOAL := $(TB_GOAL)
