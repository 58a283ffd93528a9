# ============================================================================
# views.tcl : abstract LEF and one corner's Liberty of a saved stage
# ============================================================================

source flow/$::env(FLOW_DESIGN)/setup.tcl
read_db $build_dir/$::env(FLOW_STAGE).odb

# The timing model is written without the port drivers of the constraints:
# they name the slow library, and a driver counted into every arc would show
# the top a partition slower (or, at hold, faster) than it is.
set text [read [set channel [open $sdc_func]]]
close $channel
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc $build_dir/views/[file rootname [file tail $sdc_func]].nodrive.sdc
set channel [open $view_sdc w]
puts $channel $text
close $channel

# the views come from the routed stage, whose clock latency they carry
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
load_settings
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib
# The routing stage's Metal1 obstructions round the SRAMs reach past the
# outline; they guide the router only, and would grow the abstract's
# blockages past the partition's edge.
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef

# The top places the one abstract in all four orientations (R0, MY, MX and
# R180), which the abstract allows by declaring both symmetries.
set lef_path $build_dir/views/$design.lef
set channel [open $lef_path]
set text [read $channel]
close $channel
if {![regsub -line {^(\s*)CLASS BLOCK ;$} $text "&\n\\1SYMMETRY X Y ;" text]} {
    error "no CLASS BLOCK line in $lef_path"
}
set channel [open $lef_path w]
puts -nonewline $channel $text
close $channel
