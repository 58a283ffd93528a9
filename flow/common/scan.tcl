# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# plain flop and its scan twin of the same drive
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ----------------------------------------------------------------------------
# Cell area with every flop at its scan twin's size (macros and blocks left out)
# ----------------------------------------------------------------------------
proc scan_cell_area {} {
    set db   [ord::get_db]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        if {[dict exists $::scan_twin $name]} {
            set master [$db findMaster [dict get $::scan_twin $name]]
        }
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Each flop is rebuilt as its scan twin under the same name, on the same nets,
# with SCE on the scan enable; SCD stays open until the chains are stitched.
proc swap_scan_flops {enable_port} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count  0

    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $::scan_twin $plain]} continue

        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst

        set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twin $plain]] $name]
        dict for {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped for their scan twins"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Flops are taken in bands of rows, west to east and back, so that each link
# is short; the ordered list is cut into the chains. A chain never ends on a
# synchronizer's flop (the patterns name them): such flops go to the head.
proc snake_order {insts band} {
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / ($band * $dbu))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc synchronizer {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Links one segment: the head's SCD reads head_net; returns the tail's Q net.
proc link_segment {head_net flops sync_patterns} {
    set synchronizers {}
    set others {}
    foreach flop $flops {
        if {[synchronizer $flop $sync_patterns]} {
            lappend synchronizers $flop
        } else {
            lappend others $flop
        }
    }
    set flops [concat $synchronizers $others]

    set net $head_net
    foreach flop $flops {
        set scan_in [$flop findITerm SCD]
        if {[$scan_in getNet] ne "NULL"} {
            $scan_in disconnect
        }
        $scan_in connect $net
        set net [output_net $flop]
    }
    return $net
}

# A scan output of the RTL is tied low: its port moves to the chain's last net
# and the tie cell goes.
proc drive_port {port net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set old   [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && $old ne $net} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
}

proc port_net {port} {
    [[ord::get_db_block] findBTerm $port] getNet
}

proc split_even {items count} {
    set size  [expr {int(ceil(double([llength $items]) / $count))}]
    set parts {}
    for {set i 0} {$i < $count} {incr i} {
        lappend parts [lrange $items [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
    }
    return $parts
}
