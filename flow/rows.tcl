# ============================================================================
# rows.tcl : rows cut around the macros
# ============================================================================

# The kit has no tap or end cells. The 5 um keep-out around each macro
# leaves its south-edge pins and the Metal4 supply pins free for the router.
cut_rows -halo_width_x 5.0 -halo_width_y 5.0
