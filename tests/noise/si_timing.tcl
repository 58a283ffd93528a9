# ============================================================================
# si_timing.tcl : worst slack of a routed level with crosstalk delay
# ============================================================================
# The level's routed database timed as its sign-off times it (the
# partition alone, the top with the partition's timing views), with the
# parasitics of the bounding case (doc/plan.rst, section 11): FLOW_EARLY
# for early arrivals and FLOW_LATE for late ones, both written by
# tests/noise/si_spef.py from sign-off's SPEF at FLOW_CORNER. A setup check
# thus takes the data and launch clock late and the capture clock early,
# a hold check the reverse, and the common part of the two clock paths
# is credited back (on-chip variation with clock reconvergence pessimism
# removal). FLOW_MODE (func or shift) picks the constraints. One line gives
# the worst setup and hold slack and the count of endpoints under
# FLOW_MARGIN (0 unless set); FLOW_PATHS names a file for the failing
# endpoints' paths, and FLOW_SLEWS one for each net's slowest transition on
# the late side and fastest edge on the early side, which the refined
# method reads (tests/noise/si_spef.py --slews). The run fails on any such
# endpoint.
# ============================================================================

source flow/$::env(FLOW_DESIGN)/setup.tcl
set mode $::env(FLOW_MODE)
set margin 0.0
if {[info exists ::env(FLOW_MARGIN)]} {
    set margin $::env(FLOW_MARGIN)
}
switch $mode {
    func    { set sdc $sdc_func }
    shift   { set sdc $sdc_shift }
    default { error "si_timing: FLOW_MODE is func or shift, not $mode" }
}
foreach name {FLOW_EARLY FLOW_LATE} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "si_timing: $name names no file"
    }
}

read_db $build_dir/final.odb
load_settings
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef -min $::env(FLOW_EARLY)
read_spef -max $::env(FLOW_LATE)

source tests/noise/si_report.tcl
if {[info exists ::env(FLOW_SLEWS)]} {
    si_write_slews $::env(FLOW_SLEWS) "$design $mode $corner"
}
si_report "$design $mode $corner" $margin
