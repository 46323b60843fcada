# four-state run of one bench from X, for the reset check
# $(call four_state_run,FILE_LIST,TOP,OUT_DIR)
four_state_run = taskset -c $(CHECK_CPUS) poppy sim -f $(1) $(TB_CELL_OPTIONS) --top $(2) --seed 1 --threads 1 \
	--cache $(3)/cache > $(3)/run.log 2>&1
