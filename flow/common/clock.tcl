# ============================================================================
# clock.tcl : clock tree steps shared by both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Early taps for macro clock pins
# ----------------------------------------------------------------------------
# An SRAM's read data goes straight into flops at its edge, and its read
# path is the longest of the design. Its clock pins are held out of the tree
# and then tapped a number of buffer levels above the leaves that clock
# those flops, so that the SRAM is clocked earlier than its read flops and
# no sink is pushed later.

proc macro_clock_pins {masters pins} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc hold_out_of_tree {iterms} {
    foreach iterm $iterms {
        $iterm disconnect
    }
}

# the flops that a macro's outputs reach through one net
proc read_flops {inst} {
    set flops {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set flops [concat $flops [flops_on [$iterm getNet]]]
    }
    lsort -unique $flops
}

# scan flops whose D a net reaches, through the buffers that placement may
# have put on a long read-data wire
proc flops_on {net} {
    set flops {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set cell   [$load getInst]
        set master [$cell getMaster]
        if {[$master findMTerm SCD] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
            lappend flops $cell
        } elseif {[string match sg13g2_buf_* [$master getName]]} {
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set flops [concat $flops [flops_on [$output getNet]]]
                }
            }
        }
    }
    return $flops
}

proc clock_buffer_driving {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}

# the clock net a number of buffer levels above a flop's clock pin; the climb
# stops at a clock gate or the root
proc net_above {flop levels} {
    set net [[$flop findITerm CLK] getNet]
    for {set level 0} {$level < $levels} {incr level} {
        set buffer [clock_buffer_driving $net]
        if {$buffer eq ""} break
        set net [[$buffer findITerm A] getNet]
    }
    return $net
}

proc tap_early {iterms levels} {
    foreach iterm $iterms {
        set pin [[$iterm getMTerm] getName]
        set inst  [$iterm getInst]
        set flops [read_flops $inst]
        if {![llength $flops]} {
            error "[$inst getName]: no read flop found for its clock tap"
        }
        set net [net_above [lindex $flops 0] $levels]
        $iterm connect $net
        puts "clock: [$inst getName]/$pin on [$net getName]"
    }
}
