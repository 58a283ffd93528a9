# ============================================================================
# tool_noise.tcl : the router's own crosstalk estimate of resets
# ============================================================================
# FLOW_DESIGN names the level, FLOW_STAGE its saved stage (final unless
# set). At the end of each repair on routed wires the router estimates which
# nets ahead of set and reset pins switching neighbours could flip, and warns
# of them with the worst one's name. This session asks it once on the saved
# stage, as the repair would (reset_flip_warning of the layout tool's hooks,
# which it answers once a session), and ends in an error if it warns. What
# is known of the estimate's method is in the tools' README (Tools,
# section 7).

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
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(FLOW_EXTRACT_TIMING)

set warning [reset_flip_warning]
if {[llength $warning]} {
    lassign $warning count name share
    puts "tool_noise: $design $stage: FAIL, the router warns of $count reset nets that neighbours could flip, the worst $name at $share of the supply"
    exit 1
}
puts "tool_noise: $design $stage: the router warns of no reset net that neighbours could flip"
