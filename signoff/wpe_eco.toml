# ============================================================================
# wpe_eco.toml   Sign-off configuration of the wpe ECO
# ============================================================================
include = ["signoff/wpe.limits.toml", "signoff/wpe.feed.toml", "signoff/wpe.common.toml"]
design  = "build/eco/design.json"

[files]
synth = "build/eco/synth.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
# A metal-only change: every cell and fill cell of the routed base stays
# where it is, and the grid's M8 and M9 with their vias are not touched. The
# ECO's signal wires may lie on M2 to M7, so no signal layer is listed.
[frozen]
start  = "build/wpe/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the ECO reconnects spare cells of the routed base and reroutes only the nets it changes"

# ----------------------------------------------------------------------------
# Crossings of the patch
# ----------------------------------------------------------------------------
# The ECO's flops are spare cells under their spare names, so each crossing
# is named by its register's output net, which the ECO names after the
# patched RTL's register (inverted output, hence _n).
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.u_error_hold.held_n", "u_ahb_regs.u_error_hold.acknowledge_n"]
reason = "error hold handshake: the held flag into hclk and its acknowledge into clk, each through a two-flop synchroniser"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# A trial sign-off of the frozen check on this ECO rerouted 25 nets: the
# patch's 16 new nets, 4 tie nets that lost pins, 2 clock leaf nets that
# gained flops, and the base nets of hresetn, the record's error flag and
# error_flag's old next state, which gained or lost pins.
[[goal]]
figure = "nets_rerouted"
max    = 25
