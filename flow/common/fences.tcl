# ============================================================================
# fences.tcl : new cells join the fence of their loads
# ============================================================================

# Cells that the repairs and the tree builder add join no fence, and
# legalization keeps them out of an exclusive one, so a fence's own buffers
# and restructured gates would stand in a ring round it, with their nets
# across its edge. A cell whose loads all lie in one fence joins it; the
# cells that drive only such cells then follow, round by round, and each goes
# to the middle of its loads. A gate or buffer of a fence whose loads no
# longer all lie in it leaves it.
proc fence_of {inst} {
    set group [$inst getGroup]
    if {$group eq "NULL"} {
        return ""
    }
    return [$group getName]
}

proc load_fence {inst} {
    set fences {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return ""
        }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            lappend fences [fence_of [$load getInst]]
        }
    }
    set fences [lsort -unique $fences]
    if {[llength $fences] != 1} {
        return ""
    }
    return [lindex $fences 0]
}

# A cell that joins a fence was put outside it, often at its edge, and
# legalization alone would keep it there: it goes to the middle of its loads.
proc move_to_loads {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            lassign [[$load getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] > 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
}

proc join_load_fences {} {
    set block [ord::get_db_block]
    if {[llength [$block getRegions]] == 0} {
        return
    }

    # a repair may give a fence's buffer other loads: it leaves the fence
    set left 0
    foreach inst [$block getInsts] {
        set fence [fence_of $inst]
        if {$fence eq "" || [[$inst getMaster] isSequential]} continue
        if {[load_fence $inst] ne $fence} {
            [$inst getGroup] removeInst $inst
            incr left
        }
    }

    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[fence_of $inst] ne "" || [[$inst getMaster] isBlock]} continue
            if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
            set fence [load_fence $inst]
            if {$fence eq ""} continue
            [$block findGroup $fence] addInst $inst
            move_to_loads $inst
            incr joined
            set changed 1
        }
    }
    puts "fences: $left cells left their fence, $joined cells joined the fence of their loads"
}

# ----------------------------------------------------------------------------
# Cells far from their nets
# ----------------------------------------------------------------------------
# A buffer that a repair puts over a partition or the keep-out is legalized
# to the nearest free row, which can lie a millimetre away from every pin it
# serves, with its nets across the die. Such a cell goes back to the middle
# of the pins on its nets, and the next legalization finds it a row there.
# Like the fences, this serves a floorplan with regions, the top's.
proc pull_strays {limit} {
    set block  [ord::get_db_block]
    if {[llength [$block getRegions]] == 0} {
        return
    }
    set dbu    [$block getDbUnitsPerMicron]
    set margin [expr {round($limit * $dbu)}]
    set pulled 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [$other getAvgXY] found x y
                if {$found} {
                    lappend xs $x
                    lappend ys $y
                }
            }
            foreach port [$net getBTerms] {
                set box [$port getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] == 0} continue
        lassign [$inst getLocation] x y
        set x0 [tcl::mathfunc::min {*}$xs]
        set x1 [tcl::mathfunc::max {*}$xs]
        set y0 [tcl::mathfunc::min {*}$ys]
        set y1 [tcl::mathfunc::max {*}$ys]
        if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} continue
        $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        incr pulled
    }
    puts "strays: $pulled cells pulled back among their nets' pins"
}
