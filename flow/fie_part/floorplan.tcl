# ============================================================================
# floorplan.tcl : partition outline, SRAM rows, port window and grid
# ============================================================================

source flow/fie_part/setup.tcl
source flow/common/scan.tcl
load_netlist $build_dir/synth.v

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAMs by role
# ----------------------------------------------------------------------------
# The wrappers name each SRAM by its role; the two-port masters are the work
# banks, told apart by the bank index in their path (g_bank[0], g_bank[1]).
# The database escapes the brackets of such names.
proc find_macro {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

set raw   [find_macro $sram_1p *raw*]
set acc   [find_macro $sram_1p *acc*]
set ref   [find_macro $sram_1p *ref*]
set work0 [find_macro $sram_2p {*bank\[0\]*work*}]
set work1 [find_macro $sram_2p {*bank\[1\]*work*}]

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu    [$::block getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

lassign [macro_size $raw]   single_width single_height
lassign [macro_size $work0] dual_width   dual_height

# ----------------------------------------------------------------------------
# Outline and SRAM placement
# ----------------------------------------------------------------------------
# The width is set by the SRAM rows (a single-port and a two-port macro side
# by side, 10 um apart). The height gives the standard cells 63% of the free
# row area, counting each flop at the size of its scan twin. Free area is
# what the rows keep once the SRAMs, their halos and the gaps between the
# macros of a row are taken out, so it is measured on the outline itself:
# the outline grows by whole cell rows until the cells fit.
set utilization 0.63
set macro_gap   10.0
set channel     60.0
set halo        4.0

set cell_area [scan_cell_area]
set die_width [expr {ceil(($single_width + $dual_width + $macro_gap) / 10.0) * 10.0}]
set sram_row  [expr {max($single_height, $dual_height)}]
set cell_row  [lindex [site_size] 1]
set dbu       [$block getDbUnitsPerMicron]

# North row: raw frame (west) and work bank 0 (east), pins facing south.
# South row: accumulator (west) and work bank 1 (east), mirrored, pins north.
# The reference SRAM sits in the west half of the middle band, pins south, so
# that the datapath between the work banks keeps the east half. The gap
# between the macros of a row is too narrow for logic and stays empty.
proc build_outline {height} {
    global block dbu die_width raw acc ref work0 work1 single_width single_height dual_width dual_height halo
    global core_top core_end
    initialize_floorplan -die_area [list 0 0 $die_width $height] \
        -core_area [list 0 0 $die_width $height] -site CoreSite

    set core     [$block getCoreArea]
    set core_top [expr {double([$core yMax]) / $dbu}]
    set core_end [expr {double([$core xMax]) / $dbu}]

    # a later attempt starts from unplaced SRAMs, so that none overlaps
    foreach inst [list $raw $acc $ref $work0 $work1] {
        $inst setPlacementStatus UNPLACED
    }
    place_macro -macro_name [$raw getName]   -orientation R0 -exact \
        -location [list 0 [expr {$core_top - $single_height}]]
    place_macro -macro_name [$work0 getName] -orientation R0 -exact \
        -location [list [expr {$core_end - $dual_width}] [expr {$core_top - $dual_height}]]
    place_macro -macro_name [$acc getName]   -orientation MX -exact \
        -location [list 0 0]
    place_macro -macro_name [$work1 getName] -orientation MX -exact \
        -location [list [expr {$core_end - $dual_width}] 0]
    place_macro -macro_name [$ref getName]   -orientation R0 -exact \
        -location [list 0 [expr {round(($core_top - $single_height) / 2.0)}]]
    foreach inst [list $raw $acc $ref $work0 $work1] {
        $inst setPlacementStatus FIRM
    }

    cut_rows -halo_width_x $halo -halo_width_y $halo
    set gaps [list \
        [list $single_width 0 [expr {$core_end - $dual_width}] $dual_height] \
        [list $single_width [expr {$core_top - $dual_height}] [expr {$core_end - $dual_width}] $core_top]]

    set free 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x0 [expr {double([$box xMin]) / $dbu}]
        set y0 [expr {double([$box yMin]) / $dbu}]
        set x1 [expr {double([$box xMax]) / $dbu}]
        set y1 [expr {double([$box yMax]) / $dbu}]
        set area [expr {($x1 - $x0) * ($y1 - $y0)}]
        foreach gap $gaps {
            lassign $gap gx0 gy0 gx1 gy1
            set width  [expr {min($x1, $gx1) - max($x0, $gx0)}]
            set height [expr {min($y1, $gy1) - max($y0, $gy0)}]
            if {$width > 0 && $height > 0} {
                set area [expr {$area - $width * $height}]
            }
        }
        set free [expr {$free + $area}]
    }
    return [list $free $gaps]
}

set macro_area 0.0
foreach inst [list $raw $acc $ref $work0 $work1] {
    lassign [macro_size $inst] width height
    set macro_area [expr {$macro_area + $width * $height}]
}
set least      [expr {2 * $sram_row + $single_height + 2 * $channel}]
set first      [expr {($cell_area / $utilization + $macro_area) / $die_width}]
set die_height [expr {ceil(max($first, $least) / $cell_row) * $cell_row}]

for {set attempt 0} {$attempt < 20} {incr attempt} {
    lassign [build_outline $die_height] free gaps
    set shortfall [expr {$cell_area / $utilization - $free}]
    if {$shortfall <= 0} {
        break
    }
    set die_height [expr {$die_height + ceil($shortfall / $die_width / $cell_row) * $cell_row}]
}
if {$shortfall > 0} {
    error "no outline up to [format %.2f $die_height] um holds the cells at [expr {100 * $utilization}]%"
}

foreach gap $gaps {
    create_blockage -region $gap
}

# The vertical routes between the north and south SRAM rows can't cross the
# reference SRAM on Metal2 or Metal4, so they crowd along its east edge: the
# 20 um beside it hold no cells, and the 40 um after that half density. The
# routes of the west bands turn round its corners there, so both areas reach
# 20 um past its north and south edges.
set ref_box  [$ref getBBox]
set ref_east [expr {double([$ref_box xMax]) / $dbu + $halo}]
set ref_low  [expr {double([$ref_box yMin]) / $dbu - 20.0}]
set ref_high [expr {double([$ref_box yMax]) / $dbu + 20.0}]
create_blockage -region [list $ref_east $ref_low [expr {$ref_east + 20.0}] $ref_high]
create_blockage -max_density 50 -region [list [expr {$ref_east + 20.0}] $ref_low [expr {$ref_east + 60.0}] $ref_high]

source $platform_dir/make_tracks.tcl
set_routing_layers -signal Metal1-Metal5

puts [format "outline: %.2f x %.2f um, cell area %.0f um2, free row area %.0f um2, utilization %.1f%%" \
    $die_width $die_height $cell_area $free [expr {100.0 * $cell_area / $free}]]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_scan_flops scan_en
load_constraints

# scan_en reaches the SCE pins through its buffers alone, while the clock
# comes through the gated tree; in shift mode at the fast corner hold was
# met by 0.016 ns. A delay cell after the port holds every one of those
# checks with margin, and keeps the repair from buffering 4,000 pins.
set scan_delay [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets scan_en] \
    -buffer_name scan_en_delay -net_name scan_en_delayed]
$scan_delay setDoNotTouch 1

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Every port sits in the window on the east edge between the SRAM rows, which
# faces the top's centre column (u_part1 and u_part3 are mirrored).
set window_low  [expr {ceil($sram_row)}]
set window_high [expr {floor($die_height - $sram_row)}]
set_io_pin_constraint -region right:$window_low-$window_high -pin_names [get_ports *]
set_io_pin_constraint -group -order -pin_names [get_ports {xin_data* xin_valid}]
set_io_pin_constraint -group -order -pin_names [get_ports {xout_data* xout_valid*}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Rails on Metal1 feed the cells from TopMetal1 straps; Metal5 straps cross
# each SRAM's upright Metal4 supply pins and join the TopMetal1 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

define_pdn_grid -name sram_grid -macro -cells [list $sram_1p $sram_2p] -halo 2 \
    -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.00 -pitch 20.00 -offset 6.00
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

save_stage floorplan
