# ============================================================================
# kit.tcl : process kit paths and the SRAM macro views
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# the slow corner unless a stage names another; SRAM views end in their own
# temperature at the fast corner
set corner slow_1p08V_125C
if {[info exists ::env(FLOW_CORNER)]} {
    set corner $::env(FLOW_CORNER)
}
set sram_corners {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C   typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
}
set sram_corner [dict get $sram_corners $corner]

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib $platform_dir/lib/sg13g2_stdcell_$corner.lib

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------
set sram_1p RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_2p RM_IHPSG13_2P_512x32_c2_bm_bist

# The kit's own views: the platform's copy of the single-port Liberty spells
# the output capacitance limit in farads, which reads as no load at all.
set sram_lefs [list $sram_dir/lef/$sram_1p.lef $sram_dir/lef/$sram_2p.lef]
set sram_libs [list $sram_dir/lib/${sram_1p}_$sram_corner.lib $sram_dir/lib/${sram_2p}_$sram_corner.lib]

# the same Liberty view at another corner
proc view_at {path other} {
    if {[string match $::sram_dir/* $path]} {
        return [string map [list $::sram_corner [dict get $::sram_corners $other]] $path]
    }
    string map [list $::corner $other] $path
}
