CPUS ?= 0-7
THREADS ?= 8
SYNTH_EFFORT ?= high
SYNTH_GOAL ?=
SYNTH_SETTINGS = effort $(SYNTH_EFFORT)$(if $(SYNTH_GOAL), goal $(SYNTH_GOAL))

# $(call synthesize,OUT_DIR,SDC,RTL_FILES)
synthesize = SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_GOAL=$(SYNTH_GOAL) \
	taskset -c $(CPUS) gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# settings that only this router reads, sourced by the stages behind the tree
export LAYOUT_HOOKS = tools/layout_hooks.tcl

# $(call layout,SCRIPT,LOG)
layout = taskset -c $(CPUS) laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null \
	|| { tail -30 $(2); exit 1; }

# $(call layout_status,SCRIPT,LOG): the tool's own exit status, for a bad
# case that must fail
layout_status = taskset -c $(CPUS) laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null

# $(call layout_check,SCRIPT,LOG): the run also fails on a constraint that
# matches nothing, or on any other object that the tool would drop or guess
layout_check = taskset -c $(CPUS) laypnr -threads $(THREADS) -no_splash -exit --no-guess \
	--run-record $(2).json -log $(2) $(1) > /dev/null \
	|| { grep -E '^(FAULT|\[ERROR)' $(2) | head -40; exit 1; }
