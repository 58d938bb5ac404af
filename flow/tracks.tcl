# ============================================================================
# tracks.tcl : routing tracks on the cell pin grid
# ============================================================================

# The platform's tracks miss the cells' pin grid of 0.48 um across and
# 0.42 um up, which slows detailed routing by about a third.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# TopMetal1 wires are 1.64 um wide at 1.64 um spacing, so only the kit's
# own pitch of 3.28 um holds a wire on every track. On a grid of 2.28 um
# the global router counted about 38% more wires across the memories than
# the detailed router could lay (specification, section 7.3).
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
