# ============================================================================
# xtalk.tcl : crosstalk ECO of the quiet nets on a routed level
# ============================================================================
# Runs in the ECO's folder (eco/eco.mk), where build/ holds the ECO's
# databases. FLOW_ECO_BASE names the released routed database that it starts
# from, FLOW_XTALK_THRESHOLD the glitch threshold as a share of the supply,
# FLOW_XTALK_CURE the cure: 'spacing' (a non-default rule of double spacing
# on every flagged net, metal alone) or 'trees' (stronger drivers, split
# tie nets and split long nets on the reset, clock and scan-enable trees).
# Each round extracts the layout as sign-off does and again with its
# couplings kept, runs the glitch measure (tests/noise/glitch.py) at both
# corners, cures the nets over the selection share, then places and routes
# what changed, up to 16 rounds; the rounds end sooner when no net is left,
# or when a round changes none (clock nets under the threshold are left as
# they are). The result is the stage 'xtalk'.

# Both corners are loaded; the measure reads each corner's aggressor edges
# and holding resistances.
set hold_corner fast_1p32V_m40C

source flow/$::env(FLOW_DESIGN)/setup.tcl
source flow/common/trees.tcl
source tests/noise/quiet_nets.tcl

set base      $::env(FLOW_ECO_BASE)
set threshold $::env(FLOW_XTALK_THRESHOLD)
set cure      $::env(FLOW_XTALK_CURE)
set rounds    16

# The via resistances of the technology LEF, read before the database,
# whose vias carry the platform's wire values, a tenth of them
# (flow/common/parasitics.tcl).
set lef_vias {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        dict set lef_vias [$layer getName] [$layer getResistance]
    }
}

if {[info exists ::env(FLOW_XTALK_NETS)] || [info exists ::env(FLOW_XTALK_PATHS)]} {
    read_db $build_dir/xtalk.odb
} else {
    read_db $base
}
read_sdc $sdc_func
load_settings
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
lassign $route_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer
dict for {layer share} $route_adjustment {
    set_global_routing_layer_adjustment $layer $share
}

# The measure takes each net's capacitance and resistance from an
# extraction made as sign-off makes its own: the kit's rules, the technology
# LEF's via resistances, and the capacitance scaled for each corner by the
# SPEF's unit (1.12 at the slow corner, 0.88 at the fast one, as in
# flow/common/parasitics.tcl). The database's via values would give a long
# net some a third of sign-off's wire path. The coupling tables, one a corner
# with that corner's aggressor edges, come from a second extraction with the
# database's via values and the couplings kept by pairs, as make glitch
# takes them (tests/noise/couplings.tcl). Nets are cured down to 0.9 of
# the threshold, for the differences left between this extraction and
# sign-off's.
set selection [expr {0.9 * $threshold}]
set holding   runs/noise_holding.txt
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_scales {slow 1.12 fast 0.88}
set side_corners  [dict create slow $corner fast $hold_corner]

# ----------------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------------
proc set_via_resistances {values} {
    dict for {name ohms} $values {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
}

# A copy of a SPEF with its capacitance unit scaled
proc scaled_spef {path scale out} {
    set in [open $path]
    set channel [open $out w]
    set done 0
    while {[gets $in line] >= 0} {
        if {!$done && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)$} $line -> value unit]} {
            set line [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
            set done 1
        }
        puts $channel $line
    }
    close $in
    close $channel
    if {!$done} {
        error "xtalk: $path has no *C_UNIT line"
    }
}

proc measure {round} {
    set classes [quiet_net_classes]
    set prefix $::build_dir/xtalk_round$round
    set database_vias {}
    foreach name [dict keys $::lef_vias] {
        dict set database_vias $name [[[ord::get_db_tech] findLayer $name] getResistance]
    }
    set_via_resistances $::lef_vias
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $prefix.spef
    set_via_resistances $database_vias
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}$::env(FLOW_EXTRACT_COUPLINGS)
    set flagged [dict create]
    dict for {side scale} $::corner_scales {
        set ::edge_scene [dict get $::side_corners $side]
        write_coupling_table $classes $prefix.couplings_$side.tsv "round $round of the crosstalk ECO, $side corner"
        scaled_spef $prefix.spef $scale $prefix.$side.spef
        set label "$::design round $round $side"
        file delete $prefix.glitch_$side.txt
        # glitch.py exits 1 where nets are over the selection share, which
        # the summary line tells from a measure that did not run
        catch {
            exec python3 tests/noise/glitch.py --couplings $prefix.couplings_$side.tsv --spef $prefix.$side.spef \
                --liberty [view_at $::cell_lib $::edge_scene] --holding $::holding --corner $side --threshold $::selection \
                --label $label --table $prefix.glitch_$side.txt --top 0
        } said
        puts $said
        if {[string first "glitch: $label: " $said] < 0} {
            error "xtalk: the glitch measure of $label did not run"
        }
        unset ::edge_scene
        file delete $prefix.$side.spef
        set channel [open $prefix.glitch_$side.txt]
        foreach line [split [read $channel] "\n"] {
            set fields [split $line "\t"]
            if {[llength $fields] != 11 || [lindex $fields 10] ne "OVER"} continue
            set name [lindex $fields 0]
            if {![dict exists $flagged $name] || [lindex [dict get $flagged $name] 9] < [lindex $fields 9]} {
                dict set flagged $name $fields
            }
        }
        close $channel
    }
    file delete $prefix.spef
    return [lsort -real -decreasing -index 9 [dict values $flagged]]
}

# ----------------------------------------------------------------------------
# Cures
# ----------------------------------------------------------------------------
# A new cell stays out of the floorplan's fences, whose fill is held to 70%
# with their own cells (flow/fie_top/floorplan.tcl): a place inside one
# moves 3 um past its nearest edge.
proc outside_fences {x y} {
    set margin [expr {round(3.0 * $::dbu)}]
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
            set ways [list [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
                [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
            set core [$::block getCoreArea]
            set best ""
            foreach way [lsort -real -index 0 $ways] {
                lassign $way distance nx ny
                if {$nx >= [$core xMin] && $nx <= [$core xMax] && $ny >= [$core yMin] && $ny <= [$core yMax]} {
                    set best [list $nx $ny]
                    break
                }
            }
            if {$best ne ""} {
                lassign $best x y
            }
        }
    }
    return [list $x $y]
}

# A new cell also stays off the macros (the partitions at the top, the
# SRAMs in the partition), which have no rows: a place over one moves 3 um
# past its nearest edge that lies in the core. The middle of a group of loads
# on two sides of a partition lies over it, and the legalizer put a buffer
# meant for such a place up to 650 um away, where its net was exposed again.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc outside_macros {x y} {
    set margin [expr {round(3.0 * $::dbu)}]
    set core [$::block getCoreArea]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        set ways [list [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
            [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
        foreach way [lsort -real -index 0 $ways] {
            lassign $way distance nx ny
            if {$nx >= [$core xMin] && $nx <= [$core xMax] && $ny >= [$core yMin] && $ny <= [$core yMax]} {
                lassign [list $nx $ny] x y
                break
            }
        }
    }
    return [list $x $y]
}

# A place for a new cell: off the fences and the macros. Abutted macros and
# a fence beside a macro can send a place from one to the other, so the
# moves repeat until the place stays.
proc free_place {x y} {
    for {set turn 0} {$turn < 4} {incr turn} {
        lassign [outside_macros {*}[outside_fences $x $y]] nx ny
        if {$nx == $x && $ny == $y} break
        lassign [list $nx $ny] x y
    }
    return [list $x $y]
}

set changed_insts [dict create]
set touched_nets  [dict create]
set added 0

proc touch_inst {inst} {
    dict set ::changed_insts [$inst getName] 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set ::touched_nets [$net getName] 1
        }
    }
}

proc free_net {net} {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}

proc loads_of {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [pin_point $iterm] x y
        lappend items [list [$iterm getInst] [$iterm getMTerm] $x $y]
    }
    return $items
}

# The pins of a tie net in groups within a short span, each group with a tie
# cell of its own at its middle; the group nearest the old tie keeps it.
set tie_span 12.0

# the longest way between repeaters on a long quiet net, and on a clock
# trunk, in um
set repeat_span 250.0
set clock_repeat_span 600.0
proc near_groups {items limit span} {
    set left [lsort -integer -index 2 $items]
    set groups {}
    while {[llength $left] > 0} {
        set first [lindex $left 0]
        set group [list $first]
        set rest {}
        foreach item [lrange $left 1 end] {
            if {[llength $group] < $limit && abs([lindex $item 2] - [lindex $first 2]) <= $span
                    && abs([lindex $item 3] - [lindex $first 3]) <= $span} {
                lappend group $item
            } else {
                lappend rest $item
            }
        }
        lappend groups $group
        set left $rest
    }
    return $groups
}

proc split_tie {net} {
    set driver [driver_of $net]
    set tie    [$driver getInst]
    set master [$tie getMaster]
    set output [[$driver getMTerm] getName]
    free_net $net
    lassign [$tie getLocation] tx ty
    set groups [near_groups [loads_of $net] 8 [expr {round($::tie_span * $::dbu)}]]
    set nearest -1
    set nearest_distance -1
    set index 0
    foreach group $groups {
        foreach item $group {
            set distance [expr {abs([lindex $item 2] - $tx) + abs([lindex $item 3] - $ty)}]
            if {$nearest < 0 || $distance < $nearest_distance} {
                lassign [list $index $distance] nearest nearest_distance
            }
        }
        incr index
    }
    set index 0
    foreach group $groups {
        if {$index == $nearest} {
            incr index
            continue
        }
        incr index
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 3 }]] / double([llength $group]))}]
        lassign [free_place $x $y] x y
        set name "xtalk_tie_[incr ::added]"
        set cell [odb::dbInst_create $::block $master $name]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set new_net [odb::dbNet_create $::block ${name}_net]
        foreach item $group {
            lassign $item inst mterm
            [$inst findITerm [$mterm getName]] disconnect
            [$inst findITerm [$mterm getName]] connect $new_net
        }
        [$cell findITerm $output] connect $new_net
        touch_inst $cell
    }
    dict set ::touched_nets [$net getName] 1
}

# A buffer or inverter of the same kind at size 4, or 8 if it is 4 already
# or if asked for; a buffer of size 8 goes to 16 where asked for (largest 16)
proc upsize {inst {least 4} {largest 8}} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $name -> kind size]} {
        return 0
    }
    if {$size >= 8 && !($size == 8 && $largest == 16 && $kind eq "sg13g2_buf")} {
        return 0
    }
    set size [expr {$size < $least ? $least : ($size < 8 ? 8 : 16)}]
    $inst swapMaster [[ord::get_db] findMaster ${kind}_$size]
    touch_inst $inst
    return 1
}

# A strong buffer right after a driver that is no buffer (a port, a
# multiplexer or a clock gate), so that the net beyond it is held firmly
proc buffer_driver {net} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        lassign [pin_point $driver] x y
    } else {
        lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
    }
    lassign [free_place $x $y] x y
    free_net $net
    set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
        -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] -buffer_name xtalk_buf -net_name xtalk_net]
    touch_inst [$::block findInst [get_name $buffer]]
    dict set ::touched_nets [$net getName] 1
    incr ::added
    return 1
}

# The half of the loads farther from the driver gets a buffer of its own
proc split_far_half {net {cell sg13g2_buf_8} {span ""}} {
    if {$span eq ""} {
        set span $::repeat_span
    }
    set driver [driver_of $net]
    set items  [loads_of $net]
    if {[llength $items] == 0} {
        return 0
    }
    if {$driver ne "NULL"} {
        lassign [pin_point $driver] dx dy
    } else {
        lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found dx dy
    }
    # a lone load far off gets a repeater halfway
    if {[llength $items] == 1} {
        set halves [list $items]
    } else {
        set halves [split_groups $items [expr {([llength $items] + 1) / 2}]]
    }
    set far {}
    set far_distance -1
    foreach half $halves {
        set cx [expr {[tcl::mathop::+ {*}[lmap item $half { lindex $item 2 }]] / double([llength $half])}]
        set cy [expr {[tcl::mathop::+ {*}[lmap item $half { lindex $item 3 }]] / double([llength $half])}]
        set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$distance > $far_distance} {
            lassign [list $half $distance $cx $cy] far far_distance fx fy
        }
    }
    # A far group that is compact next to its distance gets a chain of
    # repeaters along its route, one every repeat_span of wire; a spread one
    # a buffer at its middle.
    set xs [lmap item $far { lindex $item 2 }]
    set ys [lmap item $far { lindex $item 3 }]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set places [list [list $fx $fy]]
    if {2 * $spread < $far_distance} {
        set length [expr {[$net getWire] eq "NULL" ? $far_distance : [[$net getWire] getLength]}]
        set count [expr {max(1, int(ceil(max($length, $far_distance) / ($span * $::dbu))) - 1)}]
        set shares {}
        for {set index $count} {$index >= 1} {incr index -1} {
            lappend shares [expr {double($index) / ($count + 1)}]
        }
        set places [route_points $net $dx $dy $fx $fy $shares]
        if {[llength $places] == 0} {
            foreach share $shares {
                lappend places [list [expr {$dx + $share * ($fx - $dx)}] [expr {$dy + $share * ($fy - $dy)}]]
            }
        }
    }
    free_net $net
    set pins [lmap item $far { load_pin {*}[lrange $item 0 1] }]
    foreach place $places {
        lassign [free_place {*}$place] x y
        set buffer [insert_buffer -load_pins $pins -buffer_cell $cell \
            -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] -buffer_name xtalk_buf -net_name xtalk_net]
        set inst [$::block findInst [get_name $buffer]]
        touch_inst $inst
        set pins [list [load_pin $inst [[$inst getMaster] findMTerm A]]]
        incr ::added
    }
    return 1
}

# Points along a net's routed wire, at the given shares of the way from the
# point (x0, y0) to the point (x1, y1), in database units. The wire's pieces
# are joined where they touch, and the way to each is the length of wire
# before it. A route that goes round a macro keeps its repeaters on it.
proc route_points {net x0 y0 x1 y1 shares} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set pieces {}
    foreach shape [wire_shapes $wire] {
        lassign $shape via layer left bottom right top
        if {$via} continue
        lappend pieces [list $left $bottom $right $top]
    }
    set count [llength $pieces]
    if {$count == 0} {
        return {}
    }
    set slack [expr {round(0.3 * $::dbu)}]
    proc nearest_piece {pieces x y} {
        set best 0
        set best_distance -1
        set index 0
        foreach piece $pieces {
            lassign $piece xl yl xh yh
            set distance [expr {max($xl - $x, 0, $x - $xh) + max($yl - $y, 0, $y - $yh)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                lassign [list $index $distance] best best_distance
            }
            incr index
        }
        return $best
    }
    set start [nearest_piece $pieces $x0 $y0]
    set end   [nearest_piece $pieces $x1 $y1]
    set way [lrepeat $count -1]
    lset way $start 0
    set queue [list $start]
    while {[llength $queue] > 0} {
        set index [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lassign [lindex $pieces $index] xl yl xh yh
        set here [expr {[lindex $way $index] + max($xh - $xl, $yh - $yl)}]
        for {set other 0} {$other < $count} {incr other} {
            lassign [lindex $pieces $other] ol ob oh ot
            if {$ol > $xh + $slack || $oh < $xl - $slack || $ob > $yh + $slack || $ot < $yl - $slack} continue
            if {[lindex $way $other] < 0 || [lindex $way $other] > $here} {
                lset way $other $here
                lappend queue $other
            }
        }
    }
    set total [lindex $way $end]
    if {$total <= 0} {
        return {}
    }
    set points {}
    foreach share $shares {
        set target [expr {$share * $total}]
        set best -1
        set best_gap -1
        for {set index 0} {$index < $count} {incr index} {
            if {[lindex $way $index] < 0} continue
            set gap [expr {abs([lindex $way $index] - $target)}]
            if {$best_gap < 0 || $gap < $best_gap} {
                lassign [list $index $gap] best best_gap
            }
        }
        lassign [lindex $pieces $best] xl yl xh yh
        lappend points [list [expr {($xl + $xh) / 2}] [expr {($yl + $yh) / 2}]]
    }
    return $points
}

# A net whose peak comes mostly from its driver gets a stronger one; one whose
# wire path dominates, or whose driver is strong already, is split.
proc cure_net {fields} {
    lassign $fields name classes driver holding total coupled edge pin path peak
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        return 0
    }
    if {$::cure eq "spacing"} {
        return 0
    }
    set master [lindex [split $driver /] end]
    if {[string match sg13g2_tie* $master]} {
        split_tie $net
        return 1
    }
    # A clock net keeps its route and the depth of its tree where it can, so
    # that the tree's balance and the partitions' clock arrival stand: it
    # gets double spacing where its tree gave it no rule, then a driver of
    # size 8. One that stays over the threshold itself, not only over the
    # selection, is split with buffers of size 16, placed along its route
    # every clock_repeat_span of wire towards the far group of its loads;
    # the repair round after the cure mends the hold that the later edge of
    # that branch costs. Routing a clock net again on the highest layers or
    # with triple spacing made the top's worse, and a cloned driver moved the
    # load onto the clock port's net (runs/runs.rst, section 17).
    if {"clock" in [split $classes ,]} {
        if {[$net getNonDefaultRule] eq "NULL"} {
            space_net $name
            return 0
        }
        set source [driver_of $net]
        if {$source ne "NULL" && [upsize [$source getInst] 8]} {
            return 1
        }
        if {$peak > $::threshold} {
            return [split_far_half $net sg13g2_buf_16 $::clock_repeat_span]
        }
        puts "xtalk: $name, a clock net under the threshold, is left as it is"
        return 0
    }
    # A scan enable's tree is slow on purpose, for shift-mode hold: it is
    # split, which adds a stage, and its drivers keep their size.
    # A repeater of size 8 whose holding resistance still exceeds its wire
    # path's goes to size 16: splitting such a net, mostly coupled along its
    # whole length, only moved its exposure to the new repeater's net, round
    # after round, on the top of release 1.5.
    set source [driver_of $net]
    if {$holding > $path && $classes ne "scan_enable"} {
        if {$source ne "NULL" && [upsize [$source getInst] 4 16]} {
            return 1
        }
        if {$source eq "NULL" || ![is_repeater $master]} {
            return [buffer_driver $net]
        }
    }
    # A net whose driver is of size 16 already gets double spacing before it
    # is split: on the top of release 1.5 a reset net behind a buffer of size
    # 16, two thirds of its load coupled, stayed over the selection through
    # five splits, each of which left the same wire to the new repeater.
    if {[string match *_16 $master] && [$net getNonDefaultRule] eq "NULL"} {
        space_net $name
        return 0
    }
    return [split_far_half $net]
}

proc space_net {name} {
    if {[[ord::get_db_block] findNonDefaultRule xtalk_spacing] eq "NULL"} {
        create_ndr -name xtalk_spacing -spacing *2
    }
    assign_ndr -ndr xtalk_spacing -net $name
    dict set ::touched_nets $name 1
}

# ----------------------------------------------------------------------------
# Placement and routing of a round
# ----------------------------------------------------------------------------
proc place_and_route {} {
    # only new and resized cells move
    set held {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::changed_insts [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach name [dict keys $::changed_insts] {
        touch_inst [$::block findInst $name]
    }
    foreach name [dict keys $::touched_nets] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $::build_dir/xtalk.congestion.rpt
    detailed_route -output_drc $::build_dir/xtalk.drc.rpt \
        -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# FLOW_XTALK_NETS names nets that the router's own estimate still finds
# exposed (its warning of reset nets that neighbours could flip,
# tests/noise/tool_noise.tcl) after the rounds: such a
# session reads the stage 'xtalk' again, gives each a driver of size 8 and
# repeaters along its route, and writes the stage anew.
set tool_nets {}
if {[info exists ::env(FLOW_XTALK_NETS)]} {
    set tool_nets $::env(FLOW_XTALK_NETS)
}

# FLOW_XTALK_PATHS names pins whose worst setup path the cure's wiring made
# slower with crosstalk: the new wires beside that path's nets add coupled
# capacitance, which counts about twice at a late edge. Such a session reads
# the stage 'xtalk', times it on the layout tool's extraction, gives each
# buffer or inverter of size 1 on the worst setup path through each named
# pin that drives more than path_load of capacitance a size of 4, and writes
# the stage 'xtalk_paths'. The sized driver's net is routed again with
# double spacing: its sharper edge couples more into its neighbours, and on
# the top of release 1.5 the net, routed again without the rule, ran beside
# two nets of the clock tree and took the hold with crosstalk of a scan
# enable 0.018 ns further below zero.
set path_pins {}
if {[info exists ::env(FLOW_XTALK_PATHS)]} {
    set path_pins $::env(FLOW_XTALK_PATHS)
}
set path_load 0.100

# a net's largest total capacitance in pF, from the timer's report
proc net_load {name} {
    sta::with_output_to_variable text { report_net -digits 4 $name }
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "xtalk: no total capacitance in the report of net $name"
    }
    return [expr {$high eq "" ? $low : max($low, $high)}]
}

proc size_path {through} {
    set pins [get_pins -quiet $through]
    if {[llength $pins] != 1} {
        error "xtalk: no pin $through"
    }
    set ends [find_timing_paths -through $pins -path_delay max -group_path_count 1]
    if {[llength $ends] != 1} {
        error "xtalk: no setup path through $through"
    }
    set path_end [lindex $ends 0]
    puts [format "xtalk: worst setup path through %s ends at %s, slack %.3f ns" $through \
        [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    set sized 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(?:buf|inv)_1$} $master]} continue
        set net  [get_full_name [get_nets -of_objects $pin]]
        set load [net_load $net]
        if {$load <= $::path_load} continue
        upsize $inst 4
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                space_net [[$iterm getNet] getName]
            }
        }
        puts [format "xtalk: %s (%s) drives %s, %.3f pF: now %s, its net with double spacing" \
            [$inst getName] $master $net $load [[$inst getMaster] getName]]
        incr sized
    }
    return $sized
}

remove_fillers
if {[llength $tool_nets] > 0 || [llength $path_pins] > 0} {
    set rounds 0
}
for {set round 1} {$round <= $rounds} {incr round} {
    set flagged [measure $round]
    puts [format "xtalk: round %d, %d nets over %.2f of the supply" $round [llength $flagged] $selection]
    if {[llength $flagged] == 0} break
    set ::changed_insts [dict create]
    set ::touched_nets  [dict create]
    global_route -start_incremental -allow_congestion
    set cured 0
    foreach fields $flagged {
        if {$cure eq "spacing"} {
            space_net [lindex $fields 0]
        }
        incr cured [cure_net $fields]
    }
    puts "xtalk: round $round, $cured nets cured by cells, [dict size $::changed_insts] cells new or resized, [dict size $::touched_nets] nets rerouted"
    if {[dict size $::touched_nets] == 0} {
        global_route -end_incremental -allow_congestion
        break
    }
    place_and_route
}
if {[llength $tool_nets] == 0 && [llength $path_pins] == 0} {
    set flagged [measure end]
    puts [format "xtalk: %d nets left over %.2f of the supply" [llength $flagged] $selection]
}

foreach name $tool_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "xtalk: no net $name"
    }
    set ::changed_insts [dict create]
    set ::touched_nets  [dict create]
    global_route -start_incremental -allow_congestion
    set source [driver_of $net]
    if {$source ne "NULL"} {
        upsize [$source getInst] 8
    }
    split_far_half $net
    puts "xtalk: $name, named by the layout tool, cured"
    place_and_route
}

if {[llength $path_pins] > 0} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(FLOW_EXTRACT_TIMING)
    set ::changed_insts [dict create]
    set ::touched_nets  [dict create]
    global_route -start_incremental -allow_congestion
    set sized 0
    foreach through $path_pins {
        incr sized [size_path $through]
    }
    puts "xtalk: $sized drivers sized on the paths through [join $path_pins {, }]"
    place_and_route
}

# The cure's cells and nets are held, so that the repairs after this stage
# leave them as they are.
foreach inst [$block getInsts] {
    if {[string match xtalk_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match xtalk_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

filler_placement $fill_cells
global_connect
check_placement -verbose
puts "xtalk: [wiring_faults] wiring faults"
puts "antenna: [check_antennas] nets over the ratio"
if {[llength $path_pins] > 0} {
    save_stage xtalk_paths
} else {
    save_stage xtalk
}
