# ============================================================================
# layout_hooks.tcl : laypnr's own commands behind the flow's procedures
# ============================================================================
# The layout scripts keep to OpenROAD's commands and options. What they need
# of laypnr's own commands stands here, as procedures that they call; its
# own options of OpenROAD's commands are variables of tools.mk. Every script
# sources this file through FLOW_LAYOUT_HOOKS (flow/common/setup.tcl).

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# repair_routed_timing: repairs setup, hold and the slew and load limits on
# extracted wires, places and routes each round's cells and extracts again.
# The settings are pairs of words:
#   setup_margin, hold_margin  slack to aim for, ns (default 0)
#   hold                       0: no hold repair (default 1)
#   limits                     0: no repair of slew and load limits (default 1)
#   faster_layers              0: late long nets are not first routed again on
#                              faster layers (default 1)
#   fill_share                 share of the shortest period kept in hand for
#                              the fill to come (default the tool's, 0.0005)
#   rules                      extraction rules file
#   layers                     lowest and highest routing layer
proc repair_routed_wires {args} {
    set settings [dict create hold 1 limits 1 faster_layers 1]
    foreach {key value} $args {
        if {$key ni {setup_margin hold_margin hold limits faster_layers fill_share rules layers}} {
            error "repair_routed_wires: no setting $key"
        }
        dict set settings $key $value
    }
    foreach key {rules layers} {
        if {![dict exists $settings $key]} {
            error "repair_routed_wires: no $key given"
        }
    }
    set options {}
    foreach key {setup_margin hold_margin} {
        if {[dict exists $settings $key]} {
            lappend options -$key [dict get $settings $key]
        }
    }
    foreach {key flag} {hold -skip_hold limits -skip_design faster_layers -skip_layers} {
        if {![dict get $settings $key]} {
            lappend options $flag
        }
    }
    if {[dict exists $settings fill_share]} {
        lappend options -fill_share [dict get $settings fill_share]
    }
    lassign [dict get $settings layers] bottom top
    repair_routed_timing {*}$options \
        -extract_args [list -ext_model_file [dict get $settings rules]] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
# check_wiring: opens, dead ends, rings and joints of the routed metal; it
# lists the first 20 and returns their count.
proc wiring_faults {} {
    check_wiring
}

# open_wiring_nets: the names of the nets in which check_wiring finds an
# open, each once. Every fault that it lists must be read: a line that
# cannot be, or a count that differs from the lines, ends in an error.
proc open_wiring_nets {} {
    with_output_to_variable said { set count [check_wiring -verbose] }
    set faults 0
    set nets {}
    foreach line [split $said "\n"] {
        if {[regexp {^\[(INFO|WARNING) } $line] || [string trim $line] eq ""} continue
        if {![regexp {^(\S+) (\S+) (\S+) \(\s*[-0-9.]+,\s*[-0-9.]+\)$} $line -> kind name layer]} {
            error "wiring: cannot read a fault of check_wiring: $line"
        }
        incr faults
        if {$kind eq "Open"} {
            lappend nets $name
        }
    }
    if {$faults != $count} {
        error "wiring: check_wiring counts $count faults and lists $faults"
    }
    lsort -unique $nets
}

# ----------------------------------------------------------------------------
# The router's check
# ----------------------------------------------------------------------------
# router_violations: the router's count of the violations in the routed
# metal as it stands (detailed_route -check_only, which routes nothing), its
# report written to the given file, one "violation type:" entry each.
proc router_violations {report bottom top} {
    file delete $report
    detailed_route -check_only -output_drc $report \
        -bottom_routing_layer $bottom -top_routing_layer $top
    if {![file exists $report]} {
        error "router: detailed_route -check_only wrote no $report"
    }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# The shapes of a net's routed wire, in the order of the wire, each {via
# layer xMin yMin xMax yMax}: via is 1 for a via, whose layer is then its
# bottom one, and 0 for a segment; layer is a dbTechLayer, and the box is in
# database units. odb's dbWireShapeItr walks them, which OpenROAD's Tcl does
# not give.
proc wire_shapes {wire} {
    set shapes {}
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            lappend shapes [list 1 [$via getBottomLayer] {*}$box]
        } else {
            lappend shapes [list 0 [$shape getTechLayer] {*}$box]
        }
    }
    return $shapes
}

# ----------------------------------------------------------------------------
# Couplings
# ----------------------------------------------------------------------------
# report_net_couplings, on an extraction that keeps its couplings by pairs of
# nets (FLOW_EXTRACT_COUPLINGS): a net's wire capacitance, the part of it
# coupled to nets that it names and to nets that it does not, in fF, and
# each named net with its coupling, as {total coupled unnamed {{net fF} ...}}.
# A line that cannot be read ends in an error.
proc net_couplings {name} {
    with_output_to_variable said { report_net_couplings -digits 4 [get_nets -quiet [list $name]] }
    set lines {}
    foreach line [split [string trim $said] "\n"] {
        if {![regexp {^\[(INFO|WARNING) } $line]} {
            lappend lines $line
        }
    }
    if {![regexp {^Net (\S+): ([0-9.]+) fF, coupled ([0-9.]+), unnamed ([0-9.]+)} [lindex $lines 0] -> reported total coupled unnamed]} {
        error "couplings: cannot read the line for $name: [lindex $lines 0]"
    }
    set pairs {}
    foreach line [lrange $lines 1 end] {
        if {![regexp {^\s+(\S+)\s+([0-9.]+)$} $line -> other value]} {
            error "couplings: cannot read a coupling of $name: $line"
        }
        lappend pairs [list $other $value]
    }
    return [list $total $coupled $unnamed $pairs]
}

# ----------------------------------------------------------------------------
# The router's warning of reset nets that neighbours could flip
# ----------------------------------------------------------------------------
# laypnr's repairs on placed or routed wires end with RSZ-9971 where switching
# neighbours could flip nets ahead of set or reset pins (Tools, section 7),
# through rc::tell_thrown, which says it once a session. Asked once on
# the session's stage: {} where it does not warn, else {count net share},
# with the worst net and its move as a share of the supply. A warning that
# cannot be read ends in an error.
proc reset_flip_warning {} {
    with_output_to_variable said { rc::tell_thrown }
    if {[regexp {RSZ-9971\] Switching neighbours could flip ([0-9]+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+)} $said -> count name share]} {
        return [list $count $name $share]
    }
    if {[string match *RSZ-9971* $said]} {
        error "cannot read the router's warning of reset nets: $said"
    }
    return {}
}
