# ============================================================================
# si_report.tcl : endpoints under the margin, for the timing with crosstalk
# ============================================================================
# Sourced by tests/noise/si_timing.tcl once the level is loaded with its
# early and late parasitics. si_report LABEL MARGIN prints one line with the
# worst setup and hold slack and the count of endpoints under MARGIN on
# each side, writes those endpoints (one path each) to FLOW_PATHS when set,
# and ends the session with 1 if any was found.
# ============================================================================

proc si_worst {side} {
    set value [worst_slack -$side]
    if {![string is double -strict $value] || $value > 1e20} {
        error "si_timing: no $side slack"
    }
    return $value
}

# Endpoints under MARGIN on each side, the worst path of each; written to
# FLOW_PATHS when set. Returns {max COUNT min COUNT}.
proc si_paths {label margin} {
    set counts {}
    set rows {}
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max [expr {$margin - 1e-6}]]
        dict set counts $side [llength $paths]
        foreach path $paths {
            lappend rows [join [list [dict get {max setup min hold} $side] [format %.3f [get_property $path slack]] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] "\t"]
        }
    }
    if {[info exists ::env(FLOW_PATHS)]} {
        set channel [open $::env(FLOW_PATHS) w]
        puts $channel "# si_timing: $label, endpoints under $margin ns, the worst path of each"
        puts $channel "side\tslack_ns\tstartpoint\tendpoint"
        foreach row $rows {
            puts $channel $row
        }
        close $channel
    }
    return $counts
}

proc si_report {label margin} {
    set setup [si_worst max]
    set hold  [si_worst min]
    set counts [si_paths $label $margin]
    set misses [expr {[dict get $counts max] + [dict get $counts min]}]
    puts [format "si_timing: %s setup %.3f hold %.3f, under %.2f ns: %d setup and %d hold endpoints %s" \
        $label $setup $hold $margin [dict get $counts max] [dict get $counts min] [expr {$misses ? "MISS" : "MET"}]]
    if {$misses} {
        exit 1
    }
}

# Each net's slowest transition at any of its pins on the late side and its
# fastest edge at its driver on the early side, in ns; '-' where the timer
# has none (a constant, or a net that no clock reaches).
proc si_write_slews {file label} {
    set channel [open $file w]
    puts $channel "# si_timing: $label, slowest late transition and fastest early edge of each net"
    puts $channel "net\tslowest_ns\tfastest_ns"
    set written 0
    foreach net [get_nets -hierarchical *] {
        set slowest -
        set fastest -
        foreach pin [get_pins -quiet -of_objects $net] {
            foreach property {slew_max_rise slew_max_fall} {
                set value [get_property $pin $property]
                if {[string is double -strict $value] && $value < 1e20 && ($slowest eq "-" || $value > $slowest)} {
                    set slowest $value
                }
            }
            if {[get_property $pin direction] ne "output"} continue
            foreach property {slew_min_rise slew_min_fall} {
                set value [get_property $pin $property]
                if {[string is double -strict $value] && $value < 1e20 && ($fastest eq "-" || $value < $fastest)} {
                    set fastest $value
                }
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] ne "input"} continue
            foreach property {slew_min_rise slew_min_fall} {
                set value [get_property $port $property]
                if {[string is double -strict $value] && $value < 1e20 && ($fastest eq "-" || $value < $fastest)} {
                    set fastest $value
                }
            }
        }
        puts $channel [join [list [get_full_name $net] $slowest $fastest] "\t"]
        incr written
    }
    close $channel
    puts "si_timing: $label, slews of $written nets in $file"
}
