# ----------------------------------------------------------------------------
# Makefile   Build stages of wpe, wpe_g3 and wpe_w128
# ----------------------------------------------------------------------------
SHELL := /bin/bash

.DEFAULT_GOAL := all

# The block to build: wpe (two lane groups), or its derivatives wpe_g3
# (three groups) and wpe_w128 (two groups on 128-bit SRAMs)
TOP   ?= wpe
BUILD := build/$(TOP)
RTL   := $(sort $(wildcard rtl/*.v))
SDC   := constraints/wpe.sdc

# wpe is built at the tighter of its two grades (the SDC's default of
# 625 ps), each derivative at its own 680 ps. MACRO_PLAN chooses where a
# derivative's SRAMs stand (flow/floorplan.tcl): plan A for wpe_g3 (run
# record r22), plan B for wpe_w128 (r27).
SRAM_MACRO      := fakeram_256x64
SRAMS_PER_GROUP := 6
ifeq ($(TOP),wpe_g3)
export CLK_PERIOD_PS := 680
export MACRO_PLAN ?= A
else ifeq ($(TOP),wpe_w128)
export CLK_PERIOD_PS := 680
export MACRO_PLAN ?= B
SRAM_MACRO      := fakeram_256x128
SRAMS_PER_GROUP := 3
# Synthesised at 625 ps, as wpe's netlist is. At 680 ps its cells left
# 62.46% of the core, under the window of flow/floorplan.tcl.
SYNTH_PERIOD_PS := 625
else ifneq ($(TOP),wpe)
$(error TOP must be wpe, wpe_g3 or wpe_w128, not $(TOP))
endif
export SRAM_MACRO SRAMS_PER_GROUP

export DESIGN_TOP := $(TOP)
export BUILD_DIR := $(BUILD)

# Equivalence, X and scan checks of each block in a folder of its own
VERIFY := build/verify/$(TOP)

include tools/tools.mk
include tools/verify.mk

export SYNTH_DIR := $(BUILD)
export RTL_FILES := $(RTL)

.PHONY: all synth floorplan place cts route gds units check_floorplan check_route targets \
        vt_share utilisation port_skew pin_order unit_wires critical_paths feed_points north_pins \
        sram_clock port_margins power_breakdown kit_model_bench throughput ir_placements drc_windows \
        repair_buffers signoff ci clean FORCE
.DELETE_ON_ERROR:

all:       gds route units targets

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.def
place:     $(BUILD)/place.def $(BUILD)/place.png
cts:       $(BUILD)/cts.def
route:     $(BUILD)/final.def $(BUILD)/final.png
gds:       $(BUILD)/final.gds
units:     $(BUILD)/units.png

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
# Each stage reruns when the content of its inputs, its settings or the tools
# change, not their dates, so a fresh checkout over a kept build/ redoes
# nothing. A stamp is rewritten only when its sums differ.
$(BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; $(if $(STAMP_SETTINGS),echo "$(STAMP_SETTINGS)";) sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.inputs:     $(RTL) $(SDC) $(SYNTH_INPUTS) tools/tools.mk
$(BUILD)/synth.inputs:     private STAMP_SETTINGS = $(if $(SYNTH_PERIOD_PS),SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS))
$(BUILD)/floorplan.inputs: $(BUILD)/synth.v $(SDC) tools/tools.mk \
                           flow/setup.tcl flow/timing.tcl flow/floorplan.tcl flow/pdn.tcl
$(BUILD)/floorplan.inputs: private STAMP_SETTINGS = $(if $(MACRO_PLAN),MACRO_PLAN=$(MACRO_PLAN))
$(BUILD)/place.inputs:     $(BUILD)/floorplan.odb $(SDC) tools/tools.mk \
                           flow/setup.tcl flow/timing.tcl flow/place.tcl flow/scan.tcl flow/scan_stitch.tcl \
                           flow/spares.tcl
$(BUILD)/cts.inputs:       $(BUILD)/place.odb $(SDC) tools/tools.mk \
                           flow/setup.tcl flow/timing.tcl flow/cts.tcl flow/scan_reorder.tcl
$(BUILD)/route.inputs:     $(BUILD)/cts.odb $(SDC) tools/tools.mk \
                           flow/setup.tcl flow/timing.tcl flow/route.tcl
$(BUILD)/gds.inputs:       $(BUILD)/final.def flow/stream_gds.py
$(BUILD)/picture.inputs:   $(BUILD)/place.def scripts/draw_layout.tcl scripts/views.tcl
$(BUILD)/final_picture.inputs: $(BUILD)/final.def scripts/draw_layout.tcl scripts/views.tcl
$(BUILD)/units.inputs:     $(BUILD)/final.def scripts/draw_units.py scripts/units.py

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
define run
	@echo "$(1): $(2)"
	@start=$$(date +%s); $(2) > $(BUILD)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$(1).log
endef

# The same for a stage whose log goes to folder $(1)
define run_in
	@echo "$(2): $(3)"
	@start=$$(date +%s); $(3) > $(1)/$(2).log 2>&1 || { tail -20 $(1)/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(1)/$(2).log
endef

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(call run,synth,$(if $(SYNTH_PERIOD_PS),CLK_PERIOD_PS=$(SYNTH_PERIOD_PS)) $(SYNTHESIS))

$(BUILD)/floorplan.odb $(BUILD)/floorplan.def &: $(BUILD)/floorplan.inputs
	$(call run,floorplan,$(LAYOUT) flow/floorplan.tcl)

$(BUILD)/place.odb $(BUILD)/place.def &: $(BUILD)/place.inputs
	$(call run,place,$(LAYOUT) flow/place.tcl)

$(BUILD)/cts.odb $(BUILD)/cts.def &: $(BUILD)/cts.inputs
	$(call run,cts,$(LAYOUT) flow/cts.tcl)

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/route.inputs
	$(call run,route,$(LAYOUT) flow/route.tcl)

$(BUILD)/final.gds: $(BUILD)/gds.inputs
	$(call run,gds,klayout -b -r flow/stream_gds.py \
	    -rd def=$(BUILD)/final.def -rd gds=$@ -rd platform=$(PLATFORM_DIR) -rd top=$(TOP))

$(BUILD)/place.png: $(BUILD)/picture.inputs
	$(call run,picture,QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/place.def LAYOUT_IMAGE=$@ \
	    openroad -no_splash -exit scripts/draw_layout.tcl)

# A small picture of the routed block for the README
$(BUILD)/final.png: $(BUILD)/final_picture.inputs
	$(call run,final_picture,QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/final.def LAYOUT_IMAGE=$@ \
	    LAYOUT_WIDTH=600 openroad -no_splash -exit scripts/draw_layout.tcl)

# The routed block with its cells coloured by unit, for the README, and the
# table of where each unit was placed
$(BUILD)/units.png $(BUILD)/units.rpt &: $(BUILD)/units.inputs
	$(call run,units,klayout -b -r scripts/draw_units.py -rd def=$(BUILD)/final.def \
	    -rd platform=$(PLATFORM_DIR) -rd image=$(BUILD)/units.png -rd report=$(BUILD)/units.rpt)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_floorplan: $(BUILD)/floorplan.def $(BUILD)/place.def
	FLOORPLAN_DEF=$(BUILD)/floorplan.def PLACE_DEF=$(BUILD)/place.def \
	    openroad -no_splash -exit scripts/check_floorplan.tcl | grep -v '^\[INFO'; \
	    exit $${PIPESTATUS[0]}

check_route: $(BUILD)/final.def
	ROUTE_DEF=$(BUILD)/final.def ROUTE_SPEF=$(BUILD)/final.spef ROUTE_DRC=$(BUILD)/route_drc.rpt \
	    openroad -threads 4 -no_splash -exit scripts/check_route.tcl | grep -v '^\[INFO'; \
	    exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Targets that signoff does not measure
# ----------------------------------------------------------------------------
# Each reads the routed layout and ends on one PASS or FAIL line.
OPENROAD := openroad -threads 4 -no_splash -exit
QUIET    := grep -v '^\[INFO'

targets: vt_share utilisation port_skew pin_order critical_paths

vt_share: $(BUILD)/final.def
	LAYOUT_DEF=$< $(OPENROAD) scripts/vt_share.tcl | $(QUIET); exit $${PIPESTATUS[0]}

utilisation: $(BUILD)/floorplan.def $(BUILD)/final.def
	FLOORPLAN_DEF=$(BUILD)/floorplan.def LAYOUT_DEF=$(BUILD)/final.def \
	    $(OPENROAD) scripts/utilisation.tcl | $(QUIET); exit $${PIPESTATUS[0]}

# Extracted wires where the route stage wrote them, else estimated ones
port_skew: $(BUILD)/final.def
	LAYOUT_DEF=$< LAYOUT_SPEF=$(wildcard $(BUILD)/final.spef) \
	    $(OPENROAD) scripts/port_skew.tcl | $(QUIET); exit $${PIPESTATUS[0]}

pin_order: $(BUILD)/final.def
	python3 scripts/pin_order.py $< doc/interface.rst

# Wire of the beat bus, the histogram bins and the SRAM data by lane group,
# on the route stage's global routes and on its routed wires. A report: it
# fails only when it cannot measure.
unit_wires: $(BUILD)/final.def
	python3 scripts/unit_wires.py $< $(PLATFORM_DIR) $(BUILD)/route_global_wires.txt
	python3 scripts/unit_wires.py $< $(PLATFORM_DIR)

# Stall-enable and weight-broadcast paths at SS, with sign-off's parasitics
# where a sign-off run has left them: $(1) the layout's folder, $(2) the
# sign-off run's folder
define critical_report
	LAYOUT_DEF=$(1)/final.def LAYOUT_SPEF=$(firstword $(wildcard $(2)/parasitics/SS.spef) $(1)/final.spef) \
	    REPORT=$(1)/critical_paths.rpt $(OPENROAD) scripts/critical_paths.tcl | grep '^critical_paths'; \
	    exit $${PIPESTATUS[0]}
endef

critical_paths: $(BUILD)/final.def
	$(call critical_report,$(BUILD),build/signoff/$(TOP))

# The workload run's exact cycles per region-reference: wpe's from the
# 1.6 GHz sign-off bench, at most 192.23 for 17 channels, wpe_g3's at most
# 128, the rate of three lane groups, and wpe_w128's exactly wpe's 192
THROUGHPUT_RUN_wpe        := wpe_1g6
THROUGHPUT_RUN_wpe_g3     := wpe_g3
THROUGHPUT_RUN_wpe_w128   := wpe_w128
THROUGHPUT_LIMIT_wpe      := 192.23
THROUGHPUT_LIMIT_wpe_g3   := 128
THROUGHPUT_LIMIT_wpe_w128 := 192
THROUGHPUT_LOG   ?= build/signoff/$(THROUGHPUT_RUN_$(TOP))/bench/run.test=workload.log
THROUGHPUT_LIMIT ?= $(THROUGHPUT_LIMIT_$(TOP))
throughput:
	python3 scripts/throughput.py $(THROUGHPUT_LOG) $(THROUGHPUT_LIMIT)

# The sign-off configuration's feed points follow the routed grid. wpe_w128
# has wpe's grid, so its configuration takes wpe's file.
FEED_wpe_w128 := wpe.feed.toml
FEED          := $(or $(FEED_$(TOP)),$(TOP).feed.toml)
feed_points: $(BUILD)/final.def
	python3 scripts/feed_points.py $< $(BUILD)/feed_points.toml
	{ sed -n '1,5p' signoff/$(FEED); cat $(BUILD)/feed_points.toml; } > $(BUILD)/$(FEED)
	cmp -s $(BUILD)/$(FEED) signoff/$(FEED) \
	    || { echo "feed_points: signoff/$(FEED) differs from the routed grid: copy $(BUILD)/$(FEED)"; exit 1; }

# The north-edge pin table in doc/ follows wpe's routed layout. wpe_g3's
# pins must stand at the same distances from the west edge, in the same
# order, layer and size: its table's rows must equal those of doc/.
north_pins: $(BUILD)/final.def
	python3 scripts/north_pins.py $< $(BUILD)/north_pins.rst
ifeq ($(TOP),wpe)
	cmp -s $(BUILD)/north_pins.rst doc/north_pins.rst \
	    || { echo "north_pins: doc/north_pins.rst differs from the routed layout: copy $(BUILD)/north_pins.rst"; exit 1; }
else
	python3 scripts/same_pins.py doc/north_pins.rst $(BUILD)/north_pins.rst
endif

# A timing report on the routed layout at SS, then FF, one corner a session:
# $(1) the script, $(2) the SPEF of $$corner
define per_corner
	@for corner in SS FF; do \
	    CORNER=$$corner LAYOUT_DEF=$< LAYOUT_SPEF=$(2) $(OPENROAD) $(1) | $(QUIET); \
	    test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
endef

# Clock insertion and worst hold and setup slack at the block's SRAMs, and
# from each SRAM's clock pin into its group's read register, one
# corner a session, with the route stage's extraction, or with a sign-off
# run's per-corner extraction where SRAM_PARASITICS names its parasitics
# folder. A report: it judges nothing, and fails only when it cannot measure.
SRAM_PARASITICS ?=
sram_clock: $(BUILD)/final.def
	$(call per_corner,scripts/sram_clock.tcl,$(if $(SRAM_PARASITICS),$(SRAM_PARASITICS)/$$corner.spef,$(BUILD)/final.spef))

# The buffers that the flow inserted, by what they serve, in one table: the
# routed layout REPAIR_DEF against its synthesized netlist REPAIR_NETLIST,
# with one line a buffer in REPAIR_REPORT. A report: it fails only when a
# buffer cannot be classed or the layout cannot be read.
REPAIR_DEF     ?= $(BUILD)/final.def
REPAIR_NETLIST ?= $(dir $(REPAIR_DEF))synth.v
REPAIR_REPORT  ?= $(BUILD)/repair_buffers.rpt
repair_buffers: $(filter $(BUILD)/final.def,$(REPAIR_DEF))
	@mkdir -p $(dir $(REPAIR_REPORT))
	@LAYOUT_DEF=$(REPAIR_DEF) SYNTH_NETLIST=$(REPAIR_NETLIST) REPORT=$(REPAIR_REPORT) \
	    $(OPENROAD) scripts/repair_buffers.tcl | grep '^repair_buffers'; exit $${PIPESTATUS[0]}

# The hold buffers at the SRAM pins traced pin by pin at FF on a sign-off
# run's extraction (HOLD_PARASITICS), one line a pin in HOLD_REPORT, then
# counted by class, macro and cause against repair_buffers' own list. A
# report: it fails when the two lists differ or a pin cannot be timed.
HOLD_PARASITICS ?= build/signoff/$(TOP)/parasitics
HOLD_REPORT     ?= $(BUILD)/sram_hold.csv
.PHONY: sram_hold
sram_hold: repair_buffers
	@CORNER=FF LAYOUT_DEF=$(BUILD)/final.def LAYOUT_SPEF=$(HOLD_PARASITICS)/FF.spef PINS_REPORT=$(HOLD_REPORT) \
	    $(OPENROAD) scripts/sram_hold.tcl | grep '^sram_hold'; exit $${PIPESTATUS[0]}
	@python3 scripts/sram_hold.py $(HOLD_REPORT) $(REPAIR_REPORT)

# Worst setup and hold from the pixel and AHB inputs under the block's own
# SDC, with a sign-off run's extraction (PORT_PARASITICS), at SS and FF
PORT_PARASITICS ?= build/signoff/$(TOP)/parasitics
port_margins: $(BUILD)/final.def
	$(call per_corner,scripts/port_margins.tcl,$(PORT_PARASITICS)/$$corner.spef)

# The sign-off power run's instances by class; POWER_RUNS names its output
# folder, or two folders side by side (earlier first).
POWER_RUNS ?= build/signoff/$(TOP)
power_breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUNS)

# Sign-off power and IR drop with the top's Pad stripes moved by 5.8, 25 and
# 30.8 um within their period, each in a copy of the checkout
ir_placements: $(BUILD)/final.def $(BUILD)/final.gds
	FEED_FILE=$(FEED) bash scripts/ir_placements.sh

# Which of the die's windows the sign-off DRC draws checked. DRC_RUNS lists
# NAME=FOLDER for each draw's output folder, DRC_LAYOUT names the layout
# that they read, and DRC_NETS a file of nets whose windows are listed with
# the draws that picked them. DRC_BEFORE (NAME=CSV) names earlier draws'
# windows, as the CSV of an earlier run record, and DRC_STOPPED=1 takes the
# folders of runs stopped as their deck started.
DRC_RUNS    ?= full=build/signoff/$(TOP)
DRC_LAYOUT  ?= $(BUILD)/final.def
DRC_NETS    ?=
DRC_MACROS  ?= $(FLOW_HOME)/platforms/asap7/lef/$(SRAM_MACRO).lef
DRC_BEFORE  ?=
DRC_STOPPED ?=
drc_windows: $(DRC_LAYOUT)
	python3 scripts/drc_windows.py $(if $(DRC_NETS),--nets $(DRC_NETS)) --macros $(DRC_MACROS) \
	  $(if $(DRC_BEFORE),--before $(DRC_BEFORE)) $(if $(DRC_STOPPED),--stopped) $< $(DRC_RUNS)

# The block's bench with the kit's behavioural model of its SRAM macro, in
# a copy of the checkout (a derivative's bench is patched there)
kit_model_bench:
	TOP=$(TOP) SRAM_MACRO=$(SRAM_MACRO) BENCH_TARGET=$(BENCH_$(TOP)) bash scripts/kit_model_bench.sh

# ----------------------------------------------------------------------------
# ECO on the routed base
# ----------------------------------------------------------------------------
# For a change after release: the ECO applies the patches of eco/ to a copy
# of the sources, synthesises the patched design for the sign-off's
# equivalence check, synthesises the patch's own logic (ECO_WRAPPER) onto
# the spare masters, maps it onto spare cells of the routed base with the
# port bindings of eco/bindings.tcl and routes only the nets it changed.
# Its sign-off configuration is signoff/wpe_eco.toml, written with the
# change. The current release carries no ECO, so eco/ holds no patch.
ECO         := build/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_WRAPPER := eco/wpe_eco_patch.v

.PHONY: eco eco_sources eco_synth eco_units

eco:         $(ECO)/synth.v $(ECO)/final.def $(ECO)/final.gds $(ECO)/final.odb $(ECO)/final.v
eco_sources: $(ECO)/src.stamp
eco_synth:   $(ECO)/synth.v
eco_units:   $(ECO)/units.png

$(ECO)/src.inputs:   $(RTL) $(wildcard tb/*.sv tb/models/*.v model/*.py) design.json $(ECO_PATCHES)
$(ECO)/synth.inputs: $(ECO)/src.stamp $(SDC) $(SYNTH_INPUTS) tools/tools.mk
$(ECO)/patch.inputs: $(ECO)/src.stamp $(ECO_WRAPPER) $(ECO_SYNTH_INPUTS) $(BUILD)/final.def tools/tools.mk
$(ECO)/edit.inputs:  $(ECO)/patch.v $(BUILD)/final.odb eco/bindings.tcl scripts/eco_netlist.py \
                     flow/setup.tcl flow/eco.tcl tools/tools.mk
$(ECO)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Patched copy of the sources, and the sign-off's design file pointing at it
$(ECO)/src.stamp: $(ECO)/src.inputs
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "patch -p1 < $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sed -e 's#"rtl/#"$(ECO_SRC)/rtl/#g; s#"tb/#"$(ECO_SRC)/tb/#g; s#"tb"#"$(ECO_SRC)/tb"#g' \
	    -e 's#"model/#"$(ECO_SRC)/model/#g' $(ECO_SRC)/design.json > $(ECO)/design.json
	@touch $@

# The patched design, whole, as the sign-off's reference netlist
$(ECO)/synth.v: $(ECO)/synth.inputs
	@mkdir -p $(@D)
	$(call run_in,$(ECO),synth,RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.v)" SYNTH_DIR=$(ECO) $(SYNTHESIS))

# The patch's logic on the masters that the base's spares offer
$(ECO)/spare_masters.txt: $(BUILD)/final.def
	@mkdir -p $(@D)
	sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $< | awk '$$1 == "-" && $$2 ~ /^spare_/ { print $$3 }' | sort -u > $@
	@test -s $@ || { echo "eco: the base layout holds no spare cell"; rm -f $@; exit 1; }

$(ECO)/patch.v: $(ECO)/patch.inputs $(ECO)/spare_masters.txt
	$(call run_in,$(ECO),patch,ECO_DIR=$(ECO) SPARE_MASTERS=$(ECO)/spare_masters.txt \
	    ECO_RTL="$(ECO_WRAPPER) $$(ls $(ECO_SRC)/rtl/*.v)" $(ECO_SYNTHESIS))

# Mapping onto spares and the new connections
$(ECO)/edit.odb $(ECO)/edit.def $(ECO)/changed_nets.txt &: $(ECO)/edit.inputs
	python3 scripts/eco_netlist.py $(ECO)/patch.v $(ECO)/patch_cells.tcl
	$(call run_in,$(ECO),edit,ECO_DIR=$(ECO) ECO_BASE_ODB=$(BUILD)/final.odb $(LAYOUT) flow/eco.tcl)

# Only the changed nets are routed, with every other net held; their
# wiring is spliced into the edited layout, which must then pass the
# router's rule check and differ from the base in those nets alone.
$(ECO)/route.inputs: $(ECO)/edit.def $(ECO)/changed_nets.txt $(BUILD)/final.def $(SDC) tools/tools.mk \
                     scripts/views.tcl flow/eco_route.tcl scripts/eco_splice.py scripts/check_drc.tcl \
                     scripts/eco_compare.py
$(ECO)/final.def: $(ECO)/route.inputs
	$(call run_in,$(ECO),route,ECO_DEF=$(ECO)/edit.def ECO_NETS=$(ECO)/changed_nets.txt \
	    ECO_ROUTED=$(ECO)/scratch.def ECO_DRC=$(ECO)/route_drc.rpt $(LAYOUT) flow/eco_route.tcl)
	python3 scripts/eco_splice.py $(ECO)/edit.def $(ECO)/scratch.def $(ECO)/changed_nets.txt $(ECO)/spliced.def
	LAYOUT_DEF=$(ECO)/spliced.def DRC_REPORT=$(ECO)/check_drc.rpt \
	    $(LAYOUT) scripts/check_drc.tcl | grep '^check_drc'; exit $${PIPESTATUS[0]}
	python3 scripts/eco_compare.py $(BUILD)/final.def $(ECO)/spliced.def $(ECO)/changed_nets.txt \
	    > $(ECO)/compare.rpt; status=$$?; tail -1 $(ECO)/compare.rpt; exit $$status
	mv $(ECO)/spliced.def $@

$(ECO)/final.inputs: $(ECO)/final.def $(SDC) tools/tools.mk flow/setup.tcl flow/timing.tcl flow/eco_final.tcl
$(ECO)/final.odb $(ECO)/final.v &: $(ECO)/final.inputs
	$(call run_in,$(ECO),final,ECO_DIR=$(ECO) $(LAYOUT) flow/eco_final.tcl)

# The ECO's layout by unit, with the spares that it took, for the README
$(ECO)/units.inputs: $(ECO)/final.def scripts/draw_units.py scripts/units.py
$(ECO)/units.png $(ECO)/units.rpt &: $(ECO)/units.inputs
	$(call run_in,$(ECO),units,klayout -b -r scripts/draw_units.py -rd def=$(ECO)/final.def \
	    -rd platform=$(PLATFORM_DIR) -rd image=$(ECO)/units.png -rd report=$(ECO)/units.rpt)

$(ECO)/final.gds: $(ECO)/final.def flow/stream_gds.py
	$(call run_in,$(ECO),gds,klayout -b -r flow/stream_gds.py \
	    -rd def=$(ECO)/final.def -rd gds=$@ -rd platform=$(PLATFORM_DIR))

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
# Every block is verified by a copy of the locked bench that its design file
# names: wpe's is the locked bench as it stands, and each derivative's copy
# takes its own patch. A patch must apply exactly, so a changed context line
# stops the build.

BENCH_WPE        := build/wpe/tb

BENCH_G3         := build/wpe_g3/tb
BENCH_G3_PATCH   := tb/wpe_g3.patch

# The wide-memory derivative's patch changes only the device's module and
# the ID value.
BENCH_W128       := build/wpe_w128/tb
BENCH_W128_PATCH := tb/wpe_w128.patch

.PHONY: bench_wpe bench_g3 bench_w128
bench_wpe:  $(BENCH_WPE)/wpe_tb.sv
bench_g3:   $(BENCH_G3)/wpe_tb.sv
bench_w128: $(BENCH_W128)/wpe_tb.sv

# The patches of each copy, in the order in which they apply
$(BENCH_WPE)/wpe_tb.sv:  BENCH_PATCHES :=
$(BENCH_G3)/wpe_tb.sv:   BENCH_PATCHES := $(BENCH_G3_PATCH)
$(BENCH_W128)/wpe_tb.sv: BENCH_PATCHES := $(BENCH_W128_PATCH)
$(BENCH_G3)/wpe_tb.sv:   $(BENCH_G3_PATCH)
$(BENCH_W128)/wpe_tb.sv: $(BENCH_W128_PATCH)

$(BENCH_WPE)/wpe_tb.sv $(BENCH_G3)/wpe_tb.sv $(BENCH_W128)/wpe_tb.sv: tb/wpe_tb.sv
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cp tb/wpe_tb.sv $(@D)/
	@for patch in $(BENCH_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -p1 -s -F 0 --no-backup-if-mismatch -d $(dir $(@D)) < $$patch || exit 1; \
	done

# ----------------------------------------------------------------------------
# Sign-off and integration
# ----------------------------------------------------------------------------
# The own checks that follow a sign-off run, on its layout. The bench with
# the kit's SRAM model runs once for each macro: with wpe's bench for the
# 256x64, and with wpe_w128's for the 256x128.
OWN_CHECKS_wpe      := targets feed_points north_pins check_floorplan check_route \
                       equivalence xcheck scansim powerup kit_model_bench throughput
OWN_CHECKS_wpe_g3   := targets feed_points north_pins check_floorplan check_route \
                       equivalence xcheck scansim powerup throughput
OWN_CHECKS_wpe_w128 := targets feed_points north_pins check_floorplan check_route \
                       equivalence xcheck scansim powerup kit_model_bench throughput
OWN_CHECKS        := $(OWN_CHECKS_$(TOP))

# The own checks of an ECO's layout, and the pins of its views against the
# base's
ECO_CHECKS := eco_vt_share eco_utilisation eco_north_pins eco_check_route \
              eco_critical_paths eco_xcheck eco_scansim eco_locked_bench

# The sign-off configurations of each block: wpe at both grades, the 1.6 GHz
# grade first, and each derivative at 680 ps
CONFIGS_wpe      := wpe_1g6 wpe
CONFIGS_wpe_g3   := wpe_g3
CONFIGS_wpe_w128 := wpe_w128
BENCH_wpe        := bench_wpe
BENCH_wpe_g3     := bench_g3
BENCH_wpe_w128   := bench_w128

# One block's sign-off: every stage to GDS, the hand-off views from the
# sign-off's extraction alone, the command under each of its configurations
# (SIGNOFF_BARS adds the release bars), whose rebuilt check compares the
# views with the committed ones and whose extraction must equal the views',
# then the own checks and the views' checks (the trial top, the models
# against the block, the GDS against the sign-off's and the SDC re-timed).
# The views and their checks are separate sessions and run side by side.
# Whole sign-off runs take much of the machine's memory, so the blocks take
# turns at them (build/signoff/whole_run.lock).
# wpe_w128 drops into wpe's place, so its LEF's pins must equal those of
# wpe's view (make signoff compares them once both blocks are built). The
# top joins the supplies on the M9 straps alone (integration notes, section
# 5), and wpe_w128's M8 straps end at its tall macros short of the east and
# west edges, so its supply pins are compared on M9.
LEF_REFERENCE_wpe_w128 := build/wpe/handoff/wpe.lef
LEF_PIN_OPTIONS_wpe_w128 := --supply-layers M9
.PHONY: block_signoff release
SIGNOFF_BARS ?=
block_signoff: gds route $(BENCH_$(TOP))
	$(MAKE) -j 3 handoff
	@mkdir -p build/signoff
	@for config in $(CONFIGS_$(TOP)); do \
	    echo "signoff run signoff/$$config.toml -j 8 $(SIGNOFF_BARS) --out build/signoff/$$config"; \
	    flock build/signoff/whole_run.lock \
	        signoff run signoff/$$config.toml -j 8 $(SIGNOFF_BARS) --out build/signoff/$$config || exit 1; \
	    $(MAKE) same_spef CONFIG=$$config || exit 1; \
	done
	$(MAKE) $(OWN_CHECKS)
	$(MAKE) -j 4 check_views check_models check_gds check_sdc

# The whole sign-off of the three blocks. They share no build file, so they
# run side by side, each block's steps one after another with its log in
# build/<top>.signoff.log. wpe_w128's LEF pins are compared with wpe's view
# once both are built.
BLOCKS     := wpe wpe_g3 wpe_w128
BLOCK_RUNS := $(BLOCKS:%=block_signoff_%)
.PHONY: $(BLOCK_RUNS)
signoff:
	$(MAKE) -j 3 $(BLOCK_RUNS)
	$(MAKE) TOP=wpe_w128 lef_pins LEF_REFERENCE=$(LEF_REFERENCE_wpe_w128) \
	    LEF_PIN_OPTIONS="$(LEF_PIN_OPTIONS_wpe_w128)"

$(BLOCK_RUNS): block_signoff_%:
	@mkdir -p build
	@echo "block_signoff $*: started, log in build/$*.signoff.log"
	@start=$$(date +%s); $(MAKE) -j 1 TOP=$* block_signoff > build/$*.signoff.log 2>&1 \
	    || { tail -40 build/$*.signoff.log; echo "block_signoff $*: FAIL"; exit 1; }; \
	echo "block_signoff $*: passed in $$(( $$(date +%s) - start )) s"

# A release: the same steps from a committed checkout with nothing changed,
# the sign-off runs under the release bars, which fail on any open item and
# compare the figures with those recorded in runs/signoff.csv. The commit it
# was built from is written beside each block's views.
release:
	@test -z "$$(git status --porcelain)" \
	    || { echo "release: the checkout has uncommitted or untracked files"; git status --short; exit 1; }
	$(MAKE) signoff SIGNOFF_BARS=--release
	for top in $(BLOCKS); do git rev-parse HEAD > build/$$top/handoff/commit; done
	@echo "release: built from commit $$(git rev-parse HEAD)"

# ----------------------------------------------------------------------------
# Own checks of the ECO
# ----------------------------------------------------------------------------
.PHONY: $(ECO_CHECKS) lef_pins
ECO_VERIFY := build/verify_eco

eco_vt_share: $(ECO)/final.def
	LAYOUT_DEF=$< $(OPENROAD) scripts/vt_share.tcl | $(QUIET); exit $${PIPESTATUS[0]}

eco_utilisation: $(BUILD)/floorplan.def $(ECO)/final.def
	FLOORPLAN_DEF=$(BUILD)/floorplan.def LAYOUT_DEF=$(ECO)/final.def \
	    $(OPENROAD) scripts/utilisation.tcl | $(QUIET); exit $${PIPESTATUS[0]}

eco_north_pins: $(ECO)/final.def
	python3 scripts/north_pins.py $< $(ECO)/north_pins.rst
	cmp -s $(ECO)/north_pins.rst doc/north_pins.rst \
	    || { echo "north_pins: doc/north_pins.rst differs from the ECO's layout"; exit 1; }

eco_critical_paths: $(ECO)/final.def
	$(call critical_report,$(ECO),build/signoff/wpe_eco)

eco_check_route: $(ECO)/final.def
	ROUTE_DEF=$< ROUTE_SPEF=$(ECO)/final.spef ROUTE_DRC=$(ECO)/check_drc.rpt \
	    $(OPENROAD) scripts/check_route.tcl | $(QUIET); exit $${PIPESTATUS[0]}

# Four-state run and scan shift on the ECO's netlist; the four-state run
# takes the patched RTL
eco_xcheck: $(ECO)/final.v $(ECO)/src.stamp
	$(MAKE) xcheck VERIFY=$(ECO_VERIFY) XCHECK_NETLIST=$(ECO)/final.v \
	    XCHECK_RTL="$(wildcard $(ECO_SRC)/rtl/*.v)"

eco_scansim: $(ECO)/final.v
	$(MAKE) scansim VERIFY=$(ECO_VERIFY) NETLIST=$(ECO)/final.v

# The locked bench, unpatched, on the patched RTL
eco_locked_bench: $(ECO)/src.stamp
	sed -e 's#"rtl/#"$(ECO_SRC)/rtl/#g' design.json > $(ECO)/design_locked.json
	sed -e 's#^design  = .*#design  = "$(ECO)/design_locked.json"#' signoff/wpe_eco.toml > $(ECO)/locked_bench.toml
	grep -q '^design  = "$(ECO)/design_locked.json"' $(ECO)/locked_bench.toml \
	    || { echo "eco_locked_bench: the design line of signoff/wpe_eco.toml was not found"; exit 1; }
	signoff run $(ECO)/locked_bench.toml --only bench --out build/signoff/eco-locked-bench


# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Every view of the released layout goes to $(HANDOFF). The SPEF files are
# the sign-off's own extraction, from a run of its parasitics alone on this
# layout, so the views exist before the whole sign-off run that compares them
# with the committed ones in views/$(TOP) (run record r41).
VIEW_BUILD  := $(BUILD)
HANDOFF     := $(VIEW_BUILD)/handoff
VIEWS       := views/$(TOP)
SIGNOFF_RUN := build/signoff/$(TOP)
PARASITICS_RUN := build/signoff/$(TOP)-parasitics
CORNERS     := SS TT FF
MODES_wpe      := func shift 1g6_func 1g6_shift
MODES_wpe_g3   := func shift
MODES_wpe_w128 := func shift
MODES          := $(MODES_$(TOP))

HANDOFF_SPEF  := $(CORNERS:%=$(HANDOFF)/$(TOP)_%.spef)
HANDOFF_LIB   := $(CORNERS:%=$(HANDOFF)/$(TOP)_%.lib)
HANDOFF_SDC   := $(foreach mode,$(MODES),$(CORNERS:%=$(HANDOFF)/$(TOP)_$(mode)_%.sdc))

# The committed views, and those built views that the manifest names by
# their hash only
VIEWS_COMMITTED := $(TOP).lef $(notdir $(HANDOFF_LIB) $(HANDOFF_SDC))
VIEWS_BUILT     := $(TOP).gds $(TOP).v $(TOP).def $(notdir $(HANDOFF_SPEF))
HANDOFF_VIEWS   := $(addprefix $(HANDOFF)/,$(VIEWS_COMMITTED) $(VIEWS_BUILT)) $(HANDOFF)/manifest.txt

.PHONY: handoff views views_verify views_layout same_spef check_views

handoff: $(HANDOFF_VIEWS)

$(VIEW_BUILD)/handoff.inputs: $(VIEW_BUILD)/final.odb $(SDC) tools/tools.mk $(VIEW_HOOK) flow/handoff.tcl scripts/views.tcl

# The writer's own stamp in the first lines of a view gives way to a header
# that names the generator, so that committed views name no tool version.
define view_header
	python3 scripts/view_header.py $(1)
endef

# The route stage's GDS, netlist and DEF, without fill and tap cells, are the
# views as they stand.
$(HANDOFF)/$(TOP).gds: $(VIEW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(VIEW_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).def: $(VIEW_BUILD)/final.def
	@mkdir -p $(@D)
	cp $< $@

# The extraction is run once a layout, with its own folder, and must have
# read this layout. Sign-off writes its own database from the DEF that it
# reads, with another writer, so the DEF that it writes back is compared.
# The extractor dates its SPEF, and the copies carry an empty date so that
# they rebuild byte for byte.
$(PARASITICS_RUN)/layout/final.def: $(VIEW_BUILD)/final.def
	signoff run signoff/$(TOP).toml --only parasitics -j 4 --out $(PARASITICS_RUN)

$(HANDOFF_SPEF) &: $(VIEW_BUILD)/final.def $(PARASITICS_RUN)/layout/final.def
	@mkdir -p $(@D)
	@for file in layout/final.def $(CORNERS:%=parasitics/%.spef); do \
	    test -s $(PARASITICS_RUN)/$$file \
	        || { echo "handoff: no $(PARASITICS_RUN)/$$file"; exit 1; }; \
	done
	@cmp -s $(PARASITICS_RUN)/layout/final.def $(VIEW_BUILD)/final.def \
	    || { echo "handoff: the extraction read another layout than $(VIEW_BUILD)/final.def"; exit 1; }
	@for corner in $(CORNERS); do \
	    sed -n '3p' $(PARASITICS_RUN)/parasitics/$$corner.spef | grep -q '^\*DATE "' \
	        || { echo "handoff: line 3 of $(PARASITICS_RUN)/parasitics/$$corner.spef is not its date"; exit 1; }; \
	    sed '3s/^\*DATE .*/*DATE ""/' $(PARASITICS_RUN)/parasitics/$$corner.spef > $(HANDOFF)/$(TOP)_$$corner.spef; \
	done

# The whole sign-off run of CONFIG must have extracted the same parasitics,
# date aside, as the run that the views were built from.
same_spef:
	@test -n "$(CONFIG)" || { echo "same_spef: name the configuration in CONFIG"; exit 1; }
	@for corner in $(CORNERS); do \
	    test -s build/signoff/$(CONFIG)/parasitics/$$corner.spef \
	        || { echo "same_spef: FAIL no build/signoff/$(CONFIG)/parasitics/$$corner.spef"; exit 1; }; \
	    sed '3s/^\*DATE .*/*DATE ""/' build/signoff/$(CONFIG)/parasitics/$$corner.spef \
	        | cmp -s - $(HANDOFF)/$(TOP)_$$corner.spef \
	        || { echo "same_spef: FAIL $(CONFIG)'s $$corner.spef differs from $(HANDOFF)/$(TOP)_$$corner.spef"; exit 1; }; \
	done
	@echo "same_spef: PASS $(CONFIG)'s SS, TT and FF extraction equals the hand-off SPEF, date line aside"

# The manifest names every view by its SHA-256
$(HANDOFF)/manifest.txt: $(addprefix $(HANDOFF)/,$(VIEWS_COMMITTED) $(VIEWS_BUILT)) scripts/views_manifest.py
	python3 scripts/views_manifest.py write $(TOP) $(HANDOFF) $@ \
	    --committed $(VIEWS_COMMITTED) --built $(VIEWS_BUILT)

# The views to commit, from a hand-off build
views: handoff
	@mkdir -p $(VIEWS)
	rm -f $(VIEWS)/*
	cp $(addprefix $(HANDOFF)/,$(VIEWS_COMMITTED)) $(HANDOFF)/manifest.txt $(VIEWS)/
	python3 scripts/views_manifest.py verify $(VIEWS)

# The committed views against their manifest, without building anything
views_verify:
	python3 scripts/views_manifest.py verify $(VIEWS)

# The route stage's GDS, netlist and DEF against the committed manifest,
# which needs no sign-off extraction
views_layout: $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).def
	python3 scripts/views_manifest.py check $(VIEWS) $(HANDOFF) $(TOP).gds $(TOP).v $(TOP).def

$(HANDOFF)/$(TOP).lef: $(VIEW_BUILD)/handoff.inputs
	@mkdir -p $(@D)
	$(call run,handoff_abstract,BUILD_DIR=$(VIEW_BUILD) HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEW=abstract $(LAYOUT) flow/handoff.tcl)
	$(call view_header,$@)

# One session a corner and mode: with several corners loaded, the fast
# model would take the slow corner's clock to output.
$(HANDOFF_LIB): $(HANDOFF)/$(TOP)_%.lib: $(VIEW_BUILD)/handoff.inputs $(HANDOFF)/$(TOP)_%.spef
	$(call run,handoff_$*,BUILD_DIR=$(VIEW_BUILD) HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEW=liberty HANDOFF_CORNER=$* \
	    HANDOFF_MODE=func $(LAYOUT) flow/handoff.tcl)
	$(call view_header,$@)

$(HANDOFF)/$(TOP)_shift_%.lib: $(VIEW_BUILD)/handoff.inputs $(HANDOFF)/$(TOP)_%.spef
	$(call run,handoff_shift_$*,BUILD_DIR=$(VIEW_BUILD) HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEW=liberty HANDOFF_CORNER=$* \
	    HANDOFF_MODE=shift $(LAYOUT) flow/handoff.tcl)
	$(call view_header,$@)

# Timing models against the flat routed block, in both modes, at every
# corner. VIEWS_DIR holds the models (the committed ones by default) and
# HANDOFF the netlist and SPEF. Shift models are written only to compare them
# with the func models arc by arc: they add no arc (run record r37), so the
# func models time scan shift too.
VIEWS_DIR ?= $(VIEWS)
STA       := sta -threads 4 -no_splash -exit
HANDOFF_SHIFT_LIB := $(CORNERS:%=$(HANDOFF)/$(TOP)_shift_%.lib)
.PHONY: check_models shift_models
check_models: $(HANDOFF)/$(TOP).v $(HANDOFF_SPEF) $(if $(filter $(HANDOFF),$(VIEWS_DIR)),$(HANDOFF_LIB))
	VIEWS_DIR=$(VIEWS_DIR) HANDOFF_DIR=$(HANDOFF) CHECK_DIR=$(BUILD)/check_models \
	    $(STA) scripts/check_models.tcl

shift_models: $(HANDOFF_LIB) $(HANDOFF_SHIFT_LIB)
	for corner in $(CORNERS); do \
	    python3 scripts/compare_models.py $(HANDOFF)/$(TOP)_$$corner.lib $(HANDOFF)/$(TOP)_shift_$$corner.lib || exit 1; \
	done

# The views read back in a top of two instances, then a trial top of two
# instances built from the views alone: placed, fed from a Pad grid, routed
# and timed with the models and flat. It reads the committed views from
# VIEWS_DIR and the built ones from $(HANDOFF), each against the manifest of
# VIEWS_DIR; VIEWS_DIR=$(HANDOFF) takes the manifest that make handoff
# writes there. The trial top runs on 4 threads whatever THREADS says.
TRIAL_LAYOUT := $(subst -threads $(THREADS),-threads 4,$(LAYOUT))
check_views: handoff
	HANDOFF_DIR=$(HANDOFF) CHECK_DIR=$(BUILD)/check_views \
	    $(OPENROAD) scripts/check_views.tcl | $(QUIET); exit $${PIPESTATUS[0]}
	@mkdir -p $(BUILD)/check_views
	VIEWS_DIR=$(VIEWS_DIR) HANDOFF_DIR=$(HANDOFF) CHECK_DIR=$(BUILD)/check_views \
	    $(TRIAL_LAYOUT) scripts/trial_top.tcl > $(BUILD)/check_views/trial_top.log 2>&1; \
	    status=$$?; grep '^trial_top' $(BUILD)/check_views/trial_top.log; exit $$status

# SDC of each mode and grade at each corner: 1g6_ names wpe's 1.6 GHz
# grade (625 ps), the plain name the 1.47 GHz grade (680 ps). Each is
# written in a session of that corner alone, as the sign-off reads its
# constraints, and with the Liberty copies of the extraction run, so that
# every port budget counts from the register that the sign-off takes at
# that corner. A file for all corners
# names one register and missed the sign-off's port slacks by up to
# 0.73 ps, and the layout tool's session of one corner takes another
# register than the sign-off (run record r39), so openroad writes these,
# from the DEF.

define corner_sdc
$(HANDOFF)/$(TOP)_$(1)_$(2).sdc: $(VIEW_BUILD)/final.def $(HANDOFF)/$(TOP)_$(2).spef $(SDC) \
                                 flow/handoff.tcl scripts/views.tcl
	$$(call run,handoff_$(1)_$(2),BUILD_DIR=$(VIEW_BUILD) HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEW=sdc \
	    HANDOFF_MODE=$(patsubst 1g6_%,%,$(1)) HANDOFF_PERIOD=$(if $(filter 1g6_%,$(1)),625,680) \
	    HANDOFF_CORNER=$(2) HANDOFF_LIBERTY=$(PARASITICS_RUN)/liberty HANDOFF_SDC=$$@ VIEW_HOOK= \
	    $(OPENROAD) flow/handoff.tcl)
	$$(call view_header,$$@)
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call corner_sdc,$(mode),$(corner)))))

# The GDS against the sign-off runs that judged it and the LEF; each SDC
# re-timed on the routed block against the sign-off's own constraints.
# VIEWS_DIR holds the committed views, SIGNOFF_DIR the sign-off runs.
SIGNOFF_DIR ?= build/signoff
.PHONY: check_gds check_sdc

check_gds: $(HANDOFF)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef
	HANDOFF_DIR=$(HANDOFF) VIEWS_DIR=$(VIEWS_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) \
	    SIGNOFF_CONFIGS="$(CONFIGS_$(TOP))" klayout -b -r scripts/check_gds.py

check_sdc: $(addprefix $(VIEWS_DIR)/,$(notdir $(HANDOFF_SDC))) $(HANDOFF_SPEF) $(VIEW_BUILD)/final.def
	HANDOFF_DIR=$(HANDOFF) VIEWS_DIR=$(VIEWS_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) \
	    LAYOUT_DEF=$(VIEW_BUILD)/final.def CHECK_DIR=$(BUILD)/check_sdc \
	    $(OPENROAD) scripts/check_sdc.tcl | $(QUIET); exit $${PIPESTATUS[0]}

# The LEF's pins against another release's or block's LEF, LEF_REFERENCE
LEF_REFERENCE   ?=
LEF_PIN_OPTIONS ?=
lef_pins: $(HANDOFF)/$(TOP).lef
	@test -n "$(LEF_REFERENCE)" || { echo "lef_pins: name the earlier release's LEF in LEF_REFERENCE"; exit 1; }
	python3 scripts/compare_lef_pins.py $(LEF_PIN_OPTIONS) $(LEF_REFERENCE) $<

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)
