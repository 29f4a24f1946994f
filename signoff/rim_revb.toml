# ============================================================================
# rim_revb.toml : RIM sign-off configuration, revision B
# ============================================================================

include = ["signoff/rim.limits.toml", "signoff/rim_power.toml", "signoff/rim_common.toml"]
design  = "build/revb/design.json"
patience = 4

# The ECO's final database and its start; -D judges a trial
[vars]
odb   = "build/revb/final.odb"
start = "build/rim/final.odb"

[files]
synth = "build/revb/synth.v"
odb   = "$odb"
gds   = "build/revb/final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# The ECO edits revision A's final layout in place. The new register joins
# an existing clock leaf, so the clock tree gains one sink.
[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_projection/sample_uncorrectable$_DFF_P_"]
reason = "the flag register that aligns the uncorrectable flag with the samples is the ECO's one new clock sink"

# ============================================================================
# ECO targets
# ============================================================================

# At most 150 cells added or moved, repair buffers included
[[goal]]
figure = "eco_cells_added_or_moved"
value  = "cells_added + cells_moved"
max    = 150
