# ============================================================================
# eco_route.tcl : repairs on a routed database, one mode a session
# ============================================================================
# FLOW_ECO_MODE=func: setup and hold in functional mode on extracted wires.
# The route stage repairs on global-route estimates with 0.15 ns of setup
# in hand, and sign-off extracts the slow corner with some 11% more RC than
# the flow's rules: on the partition of release 1.1 a control net across it
# (the sequencer's busy flag into the window multiply) passed the flow by
# 0.16 ns and missed sign-off by 0.06 ns. This round aims at func_setup_margin
# on the flow's own extraction. It writes the stage 'route_func'.
#
# FLOW_ECO_MODE=shift (the default): shift-mode hold. The route stage
# repairs functional mode, where scan_en is held at 0, and
# the top's shift-mode round of eco_shift.tcl works on placement estimates
# only. On extracted wires the clock reaches the registers later than the
# placement estimate said, and scan_en into their SCE pins misses hold in
# shift mode (the partition, which had no shift-mode round, kept 0.016 ns at
# the fast corner by chance). This stage reads the shift constraints alone,
# at the slow and fast corners, frees the scan-enable tree that trees.tcl
# holds, and repairs
# hold on extracted parasitics; the new cells are placed, routed and
# extracted again by the repair. Fill cells come out before the
# repair and go back after it. The result is the stage 'final', from which
# the GDS, the routed netlist and sign-off are taken.

set eco_mode shift
if {[info exists ::env(FLOW_ECO_MODE)]} {
    set eco_mode $::env(FLOW_ECO_MODE)
}

set hold_corner fast_1p32V_m40C

source flow/$::env(FLOW_DESIGN)/setup.tcl

set ::clock_tree_built 1
if {$eco_mode eq "func"} {
    read_db $build_dir/route.odb
    read_sdc $sdc_func
} elseif {$eco_mode eq "setup"} {
    read_db $build_dir/final.odb
    read_sdc $sdc_func
} else {
    read_db $build_dir/route_func.odb
    read_sdc $sdc_shift
}
load_settings
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
lassign $route_layers bottom_layer top_layer

# Sign-off extracts the slow corner with some 11% more RC than the flow's
# rules (flow/common/route.tcl); the hold margin covers that and the
# spread between the flow's and sign-off's clock arrivals. A design may set
# its own shift_hold_margin.
set hold_margin 0.15
if {[info exists shift_hold_margin]} {
    set hold_margin $shift_hold_margin
}

proc report_mode {label} {
    puts "eco_route: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------
set func_setup_margin 0.25
set func_hold_margin  0.10
# The metal fill is drawn in the GDS after this stage. Put into a copy of the
# routed partition as fill, it added 8.1% to the nets' capacitance, and took
# 0.14 ns off the worst setup path at the slow corner (a weak gate driving a
# long net), which then missed (runs/runs.rst, section 15). The repair counts
# that share on the wires of paths near its target (-fill_share 0.008: 8%,
# and 0.06 ns more in hand).
set func_fill_share 0.008
# Drivers are held to 270 fF in this round as in the shift-mode round below,
# where the reason is given: a load over it found first in shift mode was
# mended there by a repair that times shift mode alone (on P21 a port net of
# 371 fF behind xout_data[16] got a second buffer and a smaller first one,
# and the port's functional setup fell to -0.90 ns in sign-off).
if {$eco_mode eq "func"} {
    set_max_capacitance 0.27 [current_design]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(FLOW_EXTRACT_TIMING)
    report_mode "functional mode before the repair"
    remove_fillers
    set cells_before [llength [$block getInsts]]
    repair_routed_wires setup_margin $func_setup_margin hold_margin $func_hold_margin faster_layers 0 \
        fill_share $func_fill_share \
        rules $platform_dir/rcx_patterns.rules layers [list $bottom_layer $top_layer]
    puts "eco_route: [expr {[llength [$block getInsts]] - $cells_before}] cells added by the repair"
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    puts "eco_route: [wiring_faults] wiring faults"
    save_stage route_func
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(FLOW_EXTRACT_TIMING)
    report_mode "functional mode after the repair"
    report_checks -path_delay max -group_path_count 20 -format end > $build_dir/route_func.setup.rpt
    exit 0
}

# ----------------------------------------------------------------------------
# Functional setup after the shift-mode round
# ----------------------------------------------------------------------------
# FLOW_ECO_MODE=setup, after the shift-mode round. That round times shift
# mode alone, where the functional paths have 40 ns, and its buffers can
# slow them: on the first layout with the SRAMs' shared tie cells (P22) it
# put a sg13g2_buf_1 (max_cap11444) behind u_shift_lane.bil[11] at the
# top, which then drove 149 fF over 400 um (0.93 ns), and the top's
# functional setup read -0.053 ns with the fill (runs/runs.rst, section
# 16). This round reads the stage 'final' in functional mode and repairs
# setup alone, to the first round's margin and with the fill's share: the
# first round left every path at or above them, so this one changes only
# the paths that the shift-mode round slowed. It makes no hold or limit
# repair, and writes the stage 'final' again.
set setup_last_margin $func_setup_margin
if {$eco_mode eq "setup"} {
    set_max_capacitance 0.27 [current_design]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(FLOW_EXTRACT_TIMING)
    report_mode "functional mode after the shift-mode round"
    remove_fillers
    set cells_before [llength [$block getInsts]]
    repair_routed_wires setup_margin $setup_last_margin hold 0 limits 0 faster_layers 0 \
        fill_share $func_fill_share \
        rules $platform_dir/rcx_patterns.rules layers [list $bottom_layer $top_layer]
    puts "eco_route: [expr {[llength [$block getInsts]] - $cells_before}] cells added by the repair"
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    puts "eco_route: [wiring_faults] wiring faults"
    puts "antenna: [check_antennas -report_file $build_dir/final.antenna.rpt] nets over the ratio"
    save_stage final
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(FLOW_EXTRACT_TIMING)
    report_mode "functional mode at the end"
    report_checks -path_delay max -group_path_count 20 -format end > $build_dir/final.setup.rpt
    exit 0
}

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(FLOW_EXTRACT_TIMING)
report_mode "shift mode before the repair"
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/final.hold_before.rpt

# The flow's extraction reads loads under sign-off's at the slow corner: in
# sign-off run T11 the scan-enable tree's driver scan_en_buffered2486_tree2494
# drove 306.1 fF against its limit of 300, where the flow read 280, and in
# W15 the partition's scan_en_delayed1_tree412 drove 318.7 fF. Both levels'
# drivers are held to 270 fF here (10% in hand). repair_design's own
# -cap_margin does not serve: the repair calls it only where a limit is
# already broken. The limit is set before the trees' nets are judged below,
# so that a tree net whose driver is over it is freed for the repair.
set_max_capacitance 0.27 [current_design]

# The nets of the fanout trees (trees.tcl) stay held, but for those whose
# driver breaks its load or slew limit, which the scan enable's tree is
# judged by in this mode only (in sign-off run W11 a leaf of the partition's
# tree drove 343 fF against a limit of 300). Freeing every tree net let the
# repair rebuild 21 of them, 30 buffers, for that one.
with_output_to_variable limits { report_check_types -max_capacitance -max_slew -violators }
set freed {}
foreach line [split $limits "\n"] {
    if {![regexp {^\s*(\S+)/(\S+)\s+.*VIOLATED} $line -> inst_name pin_name]} continue
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net isDoNotTouch] && [string match *_tree* [$net getName]]} {
            $net setDoNotTouch 0
            lappend freed [$net getName]
        }
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [string match scan_en_buffered* [$net getName]]} {
        $net setDoNotTouch 0
        lappend freed [$net getName]
    }
}
set freed [lsort -unique $freed]
puts "eco_route: [llength $freed] nets of the fanout trees freed: [lrange $freed 0 4]"

remove_fillers
set cells_before [llength [$block getInsts]]

# Cells that drive nothing: a buffer that synthesis put behind the tie cell
# of a tied-low scan output still drove a net of the port's name once the
# scan chain drove the port, and the netlist read it as a second driver of
# the port. Such a buffer goes, back to its tie cell, with their nets and
# wires.
proc drop_undriven {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    set inputs {}
    set dropped 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} {
            return 0
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
        incr dropped
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        incr dropped [drop_undriven $input]
    }
    return $dropped
}
set undriven {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers == [llength [$net getITerms]] && $drivers > 0} {
        lappend undriven [$net getName]
    }
}
set dropped 0
foreach name $undriven {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        incr dropped [drop_undriven $net]
    }
}
puts "eco_route: $dropped cells that drove nothing removed"

# The top's share of each partition's scan_en budget is the one shift-mode
# setup path near its limit (+0.068 ns in T12); with the fill it missed by
# 0.047 ns on P21 (make fill-timing). At the top this round keeps the fill's
# share in hand as the functional round does: 8% on the wires of paths near
# the target, and 0.008 of the shift period (0.4 ns). The partition's shift
# paths have 16 ns in hand, and its round is left as it is.
set shift_fill_args {}
if {$design eq "fie_top"} {
    set shift_fill_args [list fill_share 0.008]
}
repair_routed_wires hold_margin $hold_margin faster_layers 0 {*}$shift_fill_args \
    rules $platform_dir/rcx_patterns.rules layers [list $bottom_layer $top_layer]

foreach name $freed {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}
puts "eco_route: [expr {[llength [$block getInsts]] - $cells_before}] cells added by the repair"

filler_placement $fill_cells
global_connect
check_placement -verbose
puts "eco_route: [wiring_faults] wiring faults"
puts "antenna: [check_antennas -report_file $build_dir/final.antenna.rpt] nets over the ratio"

save_stage final

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(FLOW_EXTRACT_TIMING)
report_mode "shift mode after the repair"
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/final.hold.rpt
