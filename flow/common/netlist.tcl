# ============================================================================
# netlist.tcl : Verilog netlist of a saved stage
# ============================================================================
# FLOW_LOGIC=1 writes the stage's logic alone (stage.logic.v), without the
# fill, decap and antenna cells, for the equivalence check of the routed
# netlist.

source flow/$::env(FLOW_DESIGN)/setup.tcl
read_db $build_dir/$::env(FLOW_STAGE).odb
if {[info exists ::env(FLOW_LOGIC)] && $::env(FLOW_LOGIC)} {
    set physical_cells {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name] || [string match sg13g2_antenna* $name]} {
                lappend physical_cells $name
            }
        }
    }
    write_verilog -remove_cells $physical_cells $build_dir/$::env(FLOW_STAGE).logic.v
} else {
    write_verilog $build_dir/$::env(FLOW_STAGE).v
}
