# ============================================================================
# parasitics.tcl : SPEF of a saved stage, estimated or extracted
# ============================================================================

source flow/$::env(FLOW_DESIGN)/setup.tcl
set stage $::env(FLOW_STAGE)
set kind  $::env(FLOW_PARASITICS)

# The via resistances of the technology LEF, read before the stage: the
# platform's wire values (setRC.tcl), which the stages' databases keep, set
# the vias at a tenth of them.
set via_resistances {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        dict set via_resistances [$layer getName] [$layer getResistance]
    }
}
load_stage $stage

# FLOW_FILL names a list of the GDS's fill boxes (flow/common/fill_boxes.py)
# to put into this copy of the database as fill before it is extracted; the
# extraction counts fill shapes as floating metal. The copy is not saved.
if {[info exists ::env(FLOW_FILL)]} {
    source flow/common/fill_shapes.tcl
    add_fill $::env(FLOW_FILL)
}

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

# The extraction takes the kit's rules, one set for every corner, and the
# technology LEF's via resistances, as sign-off does; the estimate, the
# platform's wire values. FLOW_CORNER asks for one corner's extraction, in
# a file of its own.
set spef_kind $kind
if {[info exists ::env(FLOW_FILL)]} {
    set spef_kind ${kind}_fill
}
set spef $build_dir/$stage.$spef_kind.spef
if {[info exists ::env(FLOW_CORNER)]} {
    set spef $build_dir/$stage.$spef_kind.$corner.spef
}
switch $kind {
    estimate {
        if {[info exists ::env(FLOW_CORNER)]} {
            error "parasitics: a corner's file is extracted, not estimated"
        }
        estimate_parasitics -placement -spef_file $spef
    }
    extract {
        if {!$routed} {
            error "parasitics: $design $stage is not routed"
        }
        dict for {name ohms} $via_resistances {
            [[ord::get_db_tech] findLayer $name] setResistance $ohms
        }
        set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
        extract_parasitics -ext_model_file $rules
        if {[info exists ::env(FLOW_CORNER)]} {
            write_spef $spef.nominal
        } else {
            write_spef $spef
        }
    }
    default {
        error "parasitics: FLOW_PARASITICS is estimate or extract, not $kind"
    }
}

# ----------------------------------------------------------------------------
# One corner's extraction
# ----------------------------------------------------------------------------
# The kit's rules are nominal. Sign-off times the slow corner with 12% more
# wire capacitance and the fast corner with 12% less, and the same
# resistance at every corner; a corner's file scales each net's total and
# every ground and coupling capacitance so.
set capacitance_scales {
    slow_1p08V_125C 1.12
    typ_1p20V_25C   1.00
    fast_1p32V_m40C 0.88
}
if {[info exists ::env(FLOW_CORNER)]} {
    set scale   [dict get $capacitance_scales $corner]
    set in      [open $spef.nominal]
    set out     [open $spef w]
    set section ""
    while {[gets $in line] >= 0} {
        if {[regexp {^(\*D_NET \S+ )(\S+)$} $line -> head value]} {
            set line $head[format %g [expr {$value * $scale}]]
        } elseif {[string index $line 0] eq "*"} {
            set section [lindex [split $line] 0]
        } elseif {$section eq "*CAP" && [regexp {^(.*\s)(\S+)$} $line -> head value]} {
            set line $head[format %g [expr {$value * $scale}]]
        }
        puts $out $line
    }
    close $in
    close $out
    file delete $spef.nominal
    puts "parasitics: $corner, capacitance times $scale, resistance as extracted"
}
report_parasitic_annotation
puts "parasitics: $design $stage, $kind, $spef"
