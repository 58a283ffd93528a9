# ============================================================================
# tool_noise.tcl : the layout tool's own crosstalk estimate of resets
# ============================================================================
# FLOW_DESIGN names the level, FLOW_STAGE its saved stage (final unless
# set). The layout tool estimates, at the end of each repair on routed
# wires, which nets ahead of set and reset pins switching neighbours could
# flip, and warns of them with the worst one's name (RSZ-9971). This session
# asks it once on the saved stage, as the repair would (its procedure
# rc::tell_thrown, which says it once a session), and ends in an error if
# it warns. tools/README.rst gives what is known of its method.

source flow/$::env(FLOW_DESIGN)/setup.tcl
set stage final
if {[info exists ::env(FLOW_STAGE)]} {
    set stage $::env(FLOW_STAGE)
}

read_db $build_dir/$stage.odb
read_sdc $sdc_func
load_settings
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

with_output_to_variable said { rc::tell_thrown }
if {[regexp {RSZ-9971\] Switching neighbours could flip ([0-9]+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+)} $said -> count name share]} {
    puts "tool_noise: $design $stage: FAIL, RSZ-9971 on $count nets, the worst $name at $share of the supply"
    exit 1
}
if {[string match *RSZ-9971* $said]} {
    error "tool_noise: cannot read the warning: $said"
}
puts "tool_noise: $design $stage: no RSZ-9971"
