# ============================================================================
# scan_replace.tcl : swap every flip-flop for its scan twin
# ============================================================================

set stage_input 2_floorplan.odb
source $::env(RIM_ROOT)/flow/setup.tcl

set block [ord::get_db_block]

# Runs ahead of the power grid, since scan_replace crashes on this kit once
# the grid is built.
scan_replace

# No plain flip-flop may remain
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm SCE] eq "NULL"} {
        puts "not replaced: [$inst getName] ([$master getName])"
        incr plain
    }
}
if {$plain} {
    error "$plain flip-flops have no scan twin"
}

write_db $build/3_scan.odb
