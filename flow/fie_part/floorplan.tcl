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
# by side, 10 um apart) and the port corridor east of them. The height gives
# the standard cells 63% of the free row area, counting each flop at the
# size of its scan twin. Free area is what the rows keep once the SRAMs,
# their halos and the gaps between the macros of a row are taken out, so it
# is measured on the outline itself: the outline grows by whole cell rows
# until the cells fit.
set utilization 0.63
set macro_gap   10.0
set channel     60.0
set halo        4.0

# The port window sits on the north edge at the east end, the corner that
# faces the middle of the top's band in every orientation. The north row's
# SRAMs block Metal1 to Metal4 and leave Metal5 to their straps, so no route
# crosses them to that corner: a corridor of cell rows east of both SRAM
# rows, the partition's full height, carries the port nets and holds the
# port registers. It is as wide as the window that the ports need (one pin
# every two tracks on each of Metal2 and Metal4), the work bank's halo and
# the edge clearance below. The pins keep clear of the two TopMetal1 straps
# (2.2 um, one of each supply in 75.6 um) that cross any such window, whose
# via stacks from the edge row's rail fill Metal2 to Metal5 under them.
set edge_clearance 2.0
set cell_area [scan_cell_area]
lassign [site_size] site_width cell_row
set track        0.48
set strap_width  2.20
set strap_margin 0.60
set port_count   [llength [get_ports *]]
set window_width [expr {$port_count * 2 * $track / 2 + 2 * ($strap_width + 2 * $strap_margin)}]
set corridor   [expr {$window_width + $halo + $edge_clearance}]
set sram_width [expr {ceil(($single_width + $dual_width + $macro_gap) / 10.0) * 10.0}]
set die_width  [expr {ceil(($sram_width + $corridor) / $site_width) * $site_width}]
set sram_row   [expr {max($single_height, $dual_height)}]
set dbu        [$block getDbUnitsPerMicron]

# The bands north and south of the reference SRAM talk to each other (the
# work address generator, the FFT's output, the read registers' loads): with
# the SRAM against the west edge, every such route turned round its east end,
# and at a height of 919 um the rows at its north-east corner ran one track
# over whatever their density. A passage between it and the west edge, kept
# free of cells, takes a share of those routes (with rows in it, the placer
# filled them with the same bridging logic and they ran over in turn).
set west_passage 40.0

# North row: raw frame (west) and work bank 0 (east), pins facing south.
# South row: accumulator (west) and work bank 1 (east), mirrored, pins north.
# The reference SRAM sits in the west half of the middle band, pins south, so
# that the datapath between the work banks keeps the east half. The gap
# between the macros of a row is too narrow for logic and stays empty. Both
# rows end at the corridor's west edge.
#
# The core, and so the rows and the grid, keep a row (3.78 um) from the
# north and south edges. A cell's rails, active and p+ implant reach up to
# 0.22 um past its row, the grid's via stacks from an edge rail up to
# TopMetal1 up to 0.63 um past the rail's centre line, and the straps 0.22
# um past the core: with the core at those edges all of them lay past the
# outline that the abstract declares, where the top abuts the partition to
# the die's edge or to the band. (The core stays on whole rows from the
# die's origin.) The SRAMs, whose shapes lie inside their own outlines,
# stand against the edges as before, outside the core, so the rows given up
# are the corridor's first and last; the macro placer keeps to the core, so
# they are placed in the database.
proc place_sram {inst orientation x y} {
    global block dbu
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set box [$inst getBBox]
    if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
        error "[$inst getName] lies at [$box xMin] [$box yMin], not at $x $y"
    }
}

proc build_outline {height} {
    global block dbu die_width sram_width raw acc ref work0 work1 single_width single_height dual_width dual_height halo
    global core_top core_end cell_row
    initialize_floorplan -die_area [list 0 0 $die_width $height] \
        -core_area [list 0 $cell_row $die_width [expr {$height - $cell_row}]] -site CoreSite

    set core     [$block getCoreArea]
    set core_end [expr {double([$core xMax]) / $dbu}]
    if {[$core yMin] != round($cell_row * $dbu) || [$core yMax] != round(($height - $cell_row) * $dbu)} {
        error "the core is not one row in from the north and south edges: [$core yMin] to [$core yMax]"
    }
    # the SRAMs and the blocked areas count from the die's edges
    set core_top $height
    set ref_y    [expr {round(($core_top - $single_height) / 2.0)}]

    # a later attempt starts from unplaced SRAMs, so that none overlaps
    foreach inst [list $raw $acc $ref $work0 $work1] {
        $inst setPlacementStatus UNPLACED
    }
    place_sram $raw   R0 0 [expr {$core_top - $single_height}]
    place_sram $work0 R0 [expr {$sram_width - $dual_width}] [expr {$core_top - $dual_height}]
    place_sram $acc   MX 0 0
    place_sram $work1 MX [expr {$sram_width - $dual_width}] 0
    place_sram $ref   R0 $::west_passage $ref_y
    foreach inst [list $raw $acc $ref $work0 $work1] {
        $inst setPlacementStatus FIRM
    }

    cut_rows -halo_width_x $halo -halo_width_y $halo
    set blocked [blocked_areas $ref_y]

    # free row area: the rows less each blocked area's share
    set free 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x0 [expr {double([$box xMin]) / $dbu}]
        set y0 [expr {double([$box yMin]) / $dbu}]
        set x1 [expr {double([$box xMax]) / $dbu}]
        set y1 [expr {double([$box yMax]) / $dbu}]
        set area [expr {($x1 - $x0) * ($y1 - $y0)}]
        foreach entry $blocked {
            lassign $entry gx0 gy0 gx1 gy1 share
            set width  [expr {min($x1, $gx1) - max($x0, $gx0)}]
            set height [expr {min($y1, $gy1) - max($y0, $gy0)}]
            if {$width > 0 && $height > 0} {
                set area [expr {$area - $share * $width * $height}]
            }
        }
        set free [expr {$free + $area}]
    }
    return [list $free $blocked]
}

# Areas kept from the cells, each with the share of its rows that it takes:
# - the gaps between the macros of each SRAM row, too narrow for logic;
# - the passage west of the reference SRAM (above);
# - the strips east of the reference SRAM. The vertical routes between the
#   north and south SRAM rows can't cross it on Metal2 or Metal4, so they
#   crowd along its east edge: the 20 um beside it hold no cells, and the
#   40 um after that half density. The routes of the west bands turn round
#   its corners there, so both areas reach 20 um past its north and south
#   edges. The routes between the bands north and south of it run along
#   its north and south edges to its east end, and the rows beside those
#   edges ran one track over, at one corner or another from one small change
#   to the next: the 4 um beyond its halo along both edges hold no cells;
# - three sites along the inner edge (below);
# - one site along the outer (west) edge. A cell's n-well and p+ implant
#   reach up to 0.24 um past its outline, and this edge is the die's west or
#   east edge (u_part0, u_part1, u_part2) or the keep-out's west edge
#   (u_part3, under R180), which holds nothing below TopMetal2.
proc blocked_areas {ref_y} {
    global single_width single_height sram_width dual_width dual_height core_top halo die_width site_width
    set ref_east [expr {$::west_passage + $single_width + $halo}]
    set ref_low  [expr {$ref_y - $halo - 20.0}]
    set ref_high [expr {$ref_y + $single_height + $halo + 20.0}]
    list \
        [list $single_width 0 [expr {$sram_width - $dual_width}] $dual_height 1.0] \
        [list $single_width [expr {$core_top - $dual_height}] [expr {$sram_width - $dual_width}] $core_top 1.0] \
        [list 0 $ref_y $::west_passage [expr {$ref_y + $single_height}] 1.0] \
        [list $ref_east $ref_low [expr {$ref_east + 20.0}] $ref_high 1.0] \
        [list [expr {$::west_passage - $halo}] [expr {$ref_y - 2 * $halo}] $ref_east [expr {$ref_y - $halo}] 1.0] \
        [list [expr {$::west_passage - $halo}] [expr {$ref_y + $single_height + $halo}] $ref_east \
            [expr {$ref_y + $single_height + 2 * $halo}] 1.0] \
        [list [expr {$ref_east + 20.0}] $ref_low [expr {$ref_east + 60.0}] $ref_high 0.5] \
        [list [expr {$die_width - 3 * $site_width}] 0 $die_width $core_top 1.0] \
        [list 0 0 $site_width $core_top 1.0]
}

set macro_area 0.0
foreach inst [list $raw $acc $ref $work0 $work1] {
    lassign [macro_size $inst] width height
    set macro_area [expr {$macro_area + $width * $height}]
}
# The outline is the least whole number of rows at which the starting
# utilization is at most 63%. (At 926.10 um, with 63.1%, the partition
# routed at 69.8% and 70.3% from one change of its budgets to the next.)
set utilization_rounding 0.0
set least      [expr {2 * $sram_row + $single_height + 2 * $channel}]
set first      [expr {($cell_area / ($utilization + $utilization_rounding) + $macro_area) / $die_width}]
set die_height [expr {ceil(max($first, $least) / $cell_row) * $cell_row}]

for {set attempt 0} {$attempt < 20} {incr attempt} {
    lassign [build_outline $die_height] free blocked
    set shortfall [expr {$cell_area / ($utilization + $utilization_rounding) - $free}]
    if {$shortfall <= 0} {
        break
    }
    set die_height [expr {$die_height + ceil($shortfall / $die_width / $cell_row) * $cell_row}]
}
if {$shortfall > 0} {
    error "no outline up to [format %.2f $die_height] um holds the cells at [expr {100 * $utilization}]%"
}
# The step above grows by the shortfall's whole rows, which can overshoot:
# take rows off again while the cells still fit.
while {1} {
    lassign [build_outline [expr {$die_height - $cell_row}]] lower_free lower_blocked
    if {$cell_area / ($utilization + $utilization_rounding) - $lower_free > 0} {
        break
    }
    set die_height [expr {$die_height - $cell_row}]
}
lassign [build_outline $die_height] free blocked

foreach entry $blocked {
    lassign $entry x0 y0 x1 y1 share
    if {$share >= 1.0} {
        create_blockage -region [list $x0 $y0 $x1 $y1]
    } else {
        create_blockage -max_density [expr {round(100 * (1.0 - $share))}] -region [list $x0 $y0 $x1 $y1]
    }
}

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

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Every port sits in the window on the north edge over the corridor, east of
# the work bank's halo and short of the edge clearance: in the top that
# corner faces the crossbar at the middle of the band (u_part1 is mirrored in
# y, u_part2 in x, u_part3 turned by 180 degrees). The grid's TopMetal1
# straps that cross the window are found in the database and left out of it.
set window_low  [expr {ceil($sram_width + $halo)}]
set window_high [expr {floor($die_width - $edge_clearance)}]
set excluded {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
            set x0 [expr {double([$wire xMin]) / $dbu - $strap_margin}]
            set x1 [expr {double([$wire xMax]) / $dbu + $strap_margin}]
            if {$x1 < $window_low || $x0 > $window_high} continue
            lappend excluded top:[format %.2f $x0]-[format %.2f $x1]
        }
    }
}
set excluded [lsort -unique $excluded]
set_io_pin_constraint -region top:$window_low-$window_high -pin_names [get_ports *]
set_io_pin_constraint -group -order -pin_names [get_ports {xin_data* xin_valid}]
set_io_pin_constraint -group -order -pin_names [get_ports {xout_data* xout_valid*}]
set exclude_options {}
foreach range $excluded {
    lappend exclude_options -exclude $range
}
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks \
    {*}$exclude_options
puts "ports: window [format %.2f $window_low] to [format %.2f $window_high] um, straps left out at $excluded"

# ----------------------------------------------------------------------------
# Inner edge
# ----------------------------------------------------------------------------
# u_part2 and u_part3 abut at this edge (under MX and R180). Cells keep three
# sites from it and wires half a micron on Metal1 to Metal5, so that nothing
# of one partition comes within a spacing rule of the other's; the rails of
# both meet on the same nets.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {round(($die_width - 0.5) * $dbu)}] 0 [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

save_stage floorplan
