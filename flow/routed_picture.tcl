# ============================================================================
# routed_picture.tcl : picture of the final layout
# ============================================================================

# KLayout's Qt layer sometimes prints a timer warning on standard error as
# the program ends, which Tcl's exec would take for a failure. A non-zero
# exit still fails the step, and so does a missing picture.
file delete -force $::env(REPORTS_DIR)/routed.png
exec -ignorestderr $::env(PYTHON_EXE) $::env(FLOW_DIR)/routed_picture.py $::env(RESULTS_DIR)/6_final.gds \
    $::env(PLATFORM_DIR)/sg13g2.lyp $::env(REPORTS_DIR)/routed.png
if {![file exists $::env(REPORTS_DIR)/routed.png]} {
    error "routed_picture.tcl: no picture was written"
}
puts "routed_picture.tcl: wrote $::env(REPORTS_DIR)/routed.png"
