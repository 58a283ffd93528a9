# ============================================================================
# eco.tcl : timing repair round on a saved database
# ============================================================================

source flow/common/fences.tcl

# Cells that stand before the round are locked while the new and resized
# cells are legalized, so that nothing else moves, and freed again after.
proc placed_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend found [list [$inst getName] [[$inst getMaster] getName]]
        }
    }
    return $found
}

proc repair_round {hold_margin} {
    set before [placed_cells]
    repair_timing -setup -hold -hold_margin $hold_margin -skip_pin_swap

    set moved {}
    # the repair may remove buffers, so cells are found again by name
    set block [ord::get_db_block]
    foreach item $before {
        lassign $item name master
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend moved $inst
        }
    }
    pull_strays 50
    join_load_fences
    detailed_placement
    foreach inst $moved {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
