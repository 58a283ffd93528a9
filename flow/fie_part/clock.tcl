# ============================================================================
# clock.tcl : partition clock tree with early SRAM taps
# ============================================================================

source flow/fie_part/setup.tcl
source flow/common/clock.tcl
load_stage place

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Leaves of at most 8 sinks (the library's fanout limit binds the tree too);
# the SRAM clock pins are held out and tapped two levels above the leaves of
# their read flops, some 0.3 ns earlier.
set sram_clocks [macro_clock_pins [list $sram_1p $sram_2p] {A_CLK B_CLK}]
hold_out_of_tree $sram_clocks

set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 200 \
    $::env(FLOW_CTS_SKEW_LIMIT) 0.15

tap_early $sram_clocks 2

# ----------------------------------------------------------------------------
# Timing with the tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, which the
# constraints find once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold into the SRAMs needs a margin that the extracted wires keep.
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
