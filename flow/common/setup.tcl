# ============================================================================
# setup.tcl : libraries, wire values and design loading for every stage
# ============================================================================

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# The layout tool's own options and commands
# ----------------------------------------------------------------------------
# The scripts keep to OpenROAD's commands and options. The layout tool's own
# options come from the make include of the tools (tools/tools.mk), which
# exports them, and its own commands from the hooks that it names, as
# procedures; a script run without them stops here.
foreach name {FLOW_LAYOUT_HOOKS FLOW_EXTRACT_TIMING FLOW_EXTRACT_COUPLINGS FLOW_CTS_SKEW_LIMIT FLOW_REPAIR_CASE_PORTS} {
    if {![info exists ::env($name)]} {
        error "$name is not set: the layout tool's own options and commands come from tools/tools.mk, through make"
    }
}
source $::env(FLOW_LAYOUT_HOOKS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $block_lefs {
    read_lef $lef
}

# A stage that sets hold_corner before it sources this file repairs hold at
# that corner too, and reads both corners' Liberty.
if {[info exists hold_corner]} {
    define_corners $corner $hold_corner
    foreach lib [concat [list $cell_lib] $block_libs] {
        read_liberty -corner $corner $lib
        read_liberty -corner $hold_corner [view_at $lib $hold_corner]
    }
} else {
    read_liberty $cell_lib
    foreach lib $block_libs {
        read_liberty $lib
    }
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The clock gates stay as the RTL instantiates them; latches and three-state
# drivers serve no function here; sg13g2_dfrbp_2 has no scan twin.
proc load_settings {} {
    set_dont_use {
        sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
        sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
        sg13g2_ebufn_* sg13g2_einvn_*
    }
    source $::platform_dir/setRC.tcl
}

# The floorplan reads the constraints only after the scan swap, which
# rebuilds the flops that its exceptions name.
proc load_netlist {netlist} {
    read_verilog $netlist
    link_design $::design
    load_settings
}

proc load_constraints {} {
    read_sdc $::sdc_func
}

proc load_stage {stage} {
    read_db $::build_dir/$stage.odb
    read_sdc $::sdc_func
    load_settings
}

# width and height of the cell site, in um
proc site_size {} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite CoreSite]
        if {$site ne "NULL"} {
            set dbu [$lib getDbUnitsPerMicron]
            return [list [expr {double([$site getWidth]) / $dbu}] [expr {double([$site getHeight]) / $dbu}]]
        }
    }
    error "no CoreSite in the libraries"
}

proc save_stage {stage} {
    write_db  $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}
