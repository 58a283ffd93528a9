# ============================================================================
# route.tcl : global and detailed routing, antennas and fill
# ============================================================================

# Hold is repaired at the fast corner as well as at the slow one: between
# gated branches of the tree it comes out worse there.
set hold_corner fast_1p32V_m40C

source flow/$::env(FLOW_DESIGN)/setup.tcl
load_stage eco

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Decap cells break rule M1.b of the kit's deck; plain fill cells are clean.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set diode_cell sg13g2_antennanp

# markers in a report of the router or of its congestion
proc count_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# The floorplan laid the platform's tracks, which miss the cells' grid; the
# router takes tracks on that grid. Ports stay where the floorplan put them.
foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
}
source flow/common/tracks.tcl

# ----------------------------------------------------------------------------
# Metal1 beside blocks
# ----------------------------------------------------------------------------
# A block's Metal1 obstruction is one wide shape, which the router keeps at
# the least spacing only (0.20 um on the track beside an SRAM's edge), while
# the wide metal under it in the GDS needs 0.22 um (rule M1.e). Metal1 is
# kept clear for a micron round each block.
proc clear_metal1_round_blocks {halo} {
    set layer  [[ord::get_db_tech] findLayer Metal1]
    set margin [expr {round($halo * $::dbu)}]
    set count  0
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        odb::dbObstruction_create $::block $layer \
            [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
        incr count
    }
    puts "route: Metal1 kept $halo um clear round $count blocks"
}

clear_metal1_round_blocks 1.0

# ----------------------------------------------------------------------------
# Antenna diodes at hardened blocks
# ----------------------------------------------------------------------------
# A hardened block's abstract states no antenna values, so a net across its
# edge can break the rule in the GDS while the checker passes. Each input of
# the block gets a diode beside its pin, and each gate that the block drives
# a diode beside that gate; detailed placement then legalizes them.
proc add_diode {net x y} {
    set master [[ord::get_db] findMaster $::diode_cell]
    set name   "antenna_[$net getId]_[llength [$net getITerms]]"
    set diode  [odb::dbInst_create $::block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    # the trees of resets and test enables are held from the repairs, not
    # from their diodes
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    return $diode
}

proc iterm_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

proc protect_block_pins {masters} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[$iterm isInputSignal]} {
                add_diode $net {*}[iterm_place $iterm]
                incr count
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {$load eq $iterm || ![$load isInputSignal]} continue
                    if {[[[$load getInst] getMaster] isBlock]} continue
                    add_diode $net {*}[iterm_place $load]
                    incr count
                }
            }
        }
    }
    puts "antenna: $count diodes at the pins of [join $masters {, }]"
}

if {[llength $antenna_blocks]} {
    protect_block_pins $antenna_blocks
    global_connect
    detailed_placement
    check_placement -verbose
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The congestion map goes to a report, a marker for each place over its
# adjusted capacity. The router lets a few such places pass where tracks are
# still free; here any marker ends the stage in an error, so that no
# congested design reaches detailed routing.
lassign $route_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer
dict for {layer share} $route_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
# A design may cut the capacity of some layers in regions that it finds in
# the database (route_regions in its setup), each {layer {x0 y0 x1 y1} share}.
if {[llength [info procs route_regions]]} {
    foreach region [route_regions] {
        lassign $region layer box share
        set_global_routing_region_adjustment $box -layer $layer -adjustment $share
        puts "route: $layer capacity cut by [expr {round(100 * $share)}]% in $box"
    }
}

# A global route writes the markers that the database holds, and keeps those
# of an earlier route where it finds none of its own, so they go first.
# The full route after placement may leave at most route_places_over places
# over the adjusted capacity (default none). The adjustments hold back 10 to
# 50% of each layer's tracks, so such a place still has free tracks; it is
# counted and left to the detailed router, whose result allows no violation.
# After the repair's small changes the incremental route is treated alike,
# without a bound.
proc route_globally {args} {
    set incremental [expr {"-end_incremental" in $args}]
    set report $::build_dir/route.congestion.rpt
    file delete $report
    set category [$::block findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    global_route {*}$args -congestion_report_file $report
    set count [count_markers $report]
    set allowed 0
    if {[info exists ::route_places_over]} {
        set allowed $::route_places_over
    }
    if {$count > $allowed && !$incremental} {
        error "global routing left $count congested places over capacity; see $report"
    }
    if {$count} {
        puts "route: global routing left $count places over the adjusted capacity; see $report"
    }
}

# The router ends its rounds early once two gain little; with up to 100 rounds
# it clears the last edges that run one track over.
route_globally -verbose -congestion_iterations 100

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Routed wires move hold into the SRAMs' inputs by up to 0.3 ns; the margin
# is that of the clock tree stage. Sign-off extracts the slow corner with its
# largest RC, some 11% over the flow's rules, so slew and load keep 15% in
# hand and setup 0.15 ns (sign-off read 0.13 ns less than the flow on the
# partition's twiddle multiply). Cells that the repair adds or resizes are legalized and their nets
# routed again.
set hold_margin  0.10
set setup_margin 0.15
set limit_margin 15

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin -hold -hold_margin $hold_margin -skip_pin_swap
detailed_placement
check_placement -verbose
route_globally -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_antennas $diode_cell -ratio_margin $antenna_margin
puts "antenna: [check_antennas] nets over the ratio after global routing"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route -output_drc $build_dir/route.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

puts "route: [count_markers $build_dir/route.drc.rpt] router violations"

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# A net that the router leads round crowded places can carry many times the
# load of its global route; the repair reroutes or buffers it and routes
# the change again.
repair_routed_wires setup_margin $setup_margin hold_margin $hold_margin \
    rules $platform_dir/rcx_patterns.rules layers [list $bottom_layer $top_layer]

# That repair mends slew and load only past their limits, by the flow's
# rules; a last round keeps the margin on extracted wires and routes the
# cells it adds.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(FLOW_EXTRACT_TIMING)
global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
detailed_placement
route_globally -end_incremental
detailed_route -output_drc $build_dir/route.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
puts "route: [count_markers $build_dir/route.drc.rpt] router violations after repair"

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# The database and DEF are written after the last detailed route and before
# the extraction of the reports, which drops the router's patches.
save_stage route

proc signal_wire_length {} {
    set total 0
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr total [$wire getLength]
        }
    }
    expr {double($total) / $::dbu}
}
puts [format "route: signal wire length %.0f um" [signal_wire_length]]
puts "route: [wiring_faults] wiring faults"
puts "antenna: [check_antennas -report_file $build_dir/route.antenna.rpt] nets over the ratio after detailed routing"

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(FLOW_EXTRACT_TIMING)
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/route.setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/route.hold.rpt
