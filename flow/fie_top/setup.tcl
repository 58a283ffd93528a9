# ============================================================================
# setup.tcl : top libraries, partition views, constraints and build folder
# ============================================================================

source flow/common/kit.tcl

set design    fie_top
set build_dir build/fie_top
set sdc_func  constraints/fie_top/func.sdc
set sdc_shift constraints/fie_top/shift.sdc

# the partition's abstract and its timing model at this stage's corner
set part_views build/fie_part/views
set block_lefs [list $part_views/fie_part.lef]
set block_libs [list $part_views/fie_part_$corner.lib]

source flow/common/setup.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chain c (0 to 7) enters partition c/2 at its chain c%2, as the RTL wires
# it, and leaves the partition through a top segment that ends at the south
# edge beside the scan outputs; chain 8 takes the other clk flops and chain 9
# the acq_clk flops. No chain mixes clocks, so none needs a lockup latch.
proc clock_flops {clock} {
    set block [ord::get_db_block]
    set found {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

proc stitch_chains {} {
    set synchronizers {*sync* *reset*}
    set segments [split_even [snake_order [clock_flops clk] 40.0] 9]
    for {set chain 0} {$chain < 8} {incr chain} {
        set part [[ord::get_db_block] findInst "u_part[expr {$chain / 2}]"]
        set exit [$part findITerm "scan_out\[[expr {$chain % 2}]\]"]
        set exit_net [$exit getNet]
        if {$exit_net eq "NULL"} {
            set exit_net [odb::dbNet_create [ord::get_db_block] "[$part getName]_scan_out_[expr {$chain % 2}]"]
            $exit connect $exit_net
        }
        set segment [lreverse [lindex $segments $chain]]
        drive_port "scan_out\[$chain\]" [link_segment $exit_net $segment $synchronizers]
    }
    set segment [lreverse [lindex $segments 8]]
    drive_port "scan_out\[8\]" [link_segment [port_net "scan_in\[8\]"] $segment $synchronizers]
    set segment [lreverse [snake_order [clock_flops acq_clk] 40.0]]
    drive_port "scan_out\[9\]" [link_segment [port_net "scan_in\[9\]"] $segment $synchronizers]
}

# At a density of 0.75 or 0.70 the placer left dense clusters (the window
# table, the partitions' control registers) beside the port windows, and its
# wire length moved by 10% from one small change to the next; 0.65 with its
# routability mode spreads them. The band and the windows left the global
# route one to three tracks over in a few places beside u_part1's window,
# whatever the band's height (46 to 52 rows): the placer's swelling of cells
# aims at 85% of the routing capacity, which leaves a margin there.
set place_density     0.65
set place_routability 1
set place_routability_target 0.85

# The core reset, scan_en and test_mode reach thousands of flops across the
# die: they get buffer trees of 8 loads a buffer, the library's fanout
# limit, before the repair.
set fanout_tree_least 256

# The result port's registers stand beside its pins, under the keep-out, and
# draw the formatter's logic up the pocket.
set port_register_ports {res_*}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals on Metal1 to TopMetal1, over the top's own areas; TopMetal2 carries
# the grid. The partition's abstract states no antenna values, so its pins
# get diodes. The band's routes run east and west on Metal1, Metal3 and
# Metal5. Beside u_part1's window, the farthest from the crossbar, its 136
# routes come in along the band's first rows, which carried some 35 routes
# each where the rows above carried 20; with half of Metal1 and a quarter of
# Metal3 held back they ran one to eight tracks over, whatever the band's
# height. The band's cells leave Metal1 free between their pins and Metal3
# almost free, and the detailed router closed every such layout clean: the
# top holds back 20% of Metal1 and 15% of Metal3. With these settings the
# global route ended with none over at placement densities of 0.64, 0.65 and
# 0.66.
set route_layers     {Metal1 TopMetal1}
set route_adjustment {
    Metal1    0.20
    Metal2    0.25
    Metal3    0.15
    Metal4    0.10
    Metal5    0.10
    TopMetal1 0.10
}
set antenna_margin   30
set antenna_blocks   {fie_part}
