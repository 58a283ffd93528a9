# ============================================================================
# flat_timing.tcl : partition boundary slack, both levels timed flat
# ============================================================================

set started [clock milliseconds]
source flow/fie_top/flat_load.tcl
set loaded [clock milliseconds]

# A miss is a slack, or a port group's budget less its outside delay, below
# the margin, 0 unless FLOW_MARGIN sets one (the check of the check runs
# with a margin that the design can't meet).
set margin 0.0
if {[info exists ::env(FLOW_MARGIN)]} {
    set margin $::env(FLOW_MARGIN)
}

set report build/flat/${mode}_$corner.csv
if {[info exists ::env(FLOW_REPORT)]} {
    set report $::env(FLOW_REPORT)
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# The partition's ports by function, the test ports together; its clock pin
# belongs to the clock tree, which the insertion-delay script measures.
set port_groups {
    ctl   {ctl_*}
    sts   {sts_*}
    win   {win_*}
    pix   {pix_*}
    xin   {xin_*}
    xout  {xout_*}
    rst_n {rst_n}
    scan  {scan_* test_mode}
}
set clock_ports {clk}

proc port_group {port} {
    foreach {group patterns} $::port_groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $group
            }
        }
    }
    error "flat: partition port $port is in no port group"
}

# {group {in pins out pins}} of one instance
proc instance_ports {instance} {
    set found {}
    foreach pin [get_pins $instance/*] {
        set port [string range [get_full_name $pin] [string length $instance/] end]
        regsub {\[\d+\]$} $port {} base
        if {$base in $::clock_ports} continue
        set key [list [port_group $port] [dict get {input in output out} [get_property $pin direction]]]
        set pins {}
        if {[dict exists $found {*}$key]} {
            set pins [dict get $found {*}$key]
        }
        dict set found {*}$key [linsert $pins end $pin]
    }
    return $found
}

# ----------------------------------------------------------------------------
# Budgets of the partition's own sign-off
# ----------------------------------------------------------------------------
# The partition's SDC of this mode, read in an interpreter of its own that
# keeps only the port delays: a list of {direction side pattern ns}.
proc partition_budgets {file} {
    set reader [interp create -safe]
    $reader eval {
        set found {}
        proc get_ports {patterns} { return $patterns }
        proc at_mean_arrival {clock} { list -clock $clock }
        proc source {args} {}
        proc unknown {args} {}
        proc record {direction arguments} {
            set words {}
            set sides {}
            for {set at 0} {$at < [llength $arguments]} {incr at} {
                set word [lindex $arguments $at]
                if {$word in {-clock -reference_pin}} {
                    incr at
                } elseif {$word in {-max -min}} {
                    lappend sides [string range $word 1 end]
                } elseif {![string match -* $word]} {
                    lappend words $word
                }
            }
            if {![llength $sides]} {
                set sides {max min}
            }
            lassign $words delay patterns
            foreach side $sides {
                foreach pattern $patterns {
                    lappend ::found [list $direction $side $pattern $delay]
                }
            }
        }
        proc set_input_delay {args} { record in $args }
        proc set_output_delay {args} { record out $args }
    }
    set channel [open $file]
    $reader eval [read $channel]
    close $channel
    set found [$reader eval {set found}]
    interp delete $reader
    return $found
}

set part_sdc constraints/fie_part/$mode.sdc
set budgets  [partition_budgets $part_sdc]

# the last setting that names the port wins, as in the timer
proc budget {direction side port} {
    set value ""
    foreach item $::budgets {
        lassign $item item_direction item_side pattern delay
        if {$item_direction eq $direction && $item_side eq $side && [string match $pattern $port]} {
            set value [ns $delay]
        }
    }
    return $value
}

# Ports that the mode holds constant have no delay, and are left out.
proc group_budget {direction side pins} {
    set values {}
    foreach pin $pins {
        set port [lindex [split [get_full_name $pin] /] end]
        set value [budget $direction $side $port]
        if {$value ne ""} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return none
    }
    join [lsort -unique -real $values] " "
}

# ----------------------------------------------------------------------------
# Mean register clock arrival
# ----------------------------------------------------------------------------
# The partition's budgets count from the mean clock arrival at its registers,
# midway between early and late, SRAMs and clock gates left out. The top's
# mean is shown beside them: the top's SDC, read flat, takes its port budgets
# from the mean of all registers, the partitions' too.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[is_sram $pin]} continue
    set middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    foreach clock [get_property $pin clocks] {
        dict lappend arrivals [list [region $pin] [get_full_name $clock]] $middle
    }
}

set mean_arrival {}
set arrival_text {}
foreach key [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $key]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend arrival_text "$key [ns $mean]"
    lassign $key instance clock
    if {$instance in $partitions} {
        if {[dict exists $mean_arrival $instance]} {
            error "flat: $instance has registers on more than one clock"
        }
        dict set mean_arrival $instance $mean
    }
}
foreach instance $partitions {
    if {![dict exists $mean_arrival $instance]} {
        error "flat: no clocked register in $instance"
    }
}

# ----------------------------------------------------------------------------
# Crossing paths
# ----------------------------------------------------------------------------
proc worst_path {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# The delay that the worst path spends outside the instance, counted from the
# instance's mean register clock arrival, in the terms of the partition's
# port delays: an input's arrival at the first pin inside, and for an output
# the delay that would give its last pin inside the same required time. Both
# take in the short wire between that pin and the partition's port.
proc outside_delay {path instance direction side} {
    set points [get_property $path points]
    if {$direction eq "out"} {
        set points [lreverse $points]
    }
    set inside ""
    foreach point $points {
        if {[region [get_property $point pin]] eq $instance} {
            set inside $point
            break
        }
    }
    if {$inside eq ""} {
        error "flat: a path through $instance has no pin inside it"
    }
    set point $inside
    set mean [dict get $::mean_arrival $instance]
    if {$direction eq "in"} {
        return [expr {[get_property $point arrival] - $mean}]
    }
    set clock [get_full_name [get_property $path endpoint_clock]]
    if {$side eq "max"} {
        set period [get_property [get_clocks $clock] period]
        return [expr {$period + $mean - [uncertainty $clock setup] - [get_property $point required]}]
    }
    expr {$mean + [uncertainty $clock hold] - [get_property $point required]}
}

proc far_end {path direction} {
    set pin [get_property $path [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]
    region $pin
}

# {slack outside other_end} of the worst path through the pins, or none
proc crossing {instance direction pins side} {
    set worst [worst_path [find_timing_paths -path_delay $side -through $pins]]
    if {$worst eq ""} {
        return {none none none}
    }
    set outside [outside_delay $worst $instance $direction $side]
    list [ns [get_property $worst slack]] [ns $outside] [far_end $worst $direction]
}

proc endpoint_count {pins} {
    llength [find_timing_paths -path_delay max -through $pins -group_path_count 1000000 -endpoint_path_count 1]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set columns {mode corner instance port_group direction setup_slack_ns hold_slack_ns budget_max_ns budget_min_ns
             outside_max_ns outside_min_ns endpoints other_end top_parasitics}
set rows {}
set misses 0

# The timer frees its paths at the next search, and in this session the
# points of a path cannot be read once a thousand or so path ends have been
# handed out: the worst paths are read first and the endpoints counted after.
set crossings {}
foreach instance $partitions {
    set ports [instance_ports $instance]
    foreach {group patterns} $port_groups {
        if {![dict exists $ports $group]} {
            error "flat: $instance has no port in group $group"
        }
        foreach direction {in out} {
            if {![dict exists $ports $group $direction]} continue
            set pins [dict get $ports $group $direction]
            lassign [crossing $instance $direction $pins max] setup outside_max other_end
            lassign [crossing $instance $direction $pins min] hold outside_min
            foreach slack [list $setup $hold] {
                if {$slack ne "none" && $slack < $margin} {
                    incr misses
                }
            }
            lappend crossings [list $instance $group $direction $pins $setup $hold $outside_max $outside_min $other_end]
        }
    }
}

# the whole flat design: {slack start start_region end end_region}
set overall {}
foreach side {max min} {
    set path [worst_path [find_timing_paths -path_delay $side]]
    if {$path eq ""} {
        error "flat: no constrained $side path"
    }
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set slack [ns [get_property $path slack]]
    if {$slack < $margin} {
        incr misses
    }
    dict set overall $side [list $slack [get_full_name $start] [region $start] [get_full_name $end] [region $end]]
}

# The partition was signed off against its budget, not against the top's
# delay: an outside delay over the group's least budget is a miss too.
foreach crossing $crossings {
    lassign $crossing instance group direction pins setup hold outside_max outside_min other_end
    set budget_max [group_budget $direction max $pins]
    if {$outside_max ne "none" && $budget_max ne "none" && [lindex $budget_max 0] - $outside_max < $margin} {
        incr misses
    }
    lappend rows [list $mode $corner $instance $group $direction $setup $hold \
        $budget_max [group_budget $direction min $pins] $outside_max $outside_min \
        [endpoint_count $pins] $other_end $top_parasitics]
}
set endpoints [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]]
lappend rows [list $mode $corner all all all [lindex [dict get $overall max] 0] [lindex [dict get $overall min] 0] \
    none none none none $endpoints none $top_parasitics]

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $columns ,]
foreach row $rows {
    puts $channel [join $row ,]
}
close $channel

# The timing with crosstalk lists every endpoint under the margin.
if {[info exists ::env(FLOW_PATHS)]} {
    source tests/noise/si_report.tcl
    set listed [si_paths "flat $mode $corner" $margin]
    puts "flat: endpoints under $margin ns, setup [dict get $listed max], hold [dict get $listed min], in $::env(FLOW_PATHS)"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set finished [clock milliseconds]
puts "flat: $mode $corner, top $top_stage, constraints $sdc and $part_sdc"
foreach line $parasitics_text {
    puts "flat: parasitics, $line"
}
puts "flat: $unannotated unannotated drivers, none with loads"
puts "flat: derates [join $derate_text {, }]; uncertainty [join $uncertainty_text {, }]"
puts "flat: mean register clock arrival, [join $arrival_text {, }]"
puts [format "flat: %-8s %-6s %-4s %9s %9s %12s %12s %12s %9s  %s" \
    instance group dir setup hold budget_max outside_max outside_min endpoints other_end]
foreach row [lrange $rows 0 end-1] {
    lassign $row - - instance group direction setup hold budget_max budget_min outside_max outside_min count other_end
    puts [format "flat: %-8s %-6s %-4s %9s %9s %12s %12s %12s %9d  %s" \
        $instance $group $direction $setup $hold $budget_max $outside_max $outside_min $count $other_end]
}
foreach side {max min} word {setup hold} {
    puts [format "flat: worst %-5s %7s ns, %s (%s) to %s (%s)" $word {*}[dict get $overall $side]]
}
puts "flat: a miss is a slack, or a budget less the outside delay, under $margin ns; $misses found"
puts [format "flat: %s %s %s, load %.1f s, report %.1f s, %s" $mode $corner [expr {$misses ? "MISS" : "MET"}] \
    [expr {($loaded - $started) / 1000.0}] [expr {($finished - $loaded) / 1000.0}] $report]
exit [expr {$misses ? 1 : 0}]
