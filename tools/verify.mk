# ----------------------------------------------------------------------------
# verify.mk   Equivalence, X and scan checks of the layout netlist
# ----------------------------------------------------------------------------
BUILD          ?= build/wpe
VERIFY         ?= build/verify
VERIFY_THREADS ?= 4

VERIFY_RTL     := $(sort $(wildcard rtl/*.v))

# The block's SRAM macro: its Liberty for the proof, the project's model of
# it for simulation
SRAM_MACRO     ?= fakeram_256x64
SRAM_MODEL     := tb/models/$(SRAM_MACRO).v

# The newest layout netlist: the final one, else one written from placement
NETLIST        ?= $(if $(wildcard $(BUILD)/final.v),$(BUILD)/final.v,$(BUILD)/place.v)

.PHONY: equivalence xcheck scansim powerup

# ----------------------------------------------------------------------------
# Netlist of the placed design
# ----------------------------------------------------------------------------
$(BUILD)/place.v: $(BUILD)/place.odb
	$(LAYOUT) <(printf 'read_db %s\nwrite_verilog %s\n' $< $@) > $(BUILD)/place_netlist.log 2>&1 \
	    || { tail -20 $(BUILD)/place_netlist.log; exit 1; }

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit has Verilog models of its RVT cells only. LVT and SLVT cells have
# the same functions, so the models are copied under their suffixes. The
# UDPs stand behind `ifdef guards and are defined once.
CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
               $(PLATFORM_DIR)/verilog/stdcell/empty.v

$(VERIFY)/cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done > $@

# ----------------------------------------------------------------------------
# eqcheck: layout netlist against the RTL
# ----------------------------------------------------------------------------
EQ_DIR     := $(VERIFY)/eqcheck
EQ_BUDGET  ?= 1200
EQ_LIBERTY  = $(realpath $(PLATFORM_DIR))/lib/NLDM
EQ_LIBS     = $(foreach vt,LVT RVT SLVT,$(addprefix $(EQ_LIBERTY)/asap7sc7p5t_, \
                  INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
                  SEQ_$(vt)_SS_nldm_220123.lib)) \
              $(EQ_LIBERTY)/$(SRAM_MACRO).lib

# The proof needs the inner stages of the synthesis that made the netlist.
# synth.tcl writes none, so it is run again with -stages added. Synthesis
# is reproducible, so the netlist of that run must equal $(BUILD)/synth.v.
# Where it differs, the hints serve less and the proof may run out of time.
# The run takes the synthesis period of the block (SYNTH_PERIOD_PS) where the
# Makefile sets one.
$(VERIFY)/synth/stages/hints.lec: $(BUILD)/synth.v tools/synth.tcl
	@rm -rf $(VERIFY)/synth
	@mkdir -p $(VERIFY)/synth
	$(if $(SYNTH_PERIOD_PS),CLK_PERIOD_PS=$(SYNTH_PERIOD_PS)) SYNTH_DIR=$(VERIFY)/synth THREADS=$(VERIFY_THREADS) gatesyn \
	    -e 'rename synthesize synthesize_as_written' \
	    'proc synthesize {args} { synthesize_as_written -stages $$::env(SYNTH_DIR)/stages {*}$$args }' \
	    'source tools/synth.tcl' > $(VERIFY)/synth/synth.log 2>&1 \
	    || { tail -20 $(VERIFY)/synth/synth.log; exit 1; }
	@cmp -s $(VERIFY)/synth/synth.v $(BUILD)/synth.v \
	    || echo "eqcheck: note: synthesis run again differs from $(BUILD)/synth.v"

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs in in/. scan_out is
# taken off both designs, and scan_en is held at 0. Every x of the RTL is
# taken as free (golden_x: free), so no unknown can hide a difference.
equivalence:
	@$(MAKE) -s --no-print-directory $(NETLIST) $(VERIFY)/synth/stages/hints.lec \
	    || { echo "eqcheck: FAIL  $(NETLIST) or the synthesis stages could not be built"; exit 1; }
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	@cp -r $(VERIFY)/synth/stages $(EQ_DIR)/in/stages
	@gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/findings.txt -o $(EQ_DIR)/in/ref.v $(VERIFY_RTL) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/ref.log; echo "eqcheck: FAIL  no reference written from the RTL"; exit 1; }
	@python3 scripts/remove_ports.py $(NETLIST) $(EQ_DIR)/in/net.v --top $(DESIGN_TOP) --port scan_out \
	    || { echo "eqcheck: FAIL  no copy of $(NETLIST) without scan_out"; exit 1; }
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	   echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	   echo "liberty_files: [$$(printf "'%s', " $(EQ_LIBS) | sed 's/, $$//')]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'hclk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: $(EQ_BUDGET)"; \
	   echo "threads: $(VERIFY_THREADS)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	@cd "$$(realpath $(EQ_DIR))"; start=$$(date +%s); \
	eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -o 'Verdict: .*' eqcheck.out | tail -1 | cut -c1-160); \
	if [ $$status -eq 0 ]; then \
	    echo "eqcheck: PASS  $(NETLIST) equals the RTL with scan_en = 0 ($$seconds s)"; \
	else \
	    echo "eqcheck: FAIL  $(NETLIST), exit $$status after $$seconds s: $${verdict:-see $(EQ_DIR)/eqcheck.out}"; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# xcheck: control outputs known after reset, four-state
# ----------------------------------------------------------------------------
# The RTL runs with the project's own models of the clock gate and SRAM,
# the netlist with the kit's cell models. XCHECK_NETLIST= runs the RTL alone.
XCHECK_RTL     ?= $(VERIFY_RTL)
XCHECK_NETLIST ?= $(NETLIST)
XCHECK_DIR     := $(VERIFY)/xcheck
SIMULATE        = poppy sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) --seed 1 -D DUT=$(DESIGN_TOP)

xcheck:
	@$(MAKE) -s --no-print-directory $(XCHECK_NETLIST) $(VERIFY)/cells.v $(SRAM_MODEL) \
	    || { echo "xcheck: FAIL  $(XCHECK_NETLIST) or $(SRAM_MODEL) could not be built"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' tests/xcheck_tb.sv $(XCHECK_RTL) tb/models/ICGx2_ASAP7_75t_R.v \
	    $(SRAM_MODEL) > $(XCHECK_DIR)/rtl.f
	@printf '%s\n' tests/xcheck_tb.sv $(XCHECK_NETLIST) $(VERIFY)/cells.v \
	    $(SRAM_MODEL) > $(XCHECK_DIR)/netlist.f
	@start=$$(date +%s); failed=""; \
	$(SIMULATE) -f $(XCHECK_DIR)/rtl.f --top xcheck_tb > $(XCHECK_DIR)/rtl.log 2>&1 \
	    && grep -q '^XCHECK PASS' $(XCHECK_DIR)/rtl.log || failed="RTL"; \
	if [ -n "$(XCHECK_NETLIST)" ]; then \
	    $(SIMULATE) -f $(XCHECK_DIR)/netlist.f -nospecify --top xcheck_tb > $(XCHECK_DIR)/netlist.log 2>&1 \
	        && grep -q '^XCHECK PASS' $(XCHECK_DIR)/netlist.log || failed="$${failed:+$$failed and }$(XCHECK_NETLIST)"; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h '^XCHECK' $(XCHECK_DIR)/rtl.log $(if $(XCHECK_NETLIST),$(XCHECK_DIR)/netlist.log) | grep -v PASS; \
	if [ -z "$$failed" ]; then \
	    echo "xcheck: PASS  RTL$(if $(XCHECK_NETLIST), and $(XCHECK_NETLIST)): $$(grep -h -o 'outputs known.*' $(XCHECK_DIR)/rtl.log) ($$seconds s)"; \
	else \
	    echo "xcheck: FAIL  $$failed, see $(XCHECK_DIR)/*.log ($$seconds s)"; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# scansim: shift through every chain of the layout netlist
# ----------------------------------------------------------------------------
# The chains are traced in the netlist, and a pattern is then shifted
# through all eight at 5 ns with scan_en = 1 on the kit's cell models.
SCAN_DIR := $(VERIFY)/scansim

scansim:
	@$(MAKE) -s --no-print-directory $(NETLIST) $(VERIFY)/cells.v $(SRAM_MODEL) \
	    || { echo "scansim: FAIL  $(NETLIST) or $(SRAM_MODEL) could not be built"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@printf '%s\n' tests/scan_shift_tb.sv $(NETLIST) $(VERIFY)/cells.v \
	    $(SRAM_MODEL) > $(SCAN_DIR)/shift.f
	@start=$$(date +%s); failed=""; \
	python3 scripts/scan_chains.py $(NETLIST) --top $(DESIGN_TOP) --table $(SCAN_DIR)/chains.hex \
	    > $(SCAN_DIR)/chains.log 2>&1 || failed="trace"; \
	$(SIMULATE) -f $(SCAN_DIR)/shift.f -nospecify --top scan_shift_tb +chains=$(SCAN_DIR)/chains.hex \
	    > $(SCAN_DIR)/shift.log 2>&1 && grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log \
	    || failed="$${failed:+$$failed and }shift"; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -v '^scan: chain [0-9]* *[0-9]* flops' $(SCAN_DIR)/chains.log; \
	grep -h '^SCAN' $(SCAN_DIR)/shift.log | grep -v '^SCAN PASS'; \
	lengths=$$(head -8 $(SCAN_DIR)/chains.hex 2>/dev/null | while read word; do printf '%d ' $$((16#$$word)); done); \
	if [ -z "$$failed" ]; then \
	    echo "scansim: PASS  8 chains of $(NETLIST) shift a 256-bit pattern, lengths $$lengths($$seconds s)"; \
	else \
	    echo "scansim: FAIL  $$failed of $(NETLIST), lengths $${lengths:-unknown }($$seconds s)"; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# powerup: the RTL from random power-on states
# ----------------------------------------------------------------------------
# tests/powerup_tb.sv on the RTL, with the block's flops and memories drawn
# by poppy from a seed, judged by tools/powerup.py: no assertion may fail
# once the reset has acted. POWERUP_SEEDS_<top> are seeds whose drawn state
# made fit_within_budget fail while it read the beat bus from before the
# reset (run record r43). A copy of the RTL with the fit budget cut to 40
# steps runs three RRs and must fail by that property after the reset.
POWERUP_DIR            := $(VERIFY)/powerup
POWERUP_SWEEP          ?= 500
POWERUP_PERIODS        ?= $(or $(CLK_PERIOD_PS),625 680)
POWERUP_SEEDS_wpe      := 924 1091
POWERUP_SEEDS_wpe_g3   := 308 1056
POWERUP_SEEDS_wpe_w128 := 1385 1407

powerup:
	@rm -rf $(POWERUP_DIR)
	@mkdir -p $(POWERUP_DIR)
	@sed 's#^    localparam FIT_BUDGET = 256 / G;$$#    localparam FIT_BUDGET = 40;#' rtl/wpe.v > $(POWERUP_DIR)/wpe_cut.v
	@grep -q '^    localparam FIT_BUDGET = 40;$$' $(POWERUP_DIR)/wpe_cut.v \
	    || { echo "powerup: FAIL  the fit budget line of rtl/wpe.v was not found"; exit 1; }
	@printf '%s\n' tests/powerup_tb.sv $(VERIFY_RTL) tb/models/ICGx2_ASAP7_75t_R.v \
	    $(SRAM_MODEL) > $(POWERUP_DIR)/rtl.f
	@sed 's#^rtl/wpe\.v$$#$(POWERUP_DIR)/wpe_cut.v#' $(POWERUP_DIR)/rtl.f > $(POWERUP_DIR)/cut.f
	@grep -q '^$(POWERUP_DIR)/wpe_cut.v$$' $(POWERUP_DIR)/cut.f \
	    || { echo "powerup: FAIL  rtl/wpe.v is not in the file list"; exit 1; }
	@start=$$(date +%s); \
	python3 tools/powerup.py --top $(DESIGN_TOP) --files $(POWERUP_DIR)/rtl.f \
	    --cut-files $(POWERUP_DIR)/cut.f --dir $(POWERUP_DIR)/runs --periods $(POWERUP_PERIODS) \
	    --seeds $(POWERUP_SEEDS_$(DESIGN_TOP)) --sweep $(POWERUP_SWEEP) --jobs $(VERIFY_THREADS); \
	status=$$?; echo "powerup: $$(( $$(date +%s) - start )) s"; exit $$status
