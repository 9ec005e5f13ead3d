# ============================================================================
# global_route_report.tcl
# Timing summary on the global routes
# ============================================================================

estimate_parasitics -global_routing
set ::env(TIMING_SUMMARY) $::env(REPORTS_DIR)/5_1_timing.txt
source $::env(TIMING_SUMMARY_TCL)
