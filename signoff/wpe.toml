# ============================================================================
# wpe.toml   Sign-off configuration of the wpe level
# ============================================================================
include = ["signoff/wpe.limits.toml", "signoff/wpe.feed.toml", "signoff/wpe.common.toml"]
design  = "design.json"

[files]
synth = "build/wpe/synth.v"
def   = "build/wpe/final.def"
gds   = "build/wpe/final.gds"
