# $(call prove_equivalence,FLOW_DIR,RTL_FILES)
prove_equivalence = FLOW_HOME=$(FLOW_HOME) CPUS=$(CPUS) THREADS=$(THREADS) bash tools/equivalence.sh $(1) $(2)
# $(call prove_eco_equivalence,NETLIST,RUN_DIR,STAGES,RTL_FILES)
prove_eco_equivalence = FLOW_HOME=$(FLOW_HOME) CPUS=$(CPUS) THREADS=$(THREADS) bash tools/eco_equivalence.sh $(1) $(2) $(3) $(4)
