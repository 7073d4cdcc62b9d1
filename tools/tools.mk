# ----------------------------------------------------------------------------
# tools.mk   Commands of synthesis and layout
# ----------------------------------------------------------------------------
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8

# Synthesis runs gatesyn on its own script; layout runs OpenROAD scripts in
# laypnr.
SYNTHESIS    := gatesyn tools/synth.tcl
SYNTH_INPUTS := tools/synth.tcl

# The ECO's patch is synthesised alone onto the spare cells' masters.
ECO_SYNTHESIS    := gatesyn tools/eco_synth.tcl
ECO_SYNTH_INPUTS := tools/eco_synth.tcl
LAYOUT       := laypnr -threads $(THREADS) -no_splash -exit

TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version)

# laypnr's tree builder spends skew on timing unless it is bounded. Port
# registers must lie within 30 ps of the mean clock arrival.
CTS_ARGS     ?= -max_skew 30

# laypnr setting for the sessions that write the hand-off views
VIEW_HOOK    := tools/view_timing.tcl

export PLATFORM_DIR THREADS CTS_ARGS VIEW_HOOK

# Every tool that the flow and its checks call must be installed; CI stops
# here with the name of the one that is missing.
REQUIRED_TOOLS := gatesyn laypnr poppy eqcheck signoff openroad sta verilator klayout python3

.PHONY: tools_present
tools_present:
	@for tool in $(REQUIRED_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "tools_present: FAIL  $$tool is not installed"; exit 1; }; \
	done; echo "tools_present: PASS  $(REQUIRED_TOOLS)"
