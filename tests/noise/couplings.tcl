# ============================================================================
# couplings.tcl : coupling table of a level's quiet nets
# ============================================================================
# FLOW_DESIGN names the level, FLOW_STAGE its saved stage (final unless set),
# FLOW_REPORT the table to write, and FLOW_CORNER the corner of the
# aggressors' edges. The level's sign-off SPEF holds almost no coupling:
# its extraction grounds every coupling under 0.1 fF, which is nearly all
# of it. The coupled share therefore comes from the layout tool's
# extraction of the same layout with its pairs kept, and
# tests/noise/glitch.py takes each net's total capacitance and resistance
# from the sign-off SPEF. FLOW_SPEF also writes this extraction, for a
# layout that sign-off has not extracted.

source flow/$::env(FLOW_DESIGN)/setup.tcl
source tests/noise/quiet_nets.tcl

set stage final
if {[info exists ::env(FLOW_STAGE)]} {
    set stage $::env(FLOW_STAGE)
}
set database $build_dir/$stage.odb

read_db $database
read_sdc $sdc_func
load_settings
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set classes [quiet_net_classes]
puts "couplings: [dict size $classes] nets ahead of reset, clock and scan-enable pins"

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(FLOW_EXTRACT_COUPLINGS)
if {[info exists ::env(FLOW_SPEF)]} {
    write_spef $::env(FLOW_SPEF)
}

write_coupling_table $classes $::env(FLOW_REPORT) "$database at $corner"
puts "couplings: $::env(FLOW_REPORT) written"
