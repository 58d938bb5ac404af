# ============================================================================
# routed_picture.tcl : picture of the final layout
# ============================================================================

exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/routed_picture.py $::env(RESULTS_DIR)/6_final.gds \
    $::env(PLATFORM_DIR)/sg13g2.lyp $::env(REPORTS_DIR)/routed.png
puts "routed_picture.tcl: wrote $::env(REPORTS_DIR)/routed.png"
