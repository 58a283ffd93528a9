# ============================================================================
# floorplan.tcl : die, partitions, keep-out, regions, pins and grid
# ============================================================================

source flow/fie_top/setup.tcl
source flow/common/scan.tcl
load_netlist $build_dir/synth.v

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Two partitions side by side each way, each with its port window at its
# inner corner on the edge that faces the middle band, so that the four
# windows meet the crossbar at the band's centre. The north pair abuts at
# its inner edges; the south pair leaves a column as wide as the keep-out,
# which takes the north-east corner beside u_part3, with the pocket below
# it. So the die is two partitions and the keep-out wide, and two
# partitions and the band high:
#   u_part2 (MX)  | u_part3 (R180)  | keep-out
#                 |                 | pocket
#   ---------------- middle band ----------------
#   u_part0 (R0)  | south column | u_part1 (MY)
# The band is the top's main logic region and the channel of every
# partition net. Placed global-route trials of this floorplan set its height:
# at 180 um the routes beside the windows at the south column's corners ran
# over; at 187.2 um they ran one to three over from one small change to the
# next; with the die as tall as the limit of 7 mm2 allows in whole cell rows
# (a band of 193.86 um beside partitions of 926.10 um, 189.00 um beside
# partitions of 929.88 um), none ran over at placement densities of 0.64 to
# 0.66. So the die takes that height, the north pair stands against its
# north edge, and the band is what is left, at least band_least.
#
# The global router's cells are 15 Metal2 tracks square (7.2 um), counted
# from the die's origin, and every partition net ends at a pin on a window's
# edge. Where that edge cuts a row of routing cells and leaves the band only
# a small part of it, the row keeps a few horizontal tracks, and routes came
# into the windows along it: with the south pair's edge 2.7 um into such a
# row, one or two ran over at u_part1's window whatever the band's height
# (46 to 52 cell rows). So the south pair stands as far above the die's
# south edge as it takes for the band to hold at least three quarters of
# its first row of routing cells.
set partition [[ord::get_db] findMaster fie_part]
set part_width  [expr {double([$partition getWidth]) / $dbu}]
set part_height [expr {double([$partition getHeight]) / $dbu}]

lassign [site_size] site_width site_height
set gcell       [expr {15 * double([[[ord::get_db_tech] findLayer Metal2] getPitch]) / $dbu}]
set band_least  185.0
set die_limit   7.0e6
set keep_out    300.0
set region_fill 0.70

set into_row [expr {$part_height - floor($part_height / $gcell + 1e-6) * $gcell}]
set south_y  [expr {$into_row > 0 && $gcell - $into_row < 0.75 * $gcell ? $gcell - $into_row : 0.0}]
set band_low [expr {$south_y + $part_height}]
set die_width   [expr {ceil((2 * $part_width + $keep_out) / $site_width) * $site_width}]
set die_height  [expr {floor($die_limit / $die_width / $site_height + 1e-6) * $site_height}]
set north_y     [expr {$die_height - $part_height}]
set middle_band [expr {$north_y - $band_low}]
if {$middle_band < $band_least} {
    error [format "the band would be %.2f um, under the %.2f um that it needs" $middle_band $band_least]
}
set column_west $part_width
set column_east [expr {$die_width - $part_width}]

puts [format "outline: %.2f x %.2f um (%.3f mm2, %.3f:1), band %.2f um, top cell area %.0f um2" \
    $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}] \
    $middle_band [scan_cell_area]]

# The core, and so the top's rows and its grid, keep a site (0.48 um) from
# the west and east edges and a row (3.78 um) from the south and north
# edges. A cell's n-well reaches 0.24 um past its row's end, its rails,
# active and p+ implant 0.22 um past its row's long edges, and the grid's
# via stacks from an edge rail up to TopMetal1 0.63 um past the rail: with
# the core at the die's edges, the band's rows put n-well past the west and
# east edges, and the south column's rows and straps reached past the south
# edge. (The core stays on whole sites and rows from the die's origin.) The
# partitions, whose abstracts bound their shapes, stand against the edges,
# outside the core; the rows given up are the south column's first.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $site_width $site_height [expr {$die_width - $site_width}] [expr {$die_height - $site_height}]] \
    -site CoreSite
set core [$block getCoreArea]
if {[$core xMin] != round($site_width * $dbu) || [$core yMin] != round($site_height * $dbu)
    || [$core xMax] != round(($die_width - $site_width) * $dbu) || [$core yMax] != round(($die_height - $site_height) * $dbu)} {
    error "the core is not a site and a row in from the die's edges: [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
}
source $platform_dir/make_tracks.tcl
set_routing_layers -signal Metal1-TopMetal1

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The abstract's window lies on its north edge at the east end (R0). u_part1
# is mirrored in y, u_part2 in x and u_part3 turned by 180 degrees, so that
# each window lies on the band at the partition's inner corner; u_part2 and
# u_part3 meet at their inner edges, which keep their cells and wires clear
# of the seam.
set placement [list \
    u_part0 0            $south_y R0 \
    u_part1 $column_east $south_y MY \
    u_part2 0            $north_y MX \
    u_part3 $part_width  $north_y R180]

# The macro placer keeps to the core, so the partitions are placed in the
# database, each with the lower left corner of its outline at (x, y).
foreach {name x y orientation} $placement {
    set inst [$block findInst $name]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set box [$inst getBBox]
    if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
        error "$name lies at [$box xMin] [$box yMin], not at $x $y"
    }
    $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x 2 -halo_width_y 2

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The chip's process and temperature monitor: no cells, and no wire on
# Metal1 to TopMetal1 (TopMetal2 may cross it).
set keep_box [list [expr {$die_width - $keep_out}] [expr {$die_height - $keep_out}] $die_width $die_height]
create_blockage -region $keep_box
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        {*}[lmap value $keep_box { expr {round($value * $dbu)} }]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The swap replaces every flop, so it comes before the fences take their
# members.
swap_scan_flops scan_en
load_constraints

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Units that sit at one end of the die are fenced there: the result formatter
# and output FIFO in the north-east pocket beside the result pins, under the
# keep-out, and the acquisition input, its reset synchronizers and the FIFO's
# write side at the west end of the middle band beside the acquisition pins.
# Each fence is sized to hold its cells at 70%, so the rest of the pocket and
# the band stay open to the engine, crossbar, decoder and FIFO read side.
proc members {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Synthesis flattens the logic, so only registers keep their hierarchical
# names. A fence takes the registers of its units by name, then every gate
# whose outputs feed only the fence's members, back through the logic up to
# the registers that launch it.
proc with_cones {insts} {
    set inside [dict create]
    foreach inst $insts {
        dict set inside [$inst getName] 1
    }
    set queue $insts
    while {[llength $queue] > 0} {
        set inst  [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set candidate [$driver getInst]
                set name [$candidate getName]
                set master [$candidate getMaster]
                if {[dict exists $inside $name] || [$master isBlock] || [$master isSequential]} continue
                if {[only_feeds $candidate $inside]} {
                    dict set inside $name 1
                    lappend insts $candidate
                    lappend queue $candidate
                }
            }
        }
    }
    return $insts
}

proc only_feeds {inst inside} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            if {![dict exists $inside [[$load getInst] getName]]} {
                return 0
            }
        }
    }
    return 1
}

proc members_area {insts} {
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    return $area
}

proc fence {name boxes insts} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    if {[llength [lindex $boxes 0]] == 1} {
        set boxes [list $boxes]
    }
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    }
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    foreach box $boxes {
        puts [format "region %s: %d instances, box %.0f x %.0f um" $name [llength $insts] \
            [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}]]
    }
}

# The pocket takes the formatter and the output FIFO with their logic, beside
# the result pins; the engine's records and readout words reach it from
# registers, and its room count goes back to the engine from a register.
# The fence takes the whole pocket, from the band to the keep-out, so that no
# engine cell strays there, a millimetre from its unit.
set result_cells [with_cones [members {u_result.*}]]
set pocket_top    [expr {$die_height - $keep_out}]
set pocket_bottom $north_y
set pocket_west   [expr {2 * $part_width}]
fence result_pocket [list $pocket_west $pocket_bottom $die_width $pocket_top] $result_cells

# The acquisition input, its reset synchronizers and the FIFO's write side
# sit at the west end of the middle band beside the acquisition pins. The
# FIFO's words stay out of the fence: they sit beside its read side and read
# multiplexer, so that the write word and the word enables cross the band
# instead of every stored bit. The rows next to the partitions are cut by
# their halos, so the fence's length counts the band's rows that remain.
# The fence holds the whole acq_clk tree and the hold buffers of the input
# ports as well, which add a third to its 160 cells where the repairs add a
# fifth elsewhere: its cells grow by 1.35.
set acquisition_cells [with_cones [members {u_acq_in.* u_reset_acq_* u_in_fifo.wr_* u_in_fifo.u_sync_rd_ptr.*}]]
set acquisition_growth 1.35
set band_rows_free [expr {$middle_band - 2 * $site_height}]
set band_length [expr {ceil([members_area $acquisition_cells] * $acquisition_growth / $region_fill / $band_rows_free / 10.0) * 10.0}]
fence acquisition_band [list 0 $band_low $band_length $north_y] $acquisition_cells

# ----------------------------------------------------------------------------
# Window approaches
# ----------------------------------------------------------------------------
# Every net of a partition ends at one of its 136 pins in a window some 70 um
# long, on Metal2 or Metal4 at the partition's edge, so the global router
# ends each in the row of routing cells that the edge cuts, where a fifth of
# the horizontal tracks is free. At the ends of u_part1's window, beside the
# south column's corner, the routes that came along that row ran one or two
# tracks over, on nets from cells in the south column's top row. The band in
# front of each window, as long as the window and window_reach beyond each
# end and window_depth deep, and the south column's top window_depth hold no
# cells, so that the routes turn into the windows from the rows above. The
# windows are found from the partitions' pins.
set window_reach 20.0
# The partition's edge cuts the band's first row of routing cells 1.08 um
# in (929.88 um in 928.8 to 936.0), and at 12 um the approach ended short of
# the second row's top: on the clean build of f543805's successor the global
# route ran one track over in the cut row at the east end of u_part0's
# window, by the south column's corner. At 14.4 um (two rows of routing
# cells) the approach takes the cut row and the whole row above it.
set window_depth 14.4
proc partition_window {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x0 ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $dbu} }
}
foreach name {u_part0 u_part1 u_part2 u_part3} {
    lassign [partition_window [$block findInst $name]] x0 y0 x1 y1
    if {$y1 <= $band_low + 1.0} {
        set approach [list [expr {$x0 - $window_reach}] [expr {$band_low - $window_depth}] \
            [expr {$x1 + $window_reach}] [expr {$band_low + $window_depth}]]
    } else {
        set approach [list [expr {$x0 - $window_reach}] [expr {$north_y - $window_depth}] \
            [expr {$x1 + $window_reach}] $north_y]
    }
    create_blockage -region $approach
    puts [format "window %s: %.1f to %.1f um, approach %s" $name $x0 $x1 $approach]
}
create_blockage -region [list $column_west [expr {$band_low - $window_depth}] $column_east \
    [expr {$band_low + $window_depth}]]

# The south column's cells talk to cells in the band on either side of it,
# and where those stood in the band's first rows the routes between them ran
# along those rows, past the ends of the windows beside the column's
# corners, where the windows' own routes come in: 79 of the 147 routes that
# crossed the band's first five rows at u_part1's window's west end ran
# between the column and the band east of it, one or two over. The band's
# first edge_depth on either side of the column, for edge_reach, holds no
# cells, so that those routes cross the windows' ends in the rows above.
set edge_depth 21.6
set edge_reach 300.0
create_blockage -region [list [expr {$column_west - $edge_reach}] $band_low $column_west \
    [expr {$band_low + $edge_depth}]]
create_blockage -region [list $column_east $band_low [expr {$column_east + $edge_reach}] \
    [expr {$band_low + $edge_depth}]]

# The crossbar, the lanes, the frame sequencer and the peak tracker are left
# to the placer in the band and the south column: the four windows and the
# south column's clock and reset entry all lie within 400 um of the band's
# centre.

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Acquisition on the west edge at the middle band, results on the east edge
# beside the result formatter's fence, clocks, resets and test ports on the
# south edge under the south column.
set_io_pin_constraint -pin_names [get_ports {acq_tdata* acq_tvalid acq_tlast acq_tready}] -region left:$band_low-$north_y
# The result pins take the top 150 um of the pocket's edge, under the
# keep-out: the formatter's inputs arrive at its foot from the band, and its
# output registers beside the pins draw its logic up to the keep-out, so that
# no part of the pocket is left a plain channel 300 um wide (with the pins
# lower, the pocket's top 100 um stayed empty).
set result_low [expr {$pocket_top - 150.0}]
set_io_pin_constraint -pin_names [get_ports res_*] -region right:$result_low-$pocket_top
set_io_pin_constraint -pin_names [get_ports {clk acq_clk rst_n acq_rst_n scan_en test_mode scan_in* scan_out*}] \
    -region bottom:$column_west-$column_east
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Rails on Metal1 under TopMetal1 straps in the top's own areas, TopMetal2
# straps over the whole die; each partition's TopMetal1 supply pins are
# joined from TopMetal2.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.00 -pitch 75.60 -offset 30.00
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

define_pdn_grid -name partition_grid -macro -cells fie_part -voltage_domains CORE
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

pdngen

save_stage floorplan
