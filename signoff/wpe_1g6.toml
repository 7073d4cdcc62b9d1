# ============================================================================
# wpe_1g6.toml   Sign-off configuration of wpe at 1.6 GHz
# ============================================================================
include = ["signoff/wpe_1g6.limits.toml", "signoff/wpe.feed.toml", "signoff/wpe.common.toml", "signoff/wpe.power.toml"]
design  = "design_1g6.json"

[files]
synth = "build/wpe/synth.v"
def   = "build/wpe/final.def"
gds   = "build/wpe/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The SDC takes the compute clock's period from CLK_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["constraints/wpe.sdc"]
vars = { CLK_PERIOD_PS = "625" }

[[mode]]
name = "shift"
sdc  = ["constraints/wpe.sdc"]
vars = { CLK_PERIOD_PS = "625" }

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------
# Each committed view must equal the one that make handoff builds from the
# committed sources before the run.
[[rebuilt]]
committed = "views/wpe/*.lef"
built     = "build/wpe/handoff/*.lef"

[[rebuilt]]
committed = "views/wpe/*.lib"
built     = "build/wpe/handoff/*.lib"

[[rebuilt]]
committed = "views/wpe/*.sdc"
built     = "build/wpe/handoff/*.sdc"

[[rebuilt]]
committed = "views/wpe/manifest.txt"
built     = "build/wpe/handoff/manifest.txt"
