# ============================================================================
# insertion_delay.tcl : clock insertion delay to every sink, per instance
# ============================================================================

set started [clock milliseconds]
source flow/fie_top/flat_load.tcl

# The plan, section 6 (Clocks): at most 5.1 ns to every flop and SRAM in
# every instance.
set limit 5.1
if {[info exists ::env(FLOW_LIMIT)]} {
    set limit $::env(FLOW_LIMIT)
}
set report build/flat/insertion_delay.csv
if {[info exists ::env(FLOW_REPORT)]} {
    set report $::env(FLOW_REPORT)
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Every flop and SRAM clock pin, by instance and clock. The delay is the late
# arrival of the clock's rising edge, from its edge at the port, the port's
# driving cell and the derates of the constraints included, as sign-off
# counts clock latency. Clock gates are on the way, not sinks.
if {[llength [all_registers -fall_clock [all_clocks] -edge_triggered -clock_pins]]} {
    error "insertion: registers on a falling clock edge, which this script does not measure"
}

set sinks {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set kind [expr {[is_sram $pin] ? "sram" : "flop"}]
    set key [list [region $pin] [get_full_name [lindex $clocks 0]]]
    dict lappend sinks $key [list [get_property $pin arrival_max_rise] $kind [get_full_name $pin]]
}
if {[llength $unclocked]} {
    error "insertion: [llength $unclocked] register clock pins not reached by one clock: [lrange $unclocked 0 9]"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set columns {mode corner instance clock sinks flops srams min_ns mean_ns max_ns sram_max_ns limit_ns worst_sink verdict
             top_parasitics}
set rows {}
set failures 0

set instances [concat top $partitions]
foreach instance $instances {
    set keys [lsort [lmap key [dict keys $sinks] { if {[lindex $key 0] ne $instance} continue; set key }]]
    if {![llength $keys]} {
        lappend rows [list $mode $corner $instance none 0 0 0 none none none none $limit none FAIL $top_parasitics]
        incr failures
        continue
    }
    foreach key $keys {
        set items [lsort -real -index 0 [dict get $sinks $key]]
        set times [lmap item $items { lindex $item 0 }]
        set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set sram_times [lmap item $items { if {[lindex $item 1] ne "sram"} continue; lindex $item 0 }]
        set srams [llength $sram_times]
        set flops [expr {[llength $items] - $srams}]
        set sram_max none
        if {$srams} {
            set sram_max [ns [lindex $sram_times end]]
        }
        lassign [lindex $items end] latest - worst_sink
        set verdict [expr {$latest <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        lappend rows [list $mode $corner $instance [lindex $key 1] [llength $items] $flops $srams [ns [lindex $times 0]] \
            [ns $mean] [ns $latest] $sram_max $limit $worst_sink $verdict $top_parasitics]
    }
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $columns ,]
foreach row $rows {
    puts $channel [join $row ,]
}
close $channel

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
puts "insertion: $mode $corner, top $top_stage, constraints $sdc"
foreach line $parasitics_text {
    puts "insertion: parasitics, $line"
}
puts "insertion: derates [join $derate_text {, }]"
puts [format "insertion: %-8s %-8s %6s %6s %6s %8s %8s %8s %8s %6s  %s" \
    instance clock sinks flops srams min mean max sram_max limit verdict]
foreach row $rows {
    lassign $row - - instance clock count flops srams minimum mean maximum sram_max - worst verdict
    puts [format "insertion: %-8s %-8s %6d %6d %6d %8s %8s %8s %8s %6s  %s %s" \
        $instance $clock $count $flops $srams $minimum $mean $maximum $sram_max $limit $verdict $worst]
}
puts [format "insertion: %s, %d failed, %.1f s, %s" [expr {$failures ? "FAIL" : "PASS"}] $failures \
    [expr {([clock milliseconds] - $started) / 1000.0}] $report]
exit [expr {$failures ? 1 : 0}]
