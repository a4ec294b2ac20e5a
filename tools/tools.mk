# Tool commands of the flow. Only this folder names the tools.

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis: tools/synth.tcl takes its settings from the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# layout stages: one script a run, with its own log
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
PNR_HOOKS = $(CURDIR)/tools/hooks
