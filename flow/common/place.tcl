# ============================================================================
# place.tcl : scan stitching, global and detailed placement
# ============================================================================

source flow/$::env(FLOW_DESIGN)/setup.tcl
source flow/common/scan.tcl
source flow/common/fences.tcl
load_stage floorplan

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
global_placement -density $place_density
stitch_chains

# A design that names a least fanout gets buffer trees on its resets and
# test enables ahead of the timing-driven placement and its repairs, which
# keep them (trees.tcl).
if {[info exists fanout_tree_least]} {
    source flow/common/trees.tcl
    build_fanout_trees $fanout_tree_least 8
}

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
# A design that sets place_routability also lets the placer spread cells where
# its own congestion estimate runs over.
set place_modes {-timing_driven}
if {[info exists place_routability] && $place_routability} {
    lappend place_modes -routability_driven
}
global_placement {*}$place_modes -density $place_density -incremental

# ----------------------------------------------------------------------------
# Port registers beside their pins
# ----------------------------------------------------------------------------
# A design may name ports whose registers stand beside their pins: the
# register that drives an output, through buffers, goes 10 um inside the die
# from its pin, and legalization finds it a row there.
proc register_behind {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [register_behind [[$inst findITerm A] getNet]]
        }
    }
    return ""
}

proc place_port_registers {patterns} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set inset [expr {round(10 * $dbu)}]
    set moved 0
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "OUTPUT"} continue
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$port getName]]} {
                set matched 1
            }
        }
        if {!$matched} continue
        set register [register_behind [$port getNet]]
        if {$register eq ""} continue
        set box [$port getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + $inset), [$die xMax] - $inset)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + $inset), [$die yMax] - $inset)}]
        $register setLocation $x $y
        incr moved
    }
    puts "ports: $moved output registers beside their pins"
}

if {[info exists port_register_ports]} {
    place_port_registers $port_register_ports
}

estimate_parasitics -placement
buffer_ports

# The port buffering leaves out inputs under case analysis, so the scan and
# test enables get their port buffer here; repair then builds their trees.
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
    set net [$block findNet $port]
    if {$net eq "NULL"} continue
    set loads  [$net getITerms]
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [$master getName]]} continue
    insert_buffer -buffer_cell sg13g2_buf_8 -net $port -buffer_name ${port}_port -net_name ${port}_buffered
}

# Later repairs restructure the buffered nets only, so every input port
# keeps its buffer (the timing repair otherwise takes some out again).
foreach port [get_ports -filter "direction == input"] {
    set net [$block findNet [get_name $port]]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set master [[[lindex [$net getITerms] 0] getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
        set_dont_touch [get_nets [get_name $port]]
    }
}

repair_design -case_ports

# Paths that placement stretched, through cells and long wires, are repaired
# here with ideal clocks; hold waits for the clock tree.
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
pull_strays 50
join_load_fences
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
save_stage place

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/place.setup.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build_dir/place.paths.rpt
report_design_area
