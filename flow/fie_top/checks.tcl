# ============================================================================
# checks.tcl : top floorplan and scan targets
# ============================================================================

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# Under 7 mm2 with the keep-out, at 1.5:1 to 1.7:1 (FLOW_DIE_LIMIT sets
# another area limit, for the run that must fail)
set die_limit 7.0e6
if {[info exists ::env(FLOW_DIE_LIMIT)]} {
    set die_limit $::env(FLOW_DIE_LIMIT)
}
check "die area" {
    lassign [die_box] x0 y0 x1 y1
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set status [pending_verdict [expr {$area <= $die_limit}] die_area]
    if {[info exists ::env(FLOW_DIE_LIMIT)]} {
        set status [verdict [expr {$area <= $die_limit}]]
    }
    report $status "die area" \
        [format "%.2f x %.2f um, %.3f mm2" [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {$area / 1e6}]] \
        [format "at most %.3f mm2" [expr {$die_limit / 1e6}]]
}
check "die aspect" {
    lassign [die_box] x0 y0 x1 y1
    set aspect [expr {($x1 - $x0) / ($y1 - $y0)}]
    report [pending_verdict [expr {$aspect >= 1.5 && $aspect <= 1.7}] die_aspect] "die aspect" \
        [format "%.3f:1" $aspect] "1.5:1 to 1.7:1"
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# One abstract in four orientations, each window at the partition's inner
# corner on the band
check_macro_orientation {
    u_part0 R0
    u_part1 MY
    u_part2 MX
    u_part3 R180
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The regions between the placed partitions, as the floorplan lays them out:
# the south column between u_part0 and u_part1, the pocket east of u_part3
# under the keep-out, and the middle band across the die.
lassign [die_box]               die_x0 die_y0 die_x1 die_y1
lassign [instance_box u_part0]  south_west_x0 south_west_y0 south_west_x1 south_west_y1
lassign [instance_box u_part1]  south_east_x0 south_east_y0 south_east_x1 south_east_y1
lassign [instance_box u_part2]  north_west_x0 north_west_y0 north_west_x1 north_west_y1
lassign [instance_box u_part3]  north_east_x0 north_east_y0 north_east_x1 north_east_y1

set keep_out 300.0
set band_low  [expr {max($south_west_y1, $south_east_y1)}]
set band_high [expr {min($north_west_y0, $north_east_y0)}]

set south_column [list $south_west_x1 $die_y0 $south_east_x0 $band_low]
set pocket       [list $north_east_x1 $band_high $die_x1 [expr {$die_y1 - $keep_out}]]
set middle_band  [list $die_x0 $band_low $die_x1 $band_high]

# At most 70% cell area after placement and after routing (FLOW_FILL_LIMIT
# sets another limit, for the run that must fail).
set fill_limit 0.70
if {[info exists ::env(FLOW_FILL_LIMIT)]} {
    set fill_limit $::env(FLOW_FILL_LIMIT)
}
check_region_fill "south column"      $south_column $fill_limit
check_region_fill "north-east pocket" $pocket       $fill_limit
check_region_fill "middle band"       $middle_band  $fill_limit
check_fence_fill $fill_limit

# ----------------------------------------------------------------------------
# Channels and keep-out
# ----------------------------------------------------------------------------
# Pieces of 100 um along each strip
check_channels 40.0 100.0
check_keep_out $keep_out $keep_out north-east TopMetal2

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Acquisition at the middle band, results beside the result fence, clocks,
# resets and test ports under the south column
set result_fence [box_um [lindex [[$block findRegion result_pocket] getBoundaries] 0]]

check_pin_side "acquisition" {acq_tdata* acq_tvalid acq_tlast acq_tready} west $band_low $band_high
check_pin_side "results" res_* east [lindex $result_fence 1] [lindex $result_fence 3]
check_pin_side "clock, reset, test" {clk acq_clk rst_n acq_rst_n scan_en test_mode scan_in* scan_out*} \
    south $south_west_x1 $south_east_x0
check_pins_grouped

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
check_routing_layer TopMetal1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
check_scan 10
