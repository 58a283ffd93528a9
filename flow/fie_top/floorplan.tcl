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
# Two partitions side by side each way. The centre-south column between
# u_part0 and u_part1 holds the top's logic and the crossbar; the middle band
# carries the long routes and the acquisition registers; the north column
# between u_part2 and u_part3 carries their nets; the keep-out takes the
# north-east corner, east of u_part3, so the north column is the centre
# column less the keep-out. The band is 28 cell rows (105.84 um), so that the
# die, like the partitions, is a whole number of rows: at 16 rows its east
# half, with the engine's nets to the result pocket, did not route; at one
# sample a cycle, with the north column at 240 um, 26 rows left the corners
# where the column meets the band over capacity.
set partition [[ord::get_db] findMaster fie_part]
set part_width  [expr {double([$partition getWidth]) / $dbu}]
set part_height [expr {double([$partition getHeight]) / $dbu}]

lassign [site_size] site_width site_height
set middle_band [expr {28 * $site_height}]
set keep_out    300.0

# The north column is as narrow as its routes allow: north_least is set from
# the global-route congestion map of the netlist at one sample a cycle, whose
# crossbar ports are 32 bits wide. At 183 um about 100 gcells ran over at the
# column's south mouth, where the nets of u_part2 and u_part3 and the peak
# tracker's meet the band and the centre column; at 230 um, 4; at 240 um, none. The centre column is the north column plus
# the keep-out's width, so that the pocket beside the keep-out is as wide as
# the keep-out, or wider where the top's cells (flops at their scan twin's
# size, and 20% for the buffers and resizing of placement and the clock tree,
# as placement measured it) would fill the columns, the band and the pocket
# to more than 70%. The band keeps its rows west of the pocket's edge only in
# the centre column and the west half, so with c the centre column, H and W
# the partition's height and width, b the band and k the keep-out, that area
# is c H + (c - k) H + b (W + c + k) + k (H - k). The die is a whole number of
# sites wide, so that the rows run on across the column.
set north_least 240.0
set region_fill 0.70
set growth      1.20
set needed [expr {[scan_cell_area] * $growth / $region_fill}]
set widest [expr {($needed - ($part_width + $keep_out) * $middle_band + $keep_out * $keep_out) / (2 * $part_height + $middle_band)}]
set die_width     [expr {ceil((2 * $part_width + max($widest, $keep_out + $north_least)) / $site_width) * $site_width}]
set centre_column [expr {$die_width - 2 * $part_width}]
set north_column  [expr {$centre_column - $keep_out}]

set die_height [expr {2 * $part_height + $middle_band}]
set north_y    [expr {$part_height + $middle_band}]

puts [format "outline: %.2f x %.2f um, centre column %.0f um, top cell area %.0f um2" \
    $die_width $die_height $centre_column [scan_cell_area]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site CoreSite
source $platform_dir/make_tracks.tcl
set_routing_layers -signal Metal1-TopMetal1

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# u_part1 and u_part3 are mirrored, so that every port window faces a column.
set placement [list \
    u_part0 0                                       0        R0 \
    u_part1 [expr {$part_width + $centre_column}]  0        MY \
    u_part2 0                                       $north_y R0 \
    u_part3 [expr {$part_width + $north_column}]   $north_y MY]

foreach {name x y orientation} $placement {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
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
fence result_pocket [list [expr {$die_width - $keep_out}] $pocket_bottom $die_width $pocket_top] $result_cells

# The peak tracker and the fit sit in the north column between u_part2 and
# u_part3, near its south end next to the crossbar, so that the column holds
# logic besides the routes to their port windows.
set peak_cells  [with_cones [members {u_engine.u_peak.* u_engine.u_fit_y.* u_engine.u_fit_x.*}]]
# The frame sequencer north of the fence drives the partitions' control ports
# at the band: a channel of 40 um through the middle of the fence holds the
# repair buffers of those nets, which join no fence and would otherwise be
# pushed to its north edge in a row.
set peak_channel 40.0
set peak_width  [expr {$north_column - $peak_channel}]
set peak_height [expr {ceil([members_area $peak_cells] * $growth / $region_fill / $peak_width / 10.0) * 10.0}]
# It starts 30 um north of the band: the partitions' nets turn from the band
# into the column there, and with the fence down to the band the column's
# south-east corner stayed over capacity.
set peak_bottom [expr {$north_y + 30.0}]
set peak_top    [expr {$peak_bottom + $peak_height}]
set peak_west   [expr {$part_width + $peak_width / 2.0}]
set peak_east   [expr {$peak_west + $peak_channel}]
fence north_column [list \
    [list $part_width $peak_bottom $peak_west $peak_top] \
    [list $peak_east $peak_bottom [expr {$part_width + $north_column}] $peak_top]] $peak_cells

# The FIFO's words stay out of the fence: they sit beside its read side and
# read multiplexer, so that the write word and the word enables cross the
# band instead of every stored bit. The rows next to the partitions are cut
# by their halos, so the fence's length counts the band's rows that remain.
# The fence holds the whole acq_clk tree and the hold buffers of the input
# ports as well, which add a third to its 160 cells where the repairs add a
# fifth elsewhere: its cells grow by 1.35.
set acquisition_cells [with_cones [members {u_acq_in.* u_reset_acq_* u_in_fifo.wr_* u_in_fifo.u_sync_rd_ptr.*}]]
set acquisition_growth 1.35
set band_rows   [expr {$middle_band - 2 * $site_height}]
set band_length [expr {ceil([members_area $acquisition_cells] * $acquisition_growth / $region_fill / $band_rows / 10.0) * 10.0}]
fence acquisition_band [list 0 $part_height [expr {min($part_width, $band_length)}] $north_y] $acquisition_cells

# ----------------------------------------------------------------------------
# Band rows east of the centre column
# ----------------------------------------------------------------------------
# East of the centre column the band carries the nets between the engine and
# the result pocket. Logic that the placer spreads along it would add nets
# that run its length, so it keeps only a short piece of rows (19 um) every
# 100 um for their repeaters, and its full rows under the pocket.
proc keep_row_pieces {low high pieces} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # the rows are read in full before any is destroyed, since a new row may
    # take the place of a destroyed one in the database
    set band {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < round($low * $dbu) || [$box yMax] > round($high * $dbu)} continue
        lappend band [list [$row getName] [$row getSite] [$row getOrient] [$row getSpacing] \
            [$box xMin] [$box xMax] [$box yMin]]
        odb::dbRow_destroy $row
    }

    set count 0
    foreach entry $band {
        lassign $entry name site orient spacing row_x0 row_x1 y
        set step [$site getWidth]
        foreach {x0 x1} $pieces {
            set start [expr {max($row_x0, round($x0 * $dbu))}]
            set start [expr {$row_x0 + int(ceil(double($start - $row_x0) / $step)) * $step}]
            set sites [expr {(min($row_x1, round($x1 * $dbu)) - $start) / $step}]
            if {$sites <= 0} continue
            odb::dbRow_create $block ${name}_$count $site $start $y $orient HORIZONTAL $sites $spacing
            incr count
        }
    }
    puts "band rows: $count pieces kept"
}

set band_east [expr {$part_width + $centre_column}]
set pocket_x  [expr {$die_width - $keep_out}]
set pieces    [list 0 $band_east $pocket_x $die_width]
set count     [expr {max(1, round(($pocket_x - $band_east) / 100.0))}]
set step      [expr {($pocket_x - $band_east) / $count}]
set repeater_piece [expr {40 * $site_width}]

# Each piece is centred on a TopMetal1 strap of the grid, which feeds its
# rails; the grid builder drops rows that no strap reaches.
set strap_pitch 75.60
set strap_first [expr {13.60 + 2.20 / 2}]
for {set i 0} {$i < $count} {incr i} {
    set middle [expr {$band_east + ($i + 0.5) * $step}]
    set middle [expr {$strap_first + round(($middle - $strap_first) / $strap_pitch) * $strap_pitch}]
    lappend pieces [expr {$middle - $repeater_piece / 2}] [expr {$middle + $repeater_piece / 2}]
}
keep_row_pieces $part_height $north_y $pieces

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Acquisition on the west edge at the middle band, results on the east edge
# beside the result formatter's fence, clocks, resets and test ports on the
# south edge under the centre-south column.
set column_west $part_width
set column_east [expr {$part_width + $centre_column}]
set_io_pin_constraint -pin_names [get_ports {acq_tdata* acq_tvalid acq_tlast acq_tready}] -region left:$part_height-$north_y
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
