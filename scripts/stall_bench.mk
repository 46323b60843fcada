# release 1.3: the patched bench and model, run on the patched RTL
STALL_TB_DIR ?= $(STALL)/tb
STALL_BENCH_RUN = taskset -c $(TB_CPUS) $(PYTHON) $(STALL_SRC)/tb/run_bench.py --design $(STALL_DESIGN)

.PHONY: stall-sim stall-sim-verilator

stall-sim: BENCH_RUN = $(STALL_BENCH_RUN)
stall-sim: TB_DIR = $(STALL_TB_DIR)
stall-sim: $(STALL_SRC)/.patched
	$(bench_sim)

# as the sign-off runs it
stall-sim-verilator: $(STALL_SRC)/.patched
	$(STALL_BENCH_RUN) --out $(STALL_TB_DIR)/verilator --max-seconds $(BENCH_MAX_SECONDS) --trailer '^- ' \
		--build 'verilator --binary --timing -Wno-fatal -j $(TB_THREADS) --top-module {top} --Mdir {out}/obj -o {top} $(TB_CELL_OPTIONS) {files}' \
		--run '{out}/obj/{top} {plusargs}'
