# ============================================================================
# fill_shapes.tcl : the GDS's fill boxes put into the loaded database
# ============================================================================
# add_fill FILE reads the list of flow/common/fill_boxes.py (a layer's name
# and a box in database units a line) and makes each box a fill shape of
# the block, which extract_parasitics counts as floating metal.
# ============================================================================

proc add_fill {file} {
    set block  [ord::get_db_block]
    set layers [dict create]
    set count  0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] eq "#" || [string trim $line] eq ""} continue
        if {[llength $line] != 5} {
            error "fill: unparsed line in $file: $line"
        }
        lassign $line name x0 y0 x1 y1
        if {![dict exists $layers $name]} {
            set layer [[ord::get_db_tech] findLayer $name]
            if {$layer eq "NULL"} {
                error "fill: no layer $name in the technology"
            }
            dict set layers $name $layer
        }
        odb::dbFill_create $block 0 0 [dict get $layers $name] $x0 $y0 $x1 $y1
        incr count
    }
    close $channel
    if {$count == 0} {
        error "fill: $file lists no fill"
    }
    puts "fill: $count boxes from $file"
    return $count
}
