# ============================================================================
# synth.tcl : gatesyn synthesis of one level, registers kept
# ============================================================================

set option [dict create blackbox {} threads 4]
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
read_rtl {*}$read_options [dict get $option rtl]

link_design [dict get $option top]

# the clock gates that the RTL instantiates stay, also when always enabled
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff [dict get $option sdc]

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
