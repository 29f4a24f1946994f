# ============================================================================
# rim.toml : RIM sign-off configuration, revision A
# ============================================================================

include = "signoff/rim.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/rim/synth.v"
odb   = "build/rim/final.odb"
gds   = "build/rim/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rim.sdc"]
vars = { RIM_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/rim.sdc"]
vars = { RIM_MODE = "shift" }

# ============================================================================
# Macros
# ============================================================================

# Simulation models with chirp-buffer error injection and the macro
# datasheets' access rules as assertions
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after synthesis"
