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

# laypnr's tree builder spends skew on timing unless it is bounded. Port
# registers must lie within 30 ps of the mean clock arrival.
CTS_ARGS     ?= -max_skew 30

export PLATFORM_DIR THREADS CTS_ARGS
