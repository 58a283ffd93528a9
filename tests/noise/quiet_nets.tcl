# ============================================================================
# quiet_nets.tcl : reset, clock and scan-enable nets and their couplings
# ============================================================================

# ----------------------------------------------------------------------------
# Quiet pins
# ----------------------------------------------------------------------------
# Asynchronous resets, clocks and scan enables of the cells, the SRAMs'
# clocks, and at the top the partitions' clock, reset and scan-enable pins.
set quiet_pins {
    RESET_B reset
    SET_B   reset
    CLK     clock
    A_CLK   clock
    B_CLK   clock
    SCE     scan_enable
}
set quiet_block_pins {
    clk     clock
    rst_n   reset
    scan_en scan_enable
}

# Buffers, inverters and delay cells pass a glitch on: the nets ahead of
# them belong to the same tree.
proc is_repeater {master} {
    regexp {^sg13g2_(buf|inv|dlygate4sd[123])_[0-9]+$} $master
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# every net ahead of a quiet pin, with its classes, as a dict
proc quiet_net_classes {} {
    set block [ord::get_db_block]
    set classes [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        set pins $::quiet_pins
        if {[[$inst getMaster] getName] eq "fie_part"} {
            set pins $::quiet_block_pins
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![dict exists $pins $pin]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set class [dict get $pins $pin]
            set name [$net getName]
            if {![dict exists $classes $name] || $class ni [dict get $classes $name]} {
                dict lappend classes $name $class
                lappend queue [list $net $class]
            }
        }
    }

    # trees ahead of them
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net class
        set queue [lrange $queue 1 end]
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![is_repeater [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set input [$iterm getNet]
            if {$input eq "NULL"} continue
            set name [$input getName]
            if {![dict exists $classes $name] || $class ni [dict get $classes $name]} {
                dict lappend classes $name $class
                lappend queue [list $input $class]
            }
        }
    }
    return $classes
}

# The tree of a quiet net: the net at its root, ahead of the last buffer,
# inverter or delay cell, and whether an odd number of inverters lies
# between. Nets of one tree switch together and the same way.
proc quiet_tree {net} {
    set inverted 0
    set seen {}
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![is_repeater $master] || [$net getName] in $seen} break
        lappend seen [$net getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {1 - $inverted}]
        }
        set next NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "NULL"} break
        set net $next
    }
    return "[$net getName]/$inverted"
}

# ----------------------------------------------------------------------------
# Couplings
# ----------------------------------------------------------------------------
# Nets that another clock than clk launches: its tree, and what its
# registers drive up to the next register. Their edges can come at any time
# of a clk cycle.
proc foreign_nets {} {
    set block [ord::get_db_block]
    set foreign [dict create]
    set queue {}
    foreach clock [all_clocks] {
        if {[get_name $clock] eq "clk"} continue
        foreach source [get_property $clock sources] {
            set net [$block findNet [get_name $source]]
            if {$net ne "NULL"} {
                lappend queue $net
            }
        }
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $foreign [$net getName]]} continue
        dict set foreign [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set clocked [expr {[$inst findITerm CLK] ne "NULL"}]
            if {$clocked && [[$iterm getMTerm] getName] ne "CLK"} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $foreign
}

# The fastest edge at a driver pin or an input port, in ns: the least slew
# of the session's corner, or, in a session with both corners loaded
# (eco/xtalk.tcl), of the corner that ::edge_scene names.
proc fastest_edge {source} {
    if {![info exists ::edge_scene]} {
        return [get_property $source slew_min]
    }
    with_output_to_variable text {
        report_slews -scenes $::edge_scene -digits 6 $source
    }
    set slews {}
    foreach {match least greatest} [regexp -all -inline {[\^v] (\S+):(\S+)} $text] {
        lappend slews $least $greatest
    }
    set slews [lsearch -all -inline -regexp $slews {^[0-9.eE+-]+$}]
    if {[llength $slews] == 0} {
        return -
    }
    return [tcl::mathfunc::min {*}$slews]
}

# An aggressor's fastest edge and latest arrival at its driver, in ns, as
# edge:arrival; 'static' for a tie cell's net, '-' where the timer knows
# no driver or another clock launches the net. With both corners loaded the
# arrival is the later corner's.
proc aggressor_timing {name} {
    set net [get_nets -quiet [list $name]]
    if {[llength $net] == 0} {
        error "couplings: no net $name in the timer"
    }
    set edges {}
    set arrivals {}
    set sources [get_pins -quiet -of_objects $net -filter "direction == output"]
    foreach pin $sources {
        if {[string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
            return static:static
        }
    }
    foreach source [concat $sources [get_ports -quiet -of_objects $net -filter "direction == input"]] {
        lappend edges [fastest_edge $source]
        foreach side {rise fall} {
            lappend arrivals [get_property $source arrival_max_$side]
        }
    }
    set edges [lsearch -all -inline -regexp $edges {^[0-9.eE+-]+$}]
    set arrivals [lsearch -all -inline -regexp $arrivals {^-?[0-9.eE+-]+$}]
    set edge [expr {[llength $edges] ? [tcl::mathfunc::min {*}$edges] : "-"}]
    set arrival [expr {[llength $arrivals] ? [tcl::mathfunc::max {*}$arrivals] : "-"}]
    if {[dict exists $::foreign_nets [string map {\\ {}} $name]] || [dict exists $::foreign_nets $name]} {
        set arrival -
    }
    return $edge:$arrival
}

# The earliest capture edge of a cycle: the clock's period after the
# earliest arrival of the main clock at a register's clock pin, in ns.
proc earliest_capture {} {
    set clock [lindex [get_clocks clk] 0]
    set period [get_property $clock period]
    set earliest ""
    foreach pin [all_registers -clock_pins -clock clk] {
        set arrival [get_property $pin arrival_min_rise]
        if {![string is double -strict $arrival]} continue
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    if {$earliest eq ""} {
        error "couplings: no register clock pin with an arrival"
    }
    return [list $period $earliest]
}

# The table that tests/noise/glitch.py reads: each quiet net's driver, its
# wire capacitance, the part coupled to named and unnamed nets, and each
# named aggressor with its coupling and fastest edge, which the layout
# tool's hooks read (net_couplings). The session must hold an extraction that
# keeps its couplings by pairs of nets (FLOW_EXTRACT_COUPLINGS).
proc write_coupling_table {classes report label} {
    set block [ord::get_db_block]
    set channel [open $report w]
    lassign [earliest_capture] period earliest
    set ::foreign_nets [foreign_nets]
    puts $channel "# couplings: written by tests/noise/quiet_nets.tcl, $label"
    puts $channel [format "# capture: period %.3f ns, earliest register clock %.3f ns" $period $earliest]
    puts $channel "net\tclass\ttree\tdriver\ttotal_ff\tcoupled_ff\tunnamed_ff\taggressors (net:fF:fastest edge:latest arrival, in ns)"
    foreach name [lsort [dict keys $classes]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "couplings: no net $name"
        }
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set source "[$inst getName]/[[$driver getMTerm] getName]/[[$inst getMaster] getName]"
        } elseif {[llength [$net getBTerms]] > 0} {
            set source "port/[[lindex [$net getBTerms] 0] getName]"
        } else {
            error "couplings: $name has no driver"
        }
        lassign [net_couplings $name] total coupled unnamed pairs
        set aggressors {}
        foreach pair $pairs {
            lassign $pair other value
            lappend aggressors [format "%s:%s:%s" $other $value [aggressor_timing $other]]
        }
        puts $channel [join [list $name [join [dict get $classes $name] ,] [quiet_tree $net] $source $total $coupled $unnamed [join $aggressors " "]] "\t"]
    }
    close $channel
}
