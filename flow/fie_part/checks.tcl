# ============================================================================
# checks.tcl : partition floorplan and scan targets
# ============================================================================

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The target is the starting utilization, so it is measured on the
# floorplan's database, before placement adds port and repair buffers. The
# height is a whole number of cell rows and the flops are counted at their
# scan twin's size, so the figure may stand up to 2 points off the target.
if {$stage eq "floorplan"} {
    check_utilization 0.63 0.02
    return
}

# The routed partition, with its clock tree, repair buffers and diodes, is
# held to the 70% that the top's regions keep (FLOW_FILL_LIMIT sets another
# limit, for the run that must fail).
set fill_limit 0.70
if {[info exists ::env(FLOW_FILL_LIMIT)]} {
    set fill_limit $::env(FLOW_FILL_LIMIT)
}
if {$stage in {route final}} {
    check_final_utilization $fill_limit
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# North row and the reference R0, south row mirrored
check_macro_orientation {
    *u_raw.*             R0
    {*bank\[0\]*u_work.*}  R0
    *u_ref.*             R0
    *u_acc.*             MX
    {*bank\[1\]*u_work.*}  MX
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The port window is the north edge over the corridor east of the SRAM rows,
# from the work bank's halo to the edge clearance (the inner corner, which
# faces the middle of the top's band in every orientation), rounded inward
# to whole microns as the floorplan places it.
set sram_east 0.0
foreach inst [macros] {
    set sram_east [expr {max($sram_east, [um [[$inst getBBox] xMax]])}]
}
lassign [die_box] die_x0 die_y0 die_x1 die_y1
check_pin_side "all ports" * north [expr {ceil($sram_east + 4.0)}] [expr {floor($die_x1 - 2.0)}]
check_pins_grouped

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
check_routing_layer Metal5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
check_scan 2
