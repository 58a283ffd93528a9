# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source flow/$::env(FLOW_DESIGN)/setup.tcl

set stage place
if {[info exists ::env(FLOW_STAGE)]} {
    set stage $::env(FLOW_STAGE)
}
set database $build_dir/$stage.odb
read_db $database
read_sdc $sdc_func

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set failures 0
set checks   0
set open     0
set grouped  {}

proc report {status name measured bound} {
    incr ::checks
    if {$status eq "FAIL"} {
        incr ::failures
    }
    if {$status eq "OPEN"} {
        incr ::open
    }
    puts [format "CHECK %-4s  %-34s  %-44s  %s" $status $name $measured $bound]
}

proc verdict {pass} {
    expr {$pass ? "PASS" : "FAIL"}
}

# A miss that signoff/pending lists under its key is reported OPEN and does
# not fail the run; the pending list gives its figure and cause.
proc pending_verdict {pass key} {
    if {$pass} {
        return PASS
    }
    if {![file exists signoff/pending]} {
        return FAIL
    }
    set channel [open signoff/pending]
    set rows [split [read $channel] "\n"]
    close $channel
    foreach row $rows {
        if {[lindex [split [string trim $row]] 0] eq $key} {
            return OPEN
        }
    }
    return FAIL
}

# A check that stops on an error is a failure, never a skip.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        report FAIL $name "not measured: $message" -
    }
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
proc um {value} {
    expr {double($value) / $::dbu}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$width <= 0 || $height <= 0} {
        return 0.0
    }
    expr {$width * $height}
}

proc box_text {box} {
    format "(%.2f %.2f) (%.2f %.2f)" {*}$box
}

proc die_box {} {
    box_um [$::block getDieArea]
}

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc instance_box {name} {
    box_um [[instance $name] getBBox]
}

proc macros {} {
    lmap inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }
}

# boxes of the standard cells as placed, read once; the routed stage's fill
# cells only close the rows and are not counted
proc cell_boxes {} {
    if {![info exists ::cell_boxes]} {
        set ::cell_boxes [lmap inst [$::block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
            box_um [$inst getBBox]
        }]
    }
    return $::cell_boxes
}

proc cell_area_in {region} {
    set area 0.0
    foreach box [cell_boxes] {
        set area [expr {$area + [overlap $box $region]}]
    }
    return $area
}

proc check_placed {} {
    check "cells placed" {
        set loose 0
        foreach inst [$::block getInsts] {
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
                incr loose
            }
        }
        report [verdict [expr {$loose == 0}]] "cells placed" "$loose unplaced of [llength [$::block getInsts]]" "none unplaced"
    }
}

# Each placement blockage with the share of the rows under it that it keeps
# from the cells: all for a hard one, none for a soft one, and the rest of
# its density limit for a partial one (a limit of 50% keeps half).
proc blockage_shares {} {
    lmap blockage [$::block getBlockages] {
        if {[$blockage isSoft]} continue
        set density [$blockage getMaxDensity]
        set share [expr {$density > 0 && $density < 100 ? 1.0 - $density / 100.0 : 1.0}]
        concat [box_um [$blockage getBBox]] $share
    }
}

# the blockages that keep every cell out
proc hard_blockages {} {
    lmap blockage [blockage_shares] {
        if {[lindex $blockage 4] < 1.0} continue
        lrange $blockage 0 3
    }
}

# Free area is the cell rows outside the blockages: the core less the
# macros, the halos that the floorplan cuts around them and each blockage's
# share.
proc row_area_in {region} {
    set blockages [blockage_shares]
    set area 0.0
    foreach row [$::block getRows] {
        set box  [box_um [$row getBBox]]
        set part [overlap $box $region]
        if {$part == 0} continue
        foreach blockage $blockages {
            lassign $region rx0 ry0 rx1 ry1
            lassign $blockage bx0 by0 bx1 by1 share
            set clipped [list [expr {max($rx0, $bx0)}] [expr {max($ry0, $by0)}] \
                [expr {min($rx1, $bx1)}] [expr {min($ry1, $by1)}]]
            set part [expr {$part - $share * [overlap $box $clipped]}]
        }
        set area [expr {$area + $part}]
    }
    return $area
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
proc check_utilization {target tolerance} {
    check "utilization" {
        set free  [row_area_in [die_box]]
        set cells [cell_area_in [die_box]]
        if {$free <= 0} {
            error "no free row area"
        }
        set measured [expr {$cells / $free}]
        report [verdict [expr {abs($measured - $target) <= $tolerance}]] "utilization" \
            [format "%.1f%% (%.0f of %.0f um2)" [expr {100 * $measured}] $cells $free] \
            [format "%.0f%% +- %.0f points" [expr {100 * $target}] [expr {100 * $tolerance}]]
    }
}

# The routed partition's utilization, with its tree, repair buffers and
# diodes, held to a limit
proc check_final_utilization {limit} {
    check "final utilization" {
        set free  [row_area_in [die_box]]
        set cells [cell_area_in [die_box]]
        if {$free <= 0} {
            error "no free row area"
        }
        set measured [expr {$cells / $free}]
        # a run with its own limit must fail on it, pending or not
        set status [pending_verdict [expr {$measured <= $limit}] final_utilization]
        if {[info exists ::env(FLOW_FILL_LIMIT)]} {
            set status [verdict [expr {$measured <= $limit}]]
        }
        report $status "final utilization" \
            [format "%.1f%% (%.0f of %.0f um2)" [expr {100 * $measured}] $cells $free] \
            [format "at most %.0f%%" [expr {100 * $limit}]]
    }
}

proc check_region_fill {name region limit} {
    check "fill $name" {
        set free  [row_area_in $region]
        set cells [cell_area_in $region]
        if {$free <= 0} {
            error "no free row area in [box_text $region]"
        }
        set measured [expr {$cells / $free}]
        report [verdict [expr {$measured <= $limit}]] "fill $name" \
            [format "%.1f%% (%.0f of %.0f um2)" [expr {100 * $measured}] $cells $free] \
            [format "at most %.0f%%" [expr {100 * $limit}]]
    }
}

# Every fence of the floorplan holds its group, and no more than the limit in
# each of its boxes. A fence whose group is empty keeps every cell out and is
# a plain channel.
proc check_fence_fill {limit} {
    set regions [$::block getRegions]
    if {![llength $regions]} {
        report FAIL "fences" "none found" "fences of the floorplan"
    }
    foreach region $regions {
        set boxes [lmap box [$region getBoundaries] { box_um $box }]
        if {![llength $boxes]} {
            report FAIL "fence [$region getName]" "no box" "at least one box"
            continue
        }
        set members 0
        set outside 0
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                incr members
                set cell [box_um [$inst getBBox]]
                set inside 0
                foreach box $boxes {
                    if {[overlap $cell $box] >= [overlap $cell $cell]} {
                        set inside 1
                    }
                }
                if {!$inside} {
                    incr outside
                }
            }
        }
        report [verdict [expr {$members > 0 && $outside == 0}]] "fence [$region getName] members" \
            "$members instances, $outside outside" "at least one, all inside one box"
        set count 0
        foreach box $boxes {
            incr count
            set name "fence [$region getName]"
            if {[llength $boxes] > 1} {
                append name " box $count"
            }
            check_region_fill $name $box $limit
        }
    }
}

# ----------------------------------------------------------------------------
# Plain channels
# ----------------------------------------------------------------------------
# A strip between two macros that face each other, or between a macro and the
# die edge, is cut along its length into pieces; a piece without a standard
# cell is plain channel, and its width is held to the limit. The keep-out is
# no channel: strips are cut short where a hard blockage spans them.
proc facing_strips {} {
    set strips {}
    set boxes {}
    foreach inst [macros] {
        lappend boxes [list [$inst getName] [box_um [$inst getBBox]]]
    }
    lassign [die_box] dx0 dy0 dx1 dy1
    set edges [list \
        [list "west edge"  [list $dx0 $dy0 $dx0 $dy1]] \
        [list "east edge"  [list $dx1 $dy0 $dx1 $dy1]] \
        [list "south edge" [list $dx0 $dy0 $dx1 $dy0]] \
        [list "north edge" [list $dx0 $dy1 $dx1 $dy1]]]
    foreach a $boxes {
        lassign $a a_name a_box
        lassign $a_box ax0 ay0 ax1 ay1
        foreach b [concat $boxes $edges] {
            lassign $b b_name b_box
            if {$a_name eq $b_name} continue
            lassign $b_box bx0 by0 bx1 by1
            set y0 [expr {max($ay0, $by0)}]
            set y1 [expr {min($ay1, $by1)}]
            set x0 [expr {max($ax0, $bx0)}]
            set x1 [expr {min($ax1, $bx1)}]
            if {$bx0 > $ax1 && $y1 > $y0} {
                lappend strips [list "$a_name - $b_name" [list $ax1 $y0 $bx0 $y1] x]
            }
            if {$by0 > $ay1 && $x1 > $x0} {
                lappend strips [list "$a_name - $b_name" [list $x0 $ay1 $x1 $by0] y]
            }
            if {[string match "* edge" $b_name] && $bx1 < $ax0 && $y1 > $y0} {
                lappend strips [list "$b_name - $a_name" [list $bx1 $y0 $ax0 $y1] x]
            }
            if {[string match "* edge" $b_name] && $by1 < $ay0 && $x1 > $x0} {
                lappend strips [list "$b_name - $a_name" [list $x0 $by1 $x1 $ay0] y]
            }
        }
    }

    # a strip that another macro crosses is no single channel
    set clear {}
    foreach strip $strips {
        lassign $strip name box
        set crossed 0
        foreach other $boxes {
            if {[overlap [lindex $other 1] $box] > 0} {
                set crossed 1
            }
        }
        if {!$crossed} {
            lappend clear $strip
        }
    }
    return $clear
}

# the strip less the hard blockages that span its width
proc trim_strip {box across} {
    lassign $box x0 y0 x1 y1
    foreach blockage [hard_blockages] {
        lassign $blockage bx0 by0 bx1 by1
        if {$across eq "x" && $bx0 <= $x0 && $bx1 >= $x1} {
            if {$by0 <= $y0 && $by1 > $y0} { set y0 [expr {min($by1, $y1)}] }
            if {$by1 >= $y1 && $by0 < $y1} { set y1 [expr {max($by0, $y0)}] }
        }
        if {$across eq "y" && $by0 <= $y0 && $by1 >= $y1} {
            if {$bx0 <= $x0 && $bx1 > $x0} { set x0 [expr {min($bx1, $x1)}] }
            if {$bx1 >= $x1 && $bx0 < $x1} { set x1 [expr {max($bx0, $x0)}] }
        }
    }
    list $x0 $y0 $x1 $y1
}

proc check_channels {limit piece} {
    check "plain channels" {
        set strips [facing_strips]
        if {![llength $strips]} {
            error "no strip between macros or edges found"
        }
        foreach strip $strips {
            lassign $strip name box across
            set box [trim_strip $box $across]
            lassign $box x0 y0 x1 y1
            if {$across eq "x"} {
                set width  [expr {$x1 - $x0}]
                set length [expr {$y1 - $y0}]
            } else {
                set width  [expr {$y1 - $y0}]
                set length [expr {$x1 - $x0}]
            }
            if {$length <= 0 || $width <= 0} continue

            set count  [expr {max(1, int(round($length / $piece)))}]
            set step   [expr {$length / $count}]
            set plain  0
            set least  ""
            for {set i 0} {$i < $count} {incr i} {
                if {$across eq "x"} {
                    set part [list $x0 [expr {$y0 + $i * $step}] $x1 [expr {$y0 + ($i + 1) * $step}]]
                } else {
                    set part [list [expr {$x0 + $i * $step}] $y0 [expr {$x0 + ($i + 1) * $step}] $y1]
                }
                set fill [expr {[cell_area_in $part] / [overlap $part $part]}]
                if {$least eq "" || $fill < $least} {
                    set least $fill
                }
                if {$fill == 0} {
                    incr plain
                }
            }
            set pass [expr {$plain == 0 || $width <= $limit}]
            report [verdict $pass] "channel $name" \
                [format "%.1f um wide, %d of %d pieces plain, least fill %.0f%%" \
                    $width $plain $count [expr {100 * $least}]] \
                [format "plain at most %.0f um" $limit]
        }
    }
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The keep-out is the hard blockage at the given corner; below the lowest
# allowed layer it holds no cell, pin or wire, and every routing layer has an
# obstruction over it.
proc check_keep_out {width height corner lowest} {
    set found ""
    lassign [die_box] dx0 dy0 dx1 dy1
    foreach blockage [hard_blockages] {
        lassign $blockage bx0 by0 bx1 by1
        set at_corner [dict get [dict create \
            north-east [expr {$bx1 == $dx1 && $by1 == $dy1}] \
            north-west [expr {$bx0 == $dx0 && $by1 == $dy1}] \
            south-east [expr {$bx1 == $dx1 && $by0 == $dy0}] \
            south-west [expr {$bx0 == $dx0 && $by0 == $dy0}]] $corner]
        if {$at_corner} {
            set found $blockage
        }
    }
    if {$found eq ""} {
        report FAIL "keep-out box" "no hard blockage at the $corner corner" [format "%.0f x %.0f um" $width $height]
        return
    }
    lassign $found bx0 by0 bx1 by1
    set pass [expr {abs($bx1 - $bx0 - $width) < 0.01 && abs($by1 - $by0 - $height) < 0.01}]
    report [verdict $pass] "keep-out box" [box_text $found] \
        [format "%.0f x %.0f um at the %s corner" $width $height $corner]

    check "keep-out cells" {
        set inside {}
        foreach inst [$::block getInsts] {
            if {[overlap [box_um [$inst getBBox]] $found] > 0} {
                lappend inside [$inst getName]
            }
        }
        report [verdict [expr {![llength $inside]}]] "keep-out cells" \
            "[llength $inside] instances [lrange $inside 0 2]" "none"
    }

    set limit [[$::tech findLayer $lowest] getRoutingLevel]
    check "keep-out obstructions" {
        set covered {}
        foreach obstruction [$::block getObstructions] {
            set box [$obstruction getBBox]
            if {[overlap [box_um $box] $found] >= [overlap $found $found] - 0.01} {
                lappend covered [[$box getTechLayer] getName]
            }
        }
        set missing {}
        foreach layer [$::tech getLayers] {
            set level [$layer getRoutingLevel]
            if {$level > 0 && $level < $limit && [$layer getName] ni $covered} {
                lappend missing [$layer getName]
            }
        }
        report [verdict [expr {![llength $missing]}]] "keep-out obstructions" \
            "missing on: [expr {[llength $missing] ? $missing : {none}}]" "every layer below $lowest"
    }

    check "keep-out wires and pins" {
        set shapes 0
        set first  ""
        foreach net [$::block getNets] {
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia]} {
                        set via   [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                        set layer [$via getBottomLayer]
                    } else {
                        set layer [$sbox getTechLayer]
                    }
                    if {[$layer getRoutingLevel] < $limit && [overlap [box_um $sbox] $found] > 0} {
                        incr shapes
                        if {$first eq ""} { set first "[$net getName] [$layer getName]" }
                    }
                }
            }
            # A routed net whose extent reaches the keep-out is judged by its
            # shapes, each on its own layer (a via by its lower layer).
            set wire [$net getWire]
            if {$wire ne "NULL" && [overlap [box_um [$wire getBBox]] $found] > 0} {
                foreach shape [wire_shapes $wire] {
                    lassign $shape via layer left bottom right top
                    set box [list [um $left] [um $bottom] [um $right] [um $top]]
                    if {[$layer getRoutingLevel] < $limit && [overlap $box $found] > 0} {
                        incr shapes
                        if {$first eq ""} { set first "[$net getName] [$layer getName]" }
                    }
                }
            }
        }
        foreach bterm [$::block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getRoutingLevel] < $limit && [overlap [box_um $box] $found] > 0} {
                        incr shapes
                        if {$first eq ""} { set first "pin [$bterm getName]" }
                    }
                }
            }
        }
        report [verdict [expr {$shapes == 0}]] "keep-out wires and pins" "$shapes shapes $first" \
            "none below $lowest"
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc ports_matching {patterns} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found $bterm
                break
            }
        }
    }
    return $found
}

# side of the die edge that a pin box lies on
proc pin_side {box} {
    lassign [die_box] dx0 dy0 dx1 dy1
    lassign $box x0 y0 x1 y1
    if {$x0 <= $dx0} { return west }
    if {$x1 >= $dx1} { return east }
    if {$y0 <= $dy0} { return south }
    if {$y1 >= $dy1} { return north }
    return inside
}

# Each port of the group lies on its side, with its centre between low and
# high along that edge.
proc check_pin_side {group patterns side low high} {
    lappend ::grouped {*}$patterns
    check "pins $group" {
        set ports [ports_matching $patterns]
        if {![llength $ports]} {
            error "no port matches $patterns"
        }
        set wrong {}
        foreach bterm $ports {
            set boxes {}
            foreach bpin [$bterm getBPins] {
                if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
                lappend boxes {*}[$bpin getBoxes]
            }
            if {![llength $boxes]} {
                lappend wrong "[$bterm getName] unplaced"
                continue
            }
            foreach box $boxes {
                set box [box_um $box]
                lassign $box x0 y0 x1 y1
                set along [expr {$side in {west east} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
                set at [pin_side $box]
                if {$at ne $side || $along < $low || $along > $high} {
                    lappend wrong [format "%s %s %.1f" [$bterm getName] $at $along]
                }
            }
        }
        report [verdict [expr {![llength $wrong]}]] "pins $group" \
            "[llength $ports] ports, [llength $wrong] off [lrange $wrong 0 1]" \
            [format "%s edge, %.1f to %.1f um" $side $low $high]
    }
}

proc check_pins_grouped {} {
    check "pins in a group" {
        set loose {}
        foreach bterm [ports_matching *] {
            if {![llength [ports_matching_one $bterm $::grouped]]} {
                lappend loose [$bterm getName]
            }
        }
        report [verdict [expr {![llength $loose]}]] "pins in a group" \
            "[llength $loose] ports without a side [lrange $loose 0 2]" "none"
    }
}

proc ports_matching_one {bterm patterns} {
    lmap pattern $patterns {
        if {![string match $pattern [$bterm getName]]} continue
        set pattern
    }
}

# ----------------------------------------------------------------------------
# Macros and routing layers
# ----------------------------------------------------------------------------
# Every macro must match exactly one pattern, and each pattern one macro.
proc check_macro_orientation {expected} {
    check "macro orientation" {
        set seen {}
        foreach inst [macros] {
            set name [string map {\\ {}} [$inst getName]]
            set matched {}
            foreach {pattern orientation} $expected {
                if {[string match $pattern $name]} {
                    lappend matched $pattern $orientation
                }
            }
            if {[llength $matched] != 2} {
                report FAIL "orientation $name" "[$inst getOrient], [expr {[llength $matched] / 2}] patterns match" \
                    "one pattern"
                continue
            }
            lassign $matched pattern orientation
            lappend seen $pattern
            set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
            report [verdict [expr {$placed && [$inst getOrient] eq $orientation}]] "orientation $name" \
                "[$inst getOrient], [$inst getPlacementStatus]" $orientation
        }
        foreach {pattern orientation} $expected {
            if {$pattern ni $seen} {
                report FAIL "orientation $pattern" "no macro" $orientation
            }
        }
    }
}

# The router takes its layers from the setting that the database keeps.
proc check_routing_layer {highest} {
    check "max routing layer" {
        set level [$::block getMaxRoutingLayer]
        if {$level <= 0} {
            set measured "not set"
        } else {
            set measured [[$::tech findRoutingLayer $level] getName]
        }
        report [verdict [expr {$measured eq $highest}]] "max routing layer" $measured $highest
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc repeater {master} {
    expr {![$master isSequential] && [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]}
}

proc latch {master} {
    regexp {^sg13g2_dl[hl]} [$master getName]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock of every register, by the constraints, keyed by database name
proc register_clocks {} {
    set clocks {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach cell [all_registers -clock $clock] {
            set inst [$::block findInst [get_full_name $cell]]
            if {$inst eq "NULL"} {
                error "register [get_full_name $cell] not in the database"
            }
            dict lappend clocks [$inst getName] $name
        }
    }
    return $clocks
}

# What a scan net feeds through repeaters: scan inputs of flops and macros,
# data inputs of latches and scan output ports.
proc scan_loads {net} {
    set found {}
    set nets  [list $net]
    set seen  {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend found [list macro $inst $index]
            } elseif {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[latch $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[repeater $master]} {
                set out [output_pin $inst]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
    }
    return $found
}

# the chain from scan_in[index] as a list of {kind instance}
proc trace_chain {index} {
    set bterm [$::block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan_in\[$index\] missing or open"
    }
    set net [$bterm getNet]
    set elements {}
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "chain $index: [llength $loads] scan loads on [$net getName]"
        }
        lassign [lindex $loads 0] kind item index_in
        switch $kind {
            port {
                if {$item ne "scan_out\[$index\]"} {
                    error "chain $index ends on $item"
                }
                return $elements
            }
            macro {
                lappend elements [list macro $item]
                set net [[$item findITerm "scan_out\[$index_in\]"] getNet]
            }
            default {
                lappend elements [list $kind $item]
                set net [[$item findITerm Q] getNet]
            }
        }
        if {$net eq "NULL"} {
            error "chain $index: open scan output after [[lindex $elements end 1] getName]"
        }
        if {[llength $elements] > [llength [$::block getInsts]]} {
            error "chain $index loops"
        }
    }
}

# The first stage of a synchronizer samples a register of another clock, or
# a constant while its reset comes from a port (a reset synchronizer).
proc driver_through_repeaters {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]]} {
                return [list port [[lindex [$net getBTerms] 0] getName]]
            }
            return [list constant [$net getName]]
        }
        if {![repeater [$driver getMaster]]} {
            return [list inst $driver]
        }
        set net [[input_pin $driver] getNet]
    }
    return [list constant open]
}

proc first_stage {inst clocks} {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        return 1
    }
    lassign [driver_through_repeaters [$data getNet]] kind driver
    if {$kind eq "constant" || ($kind eq "inst" && [string match sg13g2_tie* [[$driver getMaster] getName]])} {
        set reset [$inst findITerm RESET_B]
        if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
            return 0
        }
        return [expr {[lindex [driver_through_repeaters [$reset getNet]] 0] eq "port"}]
    }
    if {$kind eq "inst"} {
        set name [$driver getName]
        if {[dict exists $clocks $name] && [dict exists $clocks [$inst getName]]} {
            return [expr {[dict get $clocks $name] ne [dict get $clocks [$inst getName]]}]
        }
    }
    return 0
}

proc check_scan {count} {
    set clocks [register_clocks]
    set chains {}
    check "scan chain count" {
        set index 0
        while {[$::block findBTerm "scan_in\[$index\]"] ne "NULL"} {
            if {[catch {trace_chain $index} elements]} {
                report FAIL "scan chain $index" "broken: $elements" "scan_in to scan_out"
            } else {
                lappend chains $index $elements
            }
            incr index
        }
        report [verdict [expr {[dict size $chains] == $count && $index == $count}]] "scan chain count" \
            "[dict size $chains] traced of $index scan inputs" "$count chains"
    }

    check "scan flops on chains" {
        set on {}
        dict for {index elements} $chains {
            foreach element $elements {
                lassign $element kind inst
                if {$kind eq "flop"} {
                    dict incr on [$inst getName]
                }
            }
        }
        set off 0
        set twice 0
        set plain 0
        foreach inst [$::block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![$master isSequential] || [latch $master]} continue
            if {[$master findMTerm GCLK] ne "NULL"} continue
            if {[$master findMTerm SCD] eq "NULL"} {
                incr plain
            } elseif {![dict exists $on [$inst getName]]} {
                incr off
            } elseif {[dict get $on [$inst getName]] > 1} {
                incr twice
            }
        }
        report [verdict [expr {$off + $twice + $plain == 0}]] "scan flops on chains" \
            "[dict size $on] on chains, $off off, $twice twice, $plain without scan" "every flop once"
    }

    dict for {index elements} $chains {
        check "scan chain $index" {
            set domains {}
            set crossings 0
            set previous ""
            set lockup 0
            foreach element $elements {
                lassign $element kind inst
                set name [$inst getName]
                if {![dict exists $clocks $name]} {
                    error "$name has no clock"
                }
                set clock [dict get $clocks $name]
                if {$kind eq "latch"} {
                    set lockup 1
                    continue
                }
                if {$previous ne "" && $clock ne $previous && !$lockup} {
                    incr crossings
                }
                if {$clock ni $domains} {
                    lappend domains $clock
                }
                set previous $clock
                set lockup 0
            }

            lassign [lindex $elements end] kind last
            if {$kind eq "macro"} {
                set ending "ends in [$last getName]"
                set first 0
            } else {
                set first  [first_stage $last $clocks]
                set ending "ends on [string map {\\ {}} [$last getName]]"
            }
            set length [llength $elements]
            report [verdict [expr {$crossings == 0}]] "scan chain $index" \
                "$length elements, [join $domains +], $crossings unlatched crossings" \
                "one clock or lockup latch"
            report [verdict [expr {!$first}]] "scan chain $index end" \
                [expr {$first ? "$ending, a synchronizer's first stage" : $ending}] \
                "no synchronizer first stage"
        }
    }

    check "synchronizer first stages" {
        set found {}
        foreach inst [$::block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master findMTerm SCD] eq "NULL"} continue
            if {[first_stage $inst $clocks]} {
                lappend found [string map {\\ {}} [$inst getName]]
            }
        }
        report [verdict [expr {[llength $found] > 0}]] "synchronizer first stages" \
            "[llength $found]: [lrange $found 0 1]" "at least one, by structure"
    }
}

# ----------------------------------------------------------------------------
# Checks of this level
# ----------------------------------------------------------------------------
puts "check_floorplan: $design, $database"
if {$stage ne "floorplan"} {
    check_placed
}
source flow/$design/checks.tcl

puts [format "check_floorplan: %s, %d checks, %d failed, %d open in signoff/pending" $design $checks $failures $open]
exit [expr {$failures ? 1 : 0}]
