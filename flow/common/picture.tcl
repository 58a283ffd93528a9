# ============================================================================
# picture.tcl : layout picture of a saved stage
# ============================================================================

source flow/$::env(FLOW_DESIGN)/setup.tcl
read_def $build_dir/$::env(FLOW_STAGE).def

# A run record keeps a smaller copy: FLOW_PICTURE gives its path and scale.
set picture    $build_dir/$::env(FLOW_STAGE).png
set resolution 1.0
if {[info exists ::env(FLOW_PICTURE)]} {
    lassign $::env(FLOW_PICTURE) picture resolution
}
save_image -resolution $resolution $picture
