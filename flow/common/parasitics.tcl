# ============================================================================
# parasitics.tcl : SPEF of a saved stage, estimated or extracted
# ============================================================================

source flow/$::env(FLOW_DESIGN)/setup.tcl
set stage $::env(FLOW_STAGE)
set kind  $::env(FLOW_PARASITICS)
load_stage $stage

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# The estimate leaves out nets that a mode holds constant; the file serves
# every mode, so the case analysis of the constraints is dropped.
unset_case_analysis [all_inputs]

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# The extraction takes the kit's rules, one set for every corner; the
# estimate, the platform's wire values.
set spef $build_dir/$stage.$kind.spef
switch $kind {
    estimate {
        estimate_parasitics -placement -spef_file $spef
    }
    extract {
        if {!$routed} {
            error "parasitics: $design $stage is not routed"
        }
        set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
        extract_parasitics -ext_model_file $rules
        write_spef $spef
    }
    default {
        error "parasitics: FLOW_PARASITICS is estimate or extract, not $kind"
    }
}
report_parasitic_annotation
puts "parasitics: $design $stage, $kind, $spef"
