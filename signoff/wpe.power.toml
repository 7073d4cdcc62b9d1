# ============================================================================
# wpe.power.toml   Power goal of wpe at both grades
# ============================================================================
# Release 1.1 brings the power at TT on the whole workload run to at most
# 20% below release 1.0's 110.9 mW, with [power] left unset as at 1.0
# (specification, section 9.7). wpe_g3 takes its own goal from its limits.
[[goal]]
figure = "power_mw"
max    = 88.7
