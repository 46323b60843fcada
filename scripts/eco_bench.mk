# the patched bench and model, run on the patched RTL
ECO_TB_DIR ?= $(ECO)/tb
ECO_BENCH_RUN = taskset -c $(TB_CPUS) $(PYTHON) $(ECO_SRC)/tb/run_bench.py --design $(ECO_DESIGN)

.PHONY: eco-sim eco-sim-verilator eco-model-test eco-cases-check

eco-sim: BENCH_RUN = $(ECO_BENCH_RUN)
eco-sim: TB_DIR = $(ECO_TB_DIR)
eco-sim: $(ECO_SRC)/.patched
	$(bench_sim)

# as the sign-off runs it
eco-sim-verilator: $(ECO_SRC)/.patched
	$(ECO_BENCH_RUN) --out $(ECO_TB_DIR)/verilator --max-seconds $(BENCH_MAX_SECONDS) --trailer '^- ' \
		--build 'verilator --binary --timing -Wno-fatal -j $(TB_THREADS) --top-module {top} --Mdir {out}/obj -o {top} $(TB_CELL_OPTIONS) {files}' \
		--run '{out}/obj/{top} {plusargs}'

eco-model-test: $(ECO_SRC)/.patched
	$(PYTHON) $(ECO_SRC)/model/test_pse_model.py

# the patched model must still generate the released cases
eco-cases-check: $(ECO_SRC)/.patched
	rm -rf $(ECO_TB_DIR)/cases
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --out $(ECO_TB_DIR)/cases > /dev/null
	for case in $(ECO_TB_DIR)/cases/*/; do diff -r -q $(ECO_SRC)/tests/cases/$$(basename $$case) $$case || exit 1; done
