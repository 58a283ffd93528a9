# ============================================================================
# eco.tcl : timing repair round on the partition's clock-tree database
# ============================================================================

source flow/fie_part/setup.tcl
source flow/common/eco.tcl
load_stage clock

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_round 0.10
save_stage eco

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
