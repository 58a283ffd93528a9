# ============================================================================
# tracks.tcl : routing tracks on the standard cells' grid
# ============================================================================

# The platform's tracks miss the cells' grid: its vertical layers step 0.42 um
# and its horizontal ones 0.48 um, the other way round from the sites (0.48 um
# wide) and the rows (nine 0.42 um pitches high). On the cells' grid the
# cells' pins lie on tracks, which shortens detailed routing.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
