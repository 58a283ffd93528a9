# ============================================================================
# trees.tcl : buffer trees for resets and test enables
# ============================================================================

# A net with thousands of loads across the die, a reset or a test enable,
# gets from the repair a chain of buffers whose last loads wait some ten
# nanoseconds (the reset's recovery check). Such a net gets a tree instead:
# its loads are halved along the longer side of their box until each group
# has at most a set number, a buffer drives each group from its middle, and
# the buffers are grouped the same way, level by level, up to the driver.
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# the timing pin of an instance's terminal, found without name patterns
proc load_pin {inst mterm} {
    return [get_pins -of_objects [get_cells -quiet [string map {\[ \\[ \] \\]} [$inst getName]]] -filter "name == [$mterm getName]"]
}

proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 2 }]
    set ys [lmap item $items { lindex $item 3 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
    set sorted [lsort -integer -index $axis $items]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_groups [lrange $sorted $half end] $limit]]
}

proc build_fanout_tree {net limit} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set name  [$net getName]
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [pin_point $iterm] x y
        lappend items [list [$iterm getInst] [$iterm getMTerm] $x $y]
    }
    # A scan enable is timed only in shift mode, at 50 ns, and a slower leaf
    # helps its hold: its leaves are the smallest buffer.
    set leaf sg13g2_buf_4
    set enables 0
    foreach item $items {
        if {[[lindex $item 1] getName] eq "SCE"} {
            incr enables
        }
    }
    if {2 * $enables > [llength $items]} {
        set leaf sg13g2_buf_1
    }
    set level   0
    set buffers 0
    while {[llength $items] > $limit} {
        set next {}
        set cell [expr {$level == 0 ? $leaf : "sg13g2_buf_8"}]
        foreach group [split_groups $items $limit] {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]) / $dbu}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 3 }]] / double([llength $group]) / $dbu}]
            set pins [lmap item $group { load_pin {*}[lrange $item 0 1] }]
            set buffer [insert_buffer -load_pins $pins -buffer_cell $cell \
                -location [list $x $y] -buffer_name ${name}_tree -net_name ${name}_tree]
            set inst [[ord::get_db_block] findInst [get_name $buffer]]
            lappend next [list $inst [[$inst getMaster] findMTerm A] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
            incr buffers
        }
        set items $next
        incr level
    }
    # The top level's buffers lie across the die: one strong buffer at their
    # middle drives them, so that the net's own driver (a port buffer or a
    # delay cell) sees one load.
    if {[llength $items] > 1} {
        set x [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / double([llength $items]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 3 }]] / double([llength $items]) / $dbu}]
        set pins [lmap item $items { load_pin {*}[lrange $item 0 1] }]
        insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_16 \
            -location [list $x $y] -buffer_name ${name}_tree_root -net_name ${name}_tree_root
        incr buffers
        incr level
    }
    puts "trees: $name, $buffers buffers in $level levels"
}

proc is_plain_buffer {inst} {
    return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}]
}

# the loads that a net reaches through plain buffers, and those buffers
proc loads_through_buffers {net} {
    set loads   {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_plain_buffer $inst]} {
            lappend buffers [$inst getName]
            lassign [loads_through_buffers [[$inst findITerm X] getNet]] more more_buffers
            set loads   [concat $loads $more]
            set buffers [concat $buffers $more_buffers]
        } else {
            lappend loads $iterm
        }
    }
    return [list $loads $buffers]
}

# Every net that reaches more loads than the least, most of them resets or
# scan enables, through the buffers that synthesis and placement put on it,
# loses those buffers and gets a tree. A port's net gets its port buffer
# first, and the tree hangs on that buffer's net.
proc build_fanout_trees {least limit} {
    set block [ord::get_db_block]
    set roots {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [is_plain_buffer $driver]} continue
        lassign [loads_through_buffers $net] loads buffers
        if {[llength $loads] <= $least} continue
        set control 0
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] in {RESET_B SCE}} {
                incr control
            }
        }
        if {2 * $control < [llength $loads]} continue
        lappend roots [list $net $driver $buffers]
    }
    foreach root $roots {
        lassign $root net driver buffers
        if {[llength $buffers] > 0} {
            remove_buffers {*}$buffers
        }
        if {$driver ne ""} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            set port [[lindex [$net getBTerms] 0] getName]
            set port_buffer [insert_buffer -net $port -buffer_cell sg13g2_buf_8 -buffer_name ${port}_port -net_name ${port}_buffered]
            set net [[[$block findInst [get_name $port_buffer]] findITerm X] getNet]
        }
        build_fanout_tree $net $limit
        set_dont_touch [get_nets [$net getName]]
        foreach tree_net [$block getNets] {
            if {[string match "[$net getName]_tree*" [$tree_net getName]]} {
                set_dont_touch [get_nets [$tree_net getName]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis ties every held pin of a level to one tie cell: the reset pins of
# the flops that have no reset, and the SRAMs' mask and test inputs, some
# 3,200 pins in the partition. The timing-driven placement then buffered that
# net like a signal, with a tree of some 570 buffers and inverters. Each
# group of at most a set number of nearby pins gets a tie cell of its own at
# the group's middle instead.
#
# The pins of one SRAM are grouped apart from the cells', along its edge,
# neighbours within a given span, and those ties and their nets are held
# (dont_touch): the layout tool's own tie repair would otherwise give every
# pin of a block a tie cell of its own, 1,006 cells in the partition. The
# span keeps each tie's wire short, so that it does not run along the
# channel in front of the SRAM's pins, where its signals turn.
# The flops' reset pins keep the tool's repair, which keeps those nets
# short: a long constant net into a reset pin is one that a switching
# neighbour could flip.
proc split_edge_groups {items limit span} {
    set xs [lmap item $items { lindex $item 2 }]
    set ys [lmap item $items { lindex $item 3 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
    set groups {}
    set group  {}
    foreach item [lsort -integer -index $axis $items] {
        set at [lindex $item $axis]
        if {[llength $group] == 0} {
            set start $at
        } elseif {[llength $group] >= $limit || $at - $start > $span} {
            lappend groups $group
            set group {}
            set start $at
        }
        lappend group $item
    }
    lappend groups $group
    return $groups
}

proc split_tie_nets {limit span} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set ties  0
    set nets  0
    set held  0
    foreach net [$block getNets] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} continue
        set master [[$driver getInst] getMaster]
        if {![string match sg13g2_tie* [$master getName]]} continue
        if {[llength [$net getBTerms]] > 0} continue
        # the loads by kind: one class for each SRAM, one for the cells
        set classes [dict create]
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [pin_point $iterm] x y
            set inst [$iterm getInst]
            set class [expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}]
            dict lappend classes $class [list $iterm {} $x $y]
            incr count
        }
        if {$count <= $limit && [dict size $classes] == 1} continue
        incr nets
        set pin  [[$driver getMTerm] getName]
        set name [$net getName]
        set first 1
        dict for {class items} $classes {
            if {$class eq ""} {
                set groups [split_groups $items $limit]
            } else {
                set groups [split_edge_groups $items $limit [expr {round($span * $dbu)}]]
            }
            foreach group $groups {
                set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
                set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 3 }]] / double([llength $group]))}]
                if {$first} {
                    # the synthesised tie cell keeps the first group
                    set tie     [$driver getInst]
                    set tie_net $net
                    set kept    [lmap item $group { lindex $item 0 }]
                    foreach iterm [$net getITerms] {
                        if {[$iterm isOutputSignal] || $iterm in $kept} continue
                        $iterm disconnect
                    }
                    set first 0
                } else {
                    set tie     [odb::dbInst_create $block $master ${name}_tie_$ties]
                    set tie_net [odb::dbNet_create $block ${name}_tie_${ties}_net]
                    [$tie findITerm $pin] connect $tie_net
                    foreach item $group {
                        set iterm [lindex $item 0]
                        $iterm disconnect
                        $iterm connect $tie_net
                    }
                    incr ties
                }
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
                if {$class ne ""} {
                    $tie setDoNotTouch 1
                    $tie_net setDoNotTouch 1
                    incr held
                }
            }
        }
    }
    puts "ties: $nets tie nets split, $ties tie cells added, at most $limit pins each, $held held at the SRAMs' pins within $span um"
}
