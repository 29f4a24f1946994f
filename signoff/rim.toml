# ============================================================================
# rim.toml : RIM sign-off configuration, revision A
# ============================================================================

include = ["signoff/rim.limits.toml", "signoff/rim_power.toml", "signoff/rim_common.toml"]
design  = "design.json"
patience = 4

# The final database; -D odb=build/rim/7_placed.odb judges a placed trial
[vars]
odb = "build/rim/final.odb"

[files]
synth = "build/rim/synth.v"
odb   = "$odb"
gds   = "build/rim/final_filled.gds"

