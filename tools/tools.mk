# Tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr

# Synthesis by the script in this folder
SYNTH_SCRIPT := tools/synth.tcl
synth_command = $(GATESYN) $(SYNTH_SCRIPT)

# Layout steps: run a script of flow/ into its log
layout_command = $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1)
