# $(call prove_equivalence,FLOW_DIR,RTL_FILES)
prove_equivalence = FLOW_HOME=$(FLOW_HOME) CPUS=$(CPUS) THREADS=$(THREADS) bash tools/equivalence.sh $(1) $(2)
