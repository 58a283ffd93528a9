# ============================================================================
# fill_timing.tcl : worst slack of a routed level, with its fill and without
# ============================================================================
# The level's routed database, timed as its sign-off times it: the
# partition alone, the top with the partition's timing views. FLOW_MODE
# (func or shift) picks the constraints, FLOW_CORNER the Liberty, and
# FLOW_SPEF the parasitics: flow/common/parasitics.tcl's extraction of the
# database (kind extract) or of a copy that holds the GDS's fill (kind
# extract_fill). One line gives the worst setup and hold slack; the run
# fails when either lies under FLOW_MARGIN (0 unless set).
# ============================================================================

source flow/$::env(FLOW_DESIGN)/setup.tcl
set mode $::env(FLOW_MODE)
set spef $::env(FLOW_SPEF)
set margin 0.0
if {[info exists ::env(FLOW_MARGIN)]} {
    set margin $::env(FLOW_MARGIN)
}
switch $mode {
    func    { set sdc $sdc_func }
    shift   { set sdc $sdc_shift }
    default { error "fill_timing: FLOW_MODE is func or shift, not $mode" }
}
if {![file exists $spef]} {
    error "fill_timing: no $spef"
}
# The SPEF's freshness is make's: it is extracted again whenever the
# content of the stage 'final' changes (parasitics.sum), which a rewrite of
# the same database does not.

read_db $build_dir/final.odb
load_settings
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

proc worst {side} {
    set value [worst_slack -$side]
    if {![string is double -strict $value] || $value > 1e20} {
        error "fill_timing: no $side slack in $::mode mode"
    }
    return $value
}
set setup [worst max]
set hold  [worst min]
set verdict [expr {$setup >= $margin && $hold >= $margin ? "MET" : "MISS"}]
puts [format "fill_timing: %s %s %s %s setup %.3f hold %.3f %s" $design $mode $corner \
    [file tail $spef] $setup $hold $verdict]
if {$verdict ne "MET"} {
    exit 1
}
