# ============================================================================
# flat_fill.tcl : worst slack of both levels timed flat, on given parasitics
# ============================================================================
# flow/fie_top/flat_load.tcl loads the top and its partitions flat for
# FLOW_MODE at FLOW_CORNER, here with the parasitics that FLOW_PART_SPEF and
# FLOW_TOP_SPEF name: flow/common/parasitics.tcl's extractions of each
# level, with its fill (kind extract_fill) or without (kind extract). One
# line gives the worst setup and hold slack; the run fails when either lies
# under FLOW_MARGIN (0 unless set).
# ============================================================================

foreach name {FLOW_PART_SPEF FLOW_TOP_SPEF} {
    if {![info exists ::env($name)]} {
        error "flat_fill: $name is not set"
    }
}
source flow/fie_top/flat_load.tcl
set margin 0.0
if {[info exists ::env(FLOW_MARGIN)]} {
    set margin $::env(FLOW_MARGIN)
}
set setup [worst_slack -max]
set hold  [worst_slack -min]
foreach value [list $setup $hold] {
    if {![string is double -strict $value] || $value > 1e20} {
        error "flat_fill: no slack in $mode mode"
    }
}
set verdict [expr {$setup >= $margin && $hold >= $margin ? "MET" : "MISS"}]
puts [format "fill_timing: flat %s %s %s + %s setup %.3f hold %.3f %s" $mode $corner \
    [file tail $part_spef] [file tail $top_spef] $setup $hold $verdict]
if {$verdict ne "MET"} {
    exit 1
}
