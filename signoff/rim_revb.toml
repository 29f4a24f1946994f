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
gds   = "build/revb/final_filled.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# The ECO changes metal only: the base layers of revision A's final layout,
# its cells, places, fill, clock tree, ports and pins stay as they are. The
# flag register is a spare of the base with revision B's register name.
[frozen]
start = "$start"
keep  = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# ============================================================================
# ECO targets
# ============================================================================

# At most 150 cells added or moved, repair buffers included
[[goal]]
figure = "eco_cells_added_or_moved"
value  = "cells_added + cells_moved"
max    = 150
