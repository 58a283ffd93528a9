# ============================================================================
# gate_figures.tcl : the layout gate's figures of a routed stage, a mode a session
# ============================================================================
# FLOW_STAGE names the saved database (route, route_func or final), FLOW_MODE
# (func or shift) the constraints, and FLOW_REPORT the file written, a line
# "ITEM VALUE" each (flow/common/layout_gate.py reads them). The session
# reads the database as the stage left it, with the slow and fast corners
# that the routed stages load, and times it on the flow's extraction, as
# those stages do: worst setup slack at the slow corner and worst hold slack
# at the slow and fast corners, in ns. The functional session also gives:
#   router_violations  the router's count of violations in the saved metal
#                      (its report: STAGE.gate.drc.rpt)
#   unrouted_nets      signal nets of two or more pins that have no wire, or
#                      an open that check_wiring or the router finds
# It writes no database: the stage's own files stay as they are.

set hold_corner fast_1p32V_m40C

source flow/$::env(FLOW_DESIGN)/setup.tcl
set stage  $::env(FLOW_STAGE)
set mode   $::env(FLOW_MODE)
set report $::env(FLOW_REPORT)
switch $mode {
    func    { set sdc $sdc_func }
    shift   { set sdc $sdc_shift }
    default { error "gate_figures: FLOW_MODE is func or shift, not $mode" }
}

set ::clock_tree_built 1
read_db $build_dir/$stage.odb
read_sdc $sdc
load_settings
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
lassign $route_layers bottom_layer top_layer
set lines [list "design $design" "stage $stage"]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The router checks the metal before the extraction, as the stages count
# its violations before theirs.
proc signal_net_with_pins {net} {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        return 0
    }
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "gate_figures: no net $name in the database"
    }
    return $net
}

if {$mode eq "func"} {
    set drc_report $build_dir/$stage.gate.drc.rpt
    set violations [router_violations $drc_report $bottom_layer $top_layer]

    set unrouted [dict create]
    foreach net [$block getNets] {
        if {[signal_net_with_pins $net] && [$net getWire] eq "NULL"} {
            dict set unrouted [$net getId] [$net getName]
        }
    }
    set named [open_wiring_nets]
    set channel [open $drc_report]
    foreach {-> name} [regexp -all -inline {violation type: Open\n\s*srcs: net:(\S+)} [read $channel]] {
        lappend named $name
    }
    close $channel
    foreach name $named {
        set net [find_net $name]
        if {[signal_net_with_pins $net]} {
            dict set unrouted [$net getId] [$net getName]
        }
    }
    set unrouted_names [lsort [dict values $unrouted]]
    puts "gate_figures: [dict size $unrouted] unrouted nets: [lrange $unrouted_names 0 9]"

    lappend lines "router_violations $violations" "unrouted_nets [dict size $unrouted]"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(FLOW_EXTRACT_TIMING)

proc worst {side at} {
    set value [worst_slack -$side -corner $at]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        error "gate_figures: no $side slack in $::mode mode at $at"
    }
    return $value
}
set corner_names [dict create $corner slow $hold_corner fast]
lappend lines [format "setup_%s_slow %.3f" $mode [worst max $corner]]
foreach at [list $corner $hold_corner] {
    lappend lines [format "hold_%s_%s %.3f" $mode [dict get $corner_names $at] [worst min $at]]
}

set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts "gate_figures: $design $stage $mode: [join [lrange $lines 2 end] {, }]"
