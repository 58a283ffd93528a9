# ============================================================================
# setup.tcl : partition libraries, constraints and build folder
# ============================================================================

source flow/common/kit.tcl

set design    fie_part
set build_dir build/fie_part
set sdc_func  constraints/fie_part/func.sdc
set sdc_shift constraints/fie_part/shift.sdc

set block_lefs $sram_lefs
set block_libs $sram_libs

source flow/common/setup.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Two chains on clk, split in placement order; the reset synchronizer's flop
# never ends one.
proc stitch_chains {} {
    set order  [snake_order [scan_flops] 40.0]
    set chains [split_even $order 2]
    for {set chain 0} {$chain < 2} {incr chain} {
        set tail [link_segment [port_net "scan_in\[$chain\]"] [lindex $chains $chain] {*reset*}]
        drive_port "scan_out\[$chain\]" $tail
    }
}

# At one sample a cycle the partition is 964 um high, and the north-south routes
# past the reference SRAM's east corner ran one track over on Metal2 and Metal4
# at a density of 0.70 and 0.66. The placer's routability mode spreads the
# cells there.
set place_density   0.70
set place_routability 1

# The scan enable (after its delay cell) and the reset reach some 3,900 and
# 1,000 flops: they get buffer trees of 8 loads a buffer, the library's
# fanout limit, ahead of the timing-driven placement, whose own repair built
# the scan enable's with 657 buffers.
set fanout_tree_least 256

# The registers behind the SRAMs' data outputs stand beside those pins.
set read_register_pins {A_DOUT* B_DOUT*}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals on Metal1 to Metal5; TopMetal1 carries the grid and the supply pins.
# Capacity is held back most on the lower layers, where pins crowd, which
# shortens detailed routing.
set route_layers     {Metal1 Metal5}
set route_adjustment {
    Metal1 0.50
    Metal2 0.30
    Metal3 0.25
    Metal4 0.10
    Metal5 0.15
}
set antenna_margin   30

# The delay cell after scan_en (floorplan.tcl) leaves shift-mode hold at
# about 0.10 ns before the routed repair, which keeps that much.
set shift_hold_margin 0.10

set antenna_blocks   {}
