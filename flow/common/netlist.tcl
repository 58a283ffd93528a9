# ============================================================================
# netlist.tcl : Verilog netlist of a saved stage
# ============================================================================

source flow/$::env(FLOW_DESIGN)/setup.tcl
read_db $build_dir/$::env(FLOW_STAGE).odb
write_verilog $build_dir/$::env(FLOW_STAGE).v
