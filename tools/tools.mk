# Tool commands. Every file outside this folder speaks of synthesis, the router and the simulator.
#
# synthesis                           gatesyn  0.19.0
# floorplan, placement, abstracts     laypnr   0.25.0
# simulation                          poppy    2026-12-14
# equivalence                         eqcheck  0.14.0

THREADS ?= 4

# $(call run_synth,TOP,OUT,FILES,SDC,CELL_LIBS,MACRO_LIBS)
run_synth = SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_CELL_LIBS='$(5)' SYNTH_MACRO_LIBS='$(6)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(THREADS) \
	gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; false; }

# $(call run_pnr,SCRIPT,LOG,SETTINGS), the stage's settings going into the environment
run_pnr = env $(3) laypnr -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null 2>&1 \
	|| { grep -E '^\[?(ERROR|Error)' $(2) | tail -5; tail -20 $(2); false; }

# $(call run_lint,TOP,MODELS,FILES)
run_lint = gatesyn lint --top $(1) --ours $(2) --empty-blackboxes $(3)

# $(call run_counts,TOP,NETLIST,CELL_LIBS,MACRO_LIBS,OUT)
run_counts = gatesyn counts $(foreach lib,$(3) $(4),--lib $(lib)) --top $(1) -o $(5) $(2) > /dev/null
