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
# Synthesis buffers nets before the cells have places; they go, so that the
# repairs buffer the nets that placement makes long. A buffer that touches a
# port or a tie cell stays: taking out the one between a tied-low scan
# output and its tie cell joined the port to every pin that the tie held,
# which the chain's last flop then drove.
proc synthesis_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_buf_* [$master getName]] || [$inst isDoNotTouch]} continue
        set kept 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial]} continue
            if {[llength [$net getBTerms]] > 0} {
                set kept 1
            }
            foreach other [$net getITerms] {
                if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                    set kept 1
                }
            }
        }
        if {!$kept} {
            lappend found [$inst getName]
        }
    }
    return $found
}
set removable [synthesis_buffers]
if {[llength $removable]} {
    remove_buffers {*}$removable
}
puts "place: [llength $removable] synthesis buffers removed"
global_placement -density $place_density
stitch_chains
source flow/common/trees.tcl
split_tie_nets 8 15.0

# A design that names a least fanout gets buffer trees on its resets and
# test enables ahead of the timing-driven placement and its repairs, which
# keep them (trees.tcl).
if {[info exists fanout_tree_least]} {
    build_fanout_trees $fanout_tree_least 8
}

# ----------------------------------------------------------------------------
# SRAM read registers
# ----------------------------------------------------------------------------
# An SRAM's read path takes most of the period (clock to DOUT 6.4 to 6.7 ns at
# the slow corner), so the register behind each data output stands at the
# SRAM's edge beside that pin, as the specification asks. The placer moved
# some of them to their loads, across the SRAM (the reference's, 190 um
# round it), which took 0.3 ns and crowded the routes at its corners. A
# design that names the data pins gets each register moved beside its pin
# and held there through the timing-driven placement.
proc read_registers {pins} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getType] ne "BLOCK"} continue
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![string match {*DOUT*} $pin]} continue
            set matched 0
            foreach pattern $pins {
                if {[string match $pattern $pin]} {
                    set matched 1
                }
            }
            if {!$matched} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                set register [$load getInst]
                if {[$load isInputSignal] && [[$register getMaster] isSequential]} {
                    lappend found [list $register $iterm $inst]
                }
            }
        }
    }
    return $found
}

proc place_read_registers {pins halo} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set moved {}
    foreach entry [read_registers $pins] {
        lassign $entry register iterm sram
        lassign [$iterm getAvgXY] found x y
        set box [$sram getBBox]
        set gap [expr {round(($halo + 2.0) * $dbu)}]
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set y [expr {[$box yMin] - $gap - [[$register getMaster] getHeight]}]
        } else {
            set y [expr {[$box yMax] + $gap}]
        }
        $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
        lappend moved $register
    }
    detailed_placement
    foreach register $moved {
        $register setPlacementStatus FIRM
    }
    puts "read registers: [llength $moved] beside their SRAM data pins"
    return $moved
}

set held_registers {}
if {[info exists read_register_pins]} {
    set held_registers [place_read_registers $read_register_pins 4.0]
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
# and may aim its swelling of cells at a share of the routing capacity below
# the whole, for a margin where the global route is tight
if {[info exists place_routability_target]} {
    lappend place_modes -routability_target_rc_metric $place_routability_target
}
global_placement {*}$place_modes -density $place_density -incremental
foreach register $held_registers {
    $register setPlacementStatus PLACED
}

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

repair_design {*}$::env(FLOW_REPAIR_CASE_PORTS)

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
