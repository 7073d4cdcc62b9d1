# ----------------------------------------------------------------------------
# tools.mk   Commands of synthesis and layout
# ----------------------------------------------------------------------------
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8

# Synthesis runs gatesyn on its own script; layout runs OpenROAD scripts in
# laypnr.
SYNTHESIS    := gatesyn tools/synth.tcl
SYNTH_INPUTS := tools/synth.tcl
LAYOUT       := laypnr -threads $(THREADS) -no_splash -exit

TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version)

export PLATFORM_DIR THREADS
