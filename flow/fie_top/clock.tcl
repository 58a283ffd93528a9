# ============================================================================
# clock.tcl : top clock trees, balanced to the partitions' latency
# ============================================================================

source flow/fie_top/setup.tcl
source flow/common/clock.tcl
source flow/common/fences.tcl
load_stage place

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# clk enters at the south edge under the south column. The partitions'
# clk pins are held out of the tree: a tree that balances them, with the
# latency of their timing model, against the top's registers delays every
# leaf of the top, some 45 buffers behind each gated clock. The top's
# registers get a tree of their own, and the partitions a branch of their
# own from the port; one chain of buffers at the root of the top's tree then
# makes up for the partitions' latency. acq_clk gets a tree of its own at the
# west end of the band.
set partition_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fie_part"} {
        lappend partition_clocks [$inst findITerm clk]
    }
}
hold_out_of_tree $partition_clocks

# The fences are opened for the tree builder, which places no buffer inside
# an exclusive fence: the pocket's leaves stood at its edge, one flop each.
# They close again once the tree's buffers have joined them.
foreach region [$block getRegions] {
    $region setRegionType INCLUSIVE
}

set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 200 \
    $::env(FLOW_CTS_SKEW_LIMIT) 0.20

# The tree's buffers join the fences of their loads (fences.tcl), so that an
# exclusive fence such as the result pocket is not ringed by the buffers of
# its own clock.
pull_strays 50
join_load_fences
foreach region [$block getRegions] {
    $region setRegionType EXCLUSIVE
}
detailed_placement

# ----------------------------------------------------------------------------
# Partition branch
# ----------------------------------------------------------------------------
# A buffer 20 um into the band beside each partition's clk pin, one at the
# middle of the four pins that drives those four, and one beside the port.
proc centre_of {object} {
    set box [$object getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set port_net [[$block findBTerm clk] getNet]
set leaf_inputs {}
set pin_xs {}
set pin_ys {}
foreach iterm $partition_clocks {
    $iterm connect $port_net
    set inst [$iterm getInst]
    lassign [centre_of $iterm] x y
    lassign [centre_of $inst] middle_x middle_y
    set y [expr {$y < $middle_y ? $y - 20.0 : $y + 20.0}]
    set name clk_[$inst getName]
    set leaf [insert_buffer -load_pins [list [$inst getName]/clk] -buffer_cell sg13g2_buf_8 \
        -location [list $x $y] -buffer_name $name -net_name $name]
    lappend leaf_inputs [get_name $leaf]/A
    lappend pin_xs $x
    lappend pin_ys $y
}

set middle_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2.0}]
set middle_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]
set middle [insert_buffer -load_pins $leaf_inputs -buffer_cell sg13g2_buf_16 \
    -location [list $middle_x $middle_y] -buffer_name clk_partitions -net_name clk_partitions]
lassign [centre_of [$block findBTerm clk]] port_x port_y
set branch_root [insert_buffer -load_pins [list [get_name $middle]/A] -buffer_cell sg13g2_buf_16 \
    -location [list $port_x [expr {$port_y + 20.0}]] -buffer_name clk_partitions_port -net_name clk_partitions_port]

# ----------------------------------------------------------------------------
# Delay at the root of the top's tree
# ----------------------------------------------------------------------------
# The top's registers are to be clocked when the partitions' registers are:
# at the arrival on the partitions' clk pins plus the mean clock arrival at
# the partition's registers, which its flow writes beside its timing model.
# Buffers go in at the root, one at a time, until the mean arrival at the
# top's registers is within half a buffer of that time.
proc model_insertion {} {
    set path [file rootname [lindex $::block_libs 0]].arrival
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set value [lindex $lines end]
    if {![string is double -strict $value]} {
        error "no mean clock arrival in $path"
    }
    return $value
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set top_clock_pins {}
foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk]] -filter "is_register_clock"] {
    lappend top_clock_pins $pin
}
set partition_pins [get_pins u_part*/clk]
set target [expr {[mean_arrival $partition_pins] + [model_insertion]}]
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [get_name $branch_root]} {
        set root [$iterm getInst]
    }
}
set root_pin [$root getName]/A
lassign [centre_of $root] root_x root_y

set chain   0
set step    0.10
set arrival [mean_arrival $top_clock_pins]
while {$target - $arrival > $step / 2.0 && $chain < 40} {
    set delay [insert_buffer -load_pins [list $root_pin] -buffer_cell sg13g2_buf_4 \
        -location [list $root_x [expr {$root_y - 5.0 * ($chain + 1)}]] -buffer_name clk_delay -net_name clk_delay]
    set root_pin [get_name $delay]/A
    incr chain
    estimate_parasitics -placement
    set now     [mean_arrival $top_clock_pins]
    set step    [expr {$now - $arrival}]
    set arrival $now
}

# Where the top's own tree is the longer, the delay goes the other way: into
# the partitions' branch, ahead of its middle buffer, until their registers
# are clocked within half a buffer of the top's.
set branch_chain 0
set branch_pin   [get_name $middle]/A
lassign [centre_of [$block findInst [get_name $middle]]] middle_x middle_y
set step 0.10
while {$arrival - $target > $step / 2.0 && $branch_chain < 40} {
    set delay [insert_buffer -load_pins [list $branch_pin] -buffer_cell sg13g2_buf_4 \
        -location [list $middle_x [expr {$middle_y - 5.0 * ($branch_chain + 1)}]] \
        -buffer_name clk_partitions_delay -net_name clk_partitions_delay]
    set branch_pin [get_name $delay]/A
    incr branch_chain
    estimate_parasitics -placement
    set now    [expr {[mean_arrival $partition_pins] + [model_insertion]}]
    set step   [expr {$now - $target}]
    set target $now
}
puts [format "clock: partitions' registers at %.2f ns behind %d delay buffers, top's registers at %.2f ns behind %d" \
    $target $branch_chain $arrival $chain]
detailed_placement

# ----------------------------------------------------------------------------
# Timing with the trees
# ----------------------------------------------------------------------------
estimate_parasitics -placement

repair_timing -setup -hold -hold_margin 0.10
pull_strays 50
join_load_fences
detailed_placement
check_placement -verbose

save_stage clock

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/clock.setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/clock.hold.rpt
