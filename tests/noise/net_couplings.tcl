# ============================================================================
# net_couplings.tcl : coupled share of every net of a routed level
# ============================================================================
# FLOW_DESIGN names the level and FLOW_REPORT the table to write. The
# level's routed database (stage final) is extracted with its couplings
# kept by pairs, as for the glitch measure (tests/noise/couplings.tcl), and
# each net with wire gets a line: its capacitance in all, the part coupled
# to named nets and the part coupled to nets that the extraction does not
# name, in fF, whether the net carries a clock (1) or not (0), and each
# named neighbour with its coupling in fF.
# tests/noise/si_spef.py scales the shares to sign-off's
# parasitics for the timing with crosstalk (doc/plan.rst, section 11).
# The extraction is the same at every corner, so one table serves both.
# ============================================================================

source flow/$::env(FLOW_DESIGN)/setup.tcl

read_db $build_dir/final.odb
read_sdc $sdc_func
load_settings
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(FLOW_EXTRACT_COUPLINGS)

set block [ord::get_db_block]
set names {}
foreach net [$block getNets] {
    set kind [$net getSigType]
    if {$kind eq "POWER" || $kind eq "GROUND"} continue
    if {[$net getWire] eq "NULL"} continue
    lappend names [$net getName]
}
if {![llength $names]} {
    error "net_couplings: $build_dir/final.odb has no routed signal net"
}

set channel [open $::env(FLOW_REPORT) w]
puts $channel "# net_couplings: written by tests/noise/net_couplings.tcl, $build_dir/final.odb"
puts $channel "net\ttotal_ff\tcoupled_ff\tunnamed_ff\tclock\taggressors (net:fF)"
set written 0
set clocks 0
foreach name $names {
    set net [get_nets -quiet [list $name]]
    if {![llength $net]} {
        error "net_couplings: the timer has no net $name"
    }
    lassign [net_couplings $name] total coupled unnamed pairs
    set aggressors [lmap pair $pairs { join $pair : }]
    set clock 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            set clock 1
        }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
        if {[llength [get_property $port clocks]]} {
            set clock 1
        }
    }
    incr clocks $clock
    puts $channel [join [list $name $total $coupled $unnamed $clock [join $aggressors " "]] "\t"]
    incr written
}
close $channel
puts "net_couplings: $design, $written nets ($clocks clock nets), $::env(FLOW_REPORT) written"
