# ============================================================================
# eco_shift.tcl : hold repair of shift mode on the top's repaired database
# ============================================================================
# The stages time functional mode, where scan_en is held at 0. In shift mode
# scan_en is an input of both clocks, and its budget against acq_clk lets it
# change at acq_clk's mean arrival, some 0.3 ns before the clk leaves behind
# the configuration table's clock gate. This round reads the shift
# constraints alone, in a session of its own, and repairs hold at the slow
# and fast corners. The scan-enable tree of trees.tcl is held from the
# repairs; it is freed for this round only, so that hold buffers can stand on
# its last nets, and held again after.

set hold_corner fast_1p32V_m40C

source flow/fie_top/setup.tcl
source flow/common/eco.tcl

read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc $sdc_shift
load_settings
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

# the nets of the scan-enable tree, held until now
set freed {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [string match scan_en_buffered* [$net getName]]} {
        $net setDoNotTouch 0
        lappend freed $net
    }
}
puts "eco_shift: [llength $freed] nets of the scan-enable tree freed"

report_worst_slack -min
set before [placed_cells]
repair_timing -hold -hold_margin 0.10 -skip_pin_swap

# new cells are legalized with every cell that stood before locked
set locked {}
foreach item $before {
    lassign $item name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
pull_strays 50
join_load_fences
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net $freed {
    $net setDoNotTouch 1
}

estimate_parasitics -placement
report_worst_slack -min
save_stage eco
