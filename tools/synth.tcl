# ============================================================================
# synth.tcl : gatesyn synthesis of one level, registers kept
# ============================================================================

set option [dict create blackbox {} define {} keep {} units {} threads 4]
set option [dict merge $option [dict create {*}$argv]]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set_thread_count [dict get $option threads]

foreach lef [dict get $option lef] {
    read_lef $lef
}

# slow corner first: it sets the units; macros and partition views last
foreach lib [dict get $option lib] {
    read_liberty $lib
}

set_dont_use [dict get $option dont_use]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Every register of the RTL stays under its own name and polarity, so that
# the equivalence and RTL checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_options [list -top [dict get $option top] -include rtl]
foreach module [dict get $option blackbox] {
    lappend read_options -blackbox $module
}
foreach define [dict get $option define] {
    lappend read_options -define $define
}
read_rtl {*}$read_options [dict get $option rtl]

# a run for the breakdown by unit keeps the module instances
if {[llength [dict get $option keep]]} {
    set_keep_hierarchy {*}[dict get $option keep]
}
link_design [dict get $option top]

# the clock gates that the RTL instantiates stay, also when always enabled
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff [dict get $option sdc]

# ----------------------------------------------------------------------------
# Module instances
# ----------------------------------------------------------------------------
# Kept instances are found as such; a flattened one only by the dotted
# prefixes of the registers inside it.
set instances {}
if {[dict get $option units] ne {}} {
    set probed [dict create]
    foreach cell [get_cells -hierarchical *] {
        set name [get_full_name $cell]
        if {[get_property $cell is_hierarchical]} {
            lappend instances $name [get_property $cell ref_name]
            continue
        }
        set levels [split $name /]
        set kept   [join [lrange $levels 0 end-1] /]
        set prefix {}
        foreach part [lrange [split [lindex $levels end] .] 0 end-1] {
            set prefix [expr {$prefix eq {} ? $part : "$prefix.$part"}]
            set path   [expr {$kept eq {} ? $prefix : "$kept/$prefix"}]
            if {[dict exists $probed $path]} {
                continue
            }
            dict set probed $path 1
            set found [get_cells -quiet $path]
            if {[llength $found] == 1 && [get_property $found ref_name] eq "module"} {
                lappend instances $path flattened
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
# the inner stages guide the equivalence check; they leave the netlist as it is
file delete -force [dict get $option stages]
synthesize -stages [dict get $option stages]
write_netlist [dict get $option out]

set report [dict get $option report]
report_cell_usage      > $report.cells.rpt
report_results         > $report.results.rpt
report_checks -path_count 20 > $report.paths.rpt

# The netlist's totals in the flow's own terms, read off the reports above
# for flow/common/breakdown.py: its cells and their area, its registers, and
# each library cell's count and area.
set totals {}
set kinds  {}
set channel [open $report.cells.rpt]
foreach line [split [read $channel] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 3} continue
    lassign $fields count area name
    if {$name eq "cells"} {
        set totals [list cells $count $area]
    } elseif {[llength $totals] && [regexp {^[0-9]+$} $count]} {
        lappend kinds [list kind $name $count $area]
    }
}
close $channel
set registers {}
set channel [open $report.results.rpt]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^registers ([0-9]+)$} $line -> count]} {
        set registers [list registers $count]
    }
}
close $channel
if {![llength $totals] || ![llength $registers]} {
    error "synth.tcl: no totals of cells or registers in $report.cells.rpt or $report.results.rpt"
}
set channel [open $report.totals.txt w]
puts $channel "# totals of [dict get $option top]: written by tools/synth.tcl from the synthesis reports"
puts $channel [join $totals " "]
puts $channel [join $registers " "]
foreach kind $kinds {
    puts $channel [join $kind " "]
}
close $channel

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------
# One line for each module instance, then one for each cell: name, library
# cell, area and whether it is a register. Kept instances join their names
# with /, flattened ones with a dot.
if {[dict get $option units] ne {}} {
    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set listing [open [dict get $option units] w]
    puts $listing "# cells by unit: [dict get $option top], define {[dict get $option define]}, keep {[dict get $option keep]}"
    foreach {path module} $instances {
        puts $listing "instance\t$path\t$module"
    }
    foreach cell [get_cells -hierarchical *] {
        set name [get_full_name $cell]
        set flag [expr {[dict exists $registers $name] ? 1 : 0}]
        # a black box has no area
        set area [get_property $cell area]
        if {$area eq {}} {
            set area 0
        }
        puts $listing "cell\t$name\t[get_property $cell ref_name]\t$area\t$flag"
    }
    close $listing
}
