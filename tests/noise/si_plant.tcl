# ============================================================================
# si_plant.tcl : nets of the partition's worst setup path, for the planted run
# ============================================================================
# Writes tests/cases/si_planted_nets.txt (FLOW_REPORT): the nets of the
# partition's path of least setup slack in functional mode at the slow
# corner, on sign-off's parasitics, one a line after a line that names the
# path's endpoint and slack. make si-timing-planted couples them.
# ============================================================================

source flow/fie_part/setup.tcl
read_db $build_dir/final.odb
load_settings
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef build/signoff/fie_part/parasitics/$corner.spef

set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -path_group clk] 0]
if {$path eq ""} {
    error "si_plant: no setup path"
}
set nets {}
foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
        lappend nets [get_full_name $net]
    }
}
set channel [open $::env(FLOW_REPORT) w]
puts $channel "# si_planted_nets.txt: written by tests/noise/si_plant.tcl on the partition's routed database"
puts $channel "# endpoint [get_full_name [get_property $path endpoint]], slack [format %.3f [get_property $path slack]] ns at $corner"
foreach net $nets {
    puts $channel $net
}
close $channel
puts "si_plant: [llength $nets] nets written"
