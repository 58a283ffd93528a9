# ============================================================================
# flat_load.tcl : top and partitions loaded flat for one mode
# ============================================================================

source flow/common/kit.tcl

set_thread_count $::env(FLOW_THREADS)

set top_stage $::env(FLOW_STAGE)
set mode      func
if {[info exists ::env(FLOW_MODE)]} {
    set mode $::env(FLOW_MODE)
}

set top_netlist  build/fie_top/$top_stage.v
set part_netlist build/fie_part/final.v
set part_spef    build/signoff/fie_part/parasitics/$corner.spef
if {[info exists ::env(FLOW_PART_SPEF)]} {
    set part_spef $::env(FLOW_PART_SPEF)
}
set sdc          constraints/fie_top/$mode.sdc

# The routed top takes sign-off's extraction; a placed one, the estimate that
# flow/common/parasitics.tcl writes from its placement.
if {[info exists ::env(FLOW_TOP_SPEF)]} {
    set top_spef $::env(FLOW_TOP_SPEF)
} elseif {$top_stage eq "final"} {
    set top_spef build/signoff/fie_top/parasitics/$corner.spef
} else {
    set top_spef build/fie_top/$top_stage.estimate.spef
}

foreach file [list $top_netlist $part_netlist $part_spef $top_spef $sdc] {
    if {![file exists $file]} {
        error "flat: no $file"
    }
}

# Sign-off's parasitics belong to the layout that its run read: the DEF
# whose SHA-256 its report.json gives, under the DEF's path from the
# project's root, or from an ECO's folder (eco/eco.mk), whose sign-off also
# names the released DEF that the ECO starts from. A DEF of other content
# is another netlist. A database saved again with the same content (a repair round
# that changes nothing) keeps them, so the check is by content, not by
# date. Files that FLOW_PART_SPEF and FLOW_TOP_SPEF name are make's,
# extracted again whenever the layout's content changes.
proc signoff_layout_check {level spef} {
    set report build/signoff/$level/report.json
    set def    build/$level/final.def
    if {![file exists $report]} {
        error "flat: no $report, so $spef cannot be matched to its layout"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set key [string map {. \\.} $def]
    if {![regexp "\"\[^\"\]+/$key\":\\s*\"(\[0-9a-f\]+)\"" $text -> recorded] &&
        ![regexp "\"$key\":\\s*\"(\[0-9a-f\]+)\"" $text -> recorded]} {
        error "flat: $report names no SHA-256 of $def"
    }
    set current [lindex [exec sha256sum $def] 0]
    if {$current ne $recorded} {
        error "flat: $spef is of another layout: $def is $current, sign-off read $recorded"
    }
}
if {![info exists ::env(FLOW_PART_SPEF)]} {
    signoff_layout_check fie_part $part_spef
}
if {![info exists ::env(FLOW_TOP_SPEF)] && $top_stage eq "final"} {
    signoff_layout_check fie_top $top_spef
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $cell_lib
foreach lib $sram_libs {
    read_liberty $lib
}

# The top's netlist instantiates the partition, which the partition's routed
# netlist defines; the hierarchy is kept so that its parasitics go by instance.
read_verilog $part_netlist
read_verilog $top_netlist
link_design -hier fie_top

# Every module instance at the top is a partition: the top's netlist comes
# from its layout, which holds only cells, SRAMs and the partitions.
set partitions {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} {
        lappend partitions [get_full_name $cell]
    }
}
if {![llength $partitions]} {
    error "flat: $top_netlist instantiates no partition"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The SPEF's first lines name the program that wrote it.
proc spef_origin {file} {
    set channel [open $file]
    set origin ""
    while {[gets $channel line] >= 0 && ![string match *NAME_MAP* $line]} {
        if {[regexp {^\*(PROGRAM|VERSION|DATE) "(.*)"} $line -> key value] && $value ne ""} {
            lappend origin $value
        }
    }
    close $channel
    join $origin ", "
}

# A boundary net is one net of the flat design: the partition's file gives its
# part inside the instance and the top's file the rest. With FLOW_SIDES set,
# each level's file is a pair, FLOW_PART_SPEF and FLOW_TOP_SPEF naming the
# late side's file and FLOW_PART_SPEF_EARLY and FLOW_TOP_SPEF_EARLY the early
# side's (the timing with crosstalk, tests/noise/si_spef.py).
set sides [expr {[info exists ::env(FLOW_SIDES)] && $::env(FLOW_SIDES)}]
if {$sides} {
    foreach name {FLOW_PART_SPEF FLOW_TOP_SPEF FLOW_PART_SPEF_EARLY FLOW_TOP_SPEF_EARLY} {
        if {![info exists ::env($name)] || ![file exists $::env($name)]} {
            error "flat: FLOW_SIDES wants $name, a file"
        }
    }
}
proc read_parasitics {} {
    if {$::sides} {
        foreach instance $::partitions {
            read_spef -min -path $instance $::env(FLOW_PART_SPEF_EARLY)
            read_spef -max -path $instance $::part_spef
        }
        read_spef -min $::env(FLOW_TOP_SPEF_EARLY)
        read_spef -max $::top_spef
        return
    }
    foreach instance $::partitions {
        read_spef -path $instance $::part_spef
    }
    read_spef $::top_spef
}

# the top's parasitics in a word, for the reports
if {[string match *.estimate.spef $top_spef]} {
    set top_kind       "estimated from the placement"
    set top_parasitics "estimate ($top_stage)"
} else {
    set top_kind       "extracted"
    set top_parasitics "extraction ($top_stage)"
}
set parasitics_text [list \
    "partitions [join $partitions {, }]: extracted, $part_spef ([spef_origin $part_spef]), once per instance" \
    "top $top_stage: $top_kind, $top_spef ([spef_origin $top_spef])"]
if {$sides} {
    lappend parasitics_text "late side as above; early side $::env(FLOW_PART_SPEF_EARLY) and $::env(FLOW_TOP_SPEF_EARLY)"
}

read_parasitics

# A driver with loads and no parasitics would be timed as a bare pin load;
# a tie cell, which has no input, drives a constant and is not timed.
proc check_parasitics {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> count] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "flat: cannot read report_parasitic_annotation"
    }
    if {$partial} {
        error "flat: $partial drivers only partly annotated"
    }
    set loaded {}
    foreach line [lrange [split $text \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set cell [get_property $pin instance]
            if {![llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]} continue
        } else {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            error "flat: unannotated driver $name not found"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded $name
        }
    }
    if {[llength $loaded]} {
        error "flat: [llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 9]"
    }
    return $count
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC's derates and uncertainties are kept as it sets them, to be checked
# and shown beside the results; the timer reads the SDC in its own namespace.
set derates       {}
set uncertainties {}

foreach {command calls} {set_timing_derate derates set_clock_uncertainty uncertainties} {
    rename ::sta::$command ::sta::timer_$command
    proc ::sta::$command {args} [format {lappend ::%s $args; ::sta::timer_%s {*}$args} $calls $command]
    rename ::$command {}
    interp alias {} ::$command {} ::sta::$command
}

# The mode's SDC as sign-off reads it: after the parasitics, with the clock
# tree built, so that port budgets count from the mean clock arrival; then
# clocks propagated, on-chip variation, recovery, removal and clock gating
# checks on. The parasitics are read again, as sign-off does, since a load
# set after the SDC asked for an arrival is timed wrongly until then.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

read_parasitics
set unannotated [check_parasitics]

# Sign-off wants 5% derates, early and late, on cells and on nets.
proc derate_in_force {side kind} {
    foreach call $::derates {
        set factor [lsearch -inline -not -glob $call -*]
        if {"-$side" ni $call || "-$kind" ni $call || [llength $call] != 3} continue
        if {![string is double -strict $factor]} continue
        if {$side eq "early" && $factor <= 0.95 || $side eq "late" && $factor >= 1.05} {
            return $factor
        }
    }
    error "flat: $::sdc sets no 5% $side derate on $kind"
}

set derate_text {}
foreach side {early late} {
    foreach kind {cell_delay net_delay} {
        lappend derate_text "$side $kind [derate_in_force $side $kind]"
    }
}

# times to the picosecond, in ns
proc ns {value} {
    format %.3f $value
}

# setup or hold uncertainty of a clock, as the SDC set it
proc uncertainty {clock side} {
    set value ""
    foreach call $::uncertainties {
        if {[lsearch -regexp $call {^-(rise_|fall_)?(from|to)$}] >= 0} continue
        set objects [lindex $call end]
        set names [lmap object $objects { get_full_name $object }]
        if {$clock ni $names} continue
        if {"-$side" in $call || ("-setup" ni $call && "-hold" ni $call)} {
            set value [lindex $call end-1]
        }
    }
    if {$value eq ""} {
        error "flat: $::sdc sets no $side uncertainty on $clock"
    }
    return $value
}

set uncertainty_text [lmap clock [all_clocks] {
    set name [get_full_name $clock]
    format "%s setup %s hold %s" $name [uncertainty $name setup] [uncertainty $name hold]
}]

# ----------------------------------------------------------------------------
# Pins by instance
# ----------------------------------------------------------------------------
# the partition that holds a pin, else top or port
proc region {pin} {
    set name [get_full_name $pin]
    set head [lindex [split $name /] 0]
    if {[string first / $name] > 0 && $head in $::partitions} {
        return $head
    }
    if {[get_property $pin is_port]} {
        return port
    }
    return top
}

proc is_sram {pin} {
    get_property [get_property $pin instance] is_memory
}
