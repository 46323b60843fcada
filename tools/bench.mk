# the bench in the team's simulator, one four-state run per entry of design.json
bench_sim = $(BENCH_RUN) --out $(TB_DIR)/poppy --max-seconds $(BENCH_MAX_SECONDS) \
	--run 'poppy sim -f {file_list} $(TB_CELL_OPTIONS) --top {top} --threads 1 --cache {out}/cache {plusargs}'
