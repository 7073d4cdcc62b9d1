# ============================================================================
# wpe_g3.toml   Sign-off configuration of wpe_g3 at 1.47 GHz
# ============================================================================
include = ["signoff/wpe_g3.limits.toml", "signoff/wpe_g3.feed.toml", "signoff/wpe.common.toml"]
design  = "design_g3.json"

[files]
synth = "build/wpe_g3/synth.v"
def   = "build/wpe_g3/final.def"
gds   = "build/wpe_g3/final.gds"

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
committed = "views/wpe_g3/*.lef"
built     = "build/wpe_g3/handoff/*.lef"

[[rebuilt]]
committed = "views/wpe_g3/*.lib"
built     = "build/wpe_g3/handoff/*.lib"

[[rebuilt]]
committed = "views/wpe_g3/*.sdc"
built     = "build/wpe_g3/handoff/*.sdc"

[[rebuilt]]
committed = "views/wpe_g3/manifest.txt"
built     = "build/wpe_g3/handoff/manifest.txt"
