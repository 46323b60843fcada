# four-state run of one bench from X, for the reset check
# $(call four_state_run,FILE_LIST,TOP,OUT_DIR)
four_state_run = taskset -c $(CHECK_CPUS) poppy sim -f $(1) $(TB_CELL_OPTIONS) --top $(2) --seed 1 --threads 1 \
	--cache $(3)/cache > $(3)/run.log 2>&1

# four-state run of a netlist from X, cell timing left out
# $(call gate_run,FILES,TOP,OUT_DIR,LOG,PLUSARGS)
gate_run = timeout $(GATE_TIMEOUT) taskset -c $(CHECK_CPUS) poppy sim $(addprefix -v ,$(GATE_MODELS)) $(1) --top $(2) \
	-nospecify --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS) --cache $(3)/cache $(5) > $(4) 2>&1
