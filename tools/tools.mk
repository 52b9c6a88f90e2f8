# Tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr

# Synthesis by the script in this folder
SYNTH_SCRIPT := tools/synth.tcl
synth_command = $(GATESYN) $(SYNTH_SCRIPT)

# Layout steps: run a script of flow/ into its log
layout_command = $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1)

# Patch cone of a metal-only ECO, mapped onto the spare kinds; it has no clock, so it is built for area
SPARE_SYNTH_SCRIPT := tools/spare_synth.tcl
spare_synth_command = $(GATESYN) $(SPARE_SYNTH_SCRIPT)
