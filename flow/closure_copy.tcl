# ============================================================================
# closure_copy.tcl : routed layout with fill cells, for the closure's fill
# ============================================================================

# The metal fill needs the filler stretches of the final layout, so the
# copy gets its fill cells as finish.tcl places them
read_db $::env(CLOSURE_COPY)
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_db $::env(CLOSURE_COPY)
write_def [file rootname $::env(CLOSURE_COPY)].def
