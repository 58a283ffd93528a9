# ============================================================================
# views.tcl : abstract LEF and one corner's Liberty of a saved stage
# ============================================================================

source flow/$::env(FLOW_DESIGN)/setup.tcl
read_db $build_dir/$::env(FLOW_STAGE).odb

# The timing model is written without the port drivers of the constraints:
# they name the slow library, and a driver counted into every arc would show
# the top a partition slower (or, at hold, faster) than it is.
set text [read [set channel [open $sdc_func]]]
close $channel
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc $build_dir/views/[file rootname [file tail $sdc_func]].nodrive.sdc
set channel [open $view_sdc w]
puts $channel $text
close $channel

# the views come from the routed stage, whose clock latency they carry
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
load_settings
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(FLOW_EXTRACT_TIMING)

write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib

# The partition's port budgets count from the mean clock arrival at its
# registers, which the timing model does not state (it gives the least and
# most latency of its clock tree). The top reads it from this file beside
# the view: its constraints hold the top's share of each budget from it, and
# its clock tree balances its own registers to it.
set channel [open $build_dir/views/${design}_$corner.arrival w]
puts $channel "# ${design}_$corner.arrival: written by flow/common/views.tcl"
puts $channel "# mean clock arrival at the registers of clk, ns, from the clk port"
puts $channel [format "%.4f" [mean_clock_arrival clk]]
close $channel
# The routing stage's Metal1 obstructions round the SRAMs reach past the
# outline; they guide the router only, and would grow the abstract's
# blockages past the partition's edge.
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef

# The top places the one abstract in all four orientations (R0, MY, MX and
# R180), which the abstract allows by declaring both symmetries.
set lef_path $build_dir/views/$design.lef
set channel [open $lef_path]
set text [read $channel]
close $channel
if {![regsub -line {^(\s*)CLASS BLOCK ;$} $text "&\n\\1SYMMETRY X Y ;" text]} {
    error "no CLASS BLOCK line in $lef_path"
}

# The grid's straps and the edge rails' via stacks reach 0.63 um past the
# north and south edges, and the bloated obstructions follow them on every
# layer, over the ports on the north edge, which the top's router then
# cannot reach. On the port layers (Metal2 to Metal5) each obstruction is
# cut back to the outline, and the supply shapes that do reach past it are
# obstructions of their own.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set port_layers {Metal2 Metal3 Metal4 Metal5}
set overhang [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set boxes {}
                foreach via_box [$wire getViaBoxes] {
                    lappend boxes [list [[$via_box getTechLayer] getName] \
                        [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
                }
            } else {
                set boxes [list [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]
            }
            foreach box $boxes {
                lassign $box layer x0 y0 x1 y1
                if {$layer ni $port_layers} continue
                lassign $outline ox0 oy0 ox1 oy1
                if {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} continue
                dict lappend overhang $layer [format "%.3f %.3f %.3f %.3f" \
                    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
            }
        }
    }
}
set clipped {}
set layer ""
set in_obs 0
lassign [lmap value $outline { expr {double($value) / $dbu} }] ox0 oy0 ox1 oy1
foreach line [split $text "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        foreach port_layer $port_layers {
            if {![dict exists $overhang $port_layer]} continue
            lappend clipped "    LAYER $port_layer ;"
            foreach box [lsort -unique [dict get $overhang $port_layer]] {
                lappend clipped "     RECT  $box ;"
            }
        }
        set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obs && $layer in $port_layers && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
        set line [format "%s%s %s %s %s ;" $indent [expr {max($x0, $ox0)}] [expr {max($y0, $oy0)}] \
            [expr {min($x1, $ox1)}] [expr {min($y1, $oy1)}]]
    }
    lappend clipped $line
}
set text [join $clipped "\n"]
set channel [open $lef_path w]
puts -nonewline $channel $text
close $channel
