# ============================================================================
# wpe_w128.toml   Sign-off configuration of wpe_w128 at 1.47 GHz
# ============================================================================
# wpe_w128 has wpe's die and grid, so it takes wpe's feed points.
include = ["signoff/wpe_w128.limits.toml", "signoff/wpe.feed.toml", "signoff/wpe.common.toml"]
design  = "design_w128.json"

[files]
synth = "build/wpe_w128/synth.v"
def   = "build/wpe_w128/final.def"
gds   = "build/wpe_w128/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The SDC takes the compute clock's period from CLK_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["constraints/wpe.sdc"]
vars = { CLK_PERIOD_PS = "680" }

[[mode]]
name = "shift"
sdc  = ["constraints/wpe.sdc"]
vars = { CLK_PERIOD_PS = "680" }

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------
# Each committed view must equal the one that make handoff builds from the
# committed sources before the run.
[[rebuilt]]
committed = "views/wpe_w128/*.lef"
built     = "build/wpe_w128/handoff/*.lef"

[[rebuilt]]
committed = "views/wpe_w128/*.lib"
built     = "build/wpe_w128/handoff/*.lib"

[[rebuilt]]
committed = "views/wpe_w128/*.sdc"
built     = "build/wpe_w128/handoff/*.sdc"

[[rebuilt]]
committed = "views/wpe_w128/manifest.txt"
built     = "build/wpe_w128/handoff/manifest.txt"
