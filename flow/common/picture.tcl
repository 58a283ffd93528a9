# ============================================================================
# picture.tcl : layout picture of a saved stage
# ============================================================================

source flow/$::env(FLOW_DESIGN)/setup.tcl
read_def $build_dir/$::env(FLOW_STAGE).def

save_image -resolution 1.0 $build_dir/$::env(FLOW_STAGE).png
