# ============================================================================
# handoff.tcl : abstract LEF and netlists of a saved stage
# ============================================================================

source flow/$::env(FLOW_DESIGN)/setup.tcl
set stage $::env(FLOW_STAGE)
read_db $build_dir/$stage.odb

set block       [ord::get_db_block]
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Every cell with its supply pins, for layout against schematic; and the
# netlist less the physical cells: fill, decap and antenna diodes (the kit
# has no tap cell).
write_verilog -include_pwr_gnd $handoff_dir/$design.physical.v

set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name] || [string match sg13g2_antenna* $name]} {
            lappend physical_cells $name
        }
    }
}
write_verilog -remove_cells $physical_cells $handoff_dir/$design.v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The routing stage's Metal1 obstructions round each block reach past the
# die and would grow the abstract's blockages past its edge; they guide
# the router only. Other obstructions, such as the keep-out's, stay.
set block_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend block_boxes [$inst getBBox]
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    foreach block_box $block_boxes {
        if {[$box xMin] < [$block_box xMin] && [$box yMin] < [$block_box yMin] &&
            [$box xMax] > [$block_box xMax] && [$box yMax] > [$block_box yMax]} {
            odb::dbObstruction_destroy $obstruction
            break
        }
    }
}
puts "handoff: [llength [$block getObstructions]] obstructions kept"
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
