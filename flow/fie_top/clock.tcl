# ============================================================================
# clock.tcl : top clock trees, balanced to the partitions' latency
# ============================================================================

source flow/fie_top/setup.tcl
load_stage place

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# clk enters at the south edge under the centre-south column. The tree counts
# each partition's clk pin with the insertion delay of its timing model, so
# that the crossbar registers and the four partitions' port registers see one
# latency. acq_clk gets a tree of its own at the west end of the band.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 200 \
    -max_skew 0.20

# ----------------------------------------------------------------------------
# Timing with the trees
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -hold -hold_margin 0.10
detailed_placement
check_placement -verbose

save_stage clock

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/clock.setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/clock.hold.rpt
