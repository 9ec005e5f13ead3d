# ============================================================================
# final_corners.tcl
# SPEF of each corner and the final timing summary
# ============================================================================

# The platform has one set of extraction rules, so both corners take the
# same extraction. Each corner reads its own copy, because a single read for
# all corners left fast-corner hold off the sign-off figure.
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/6_final_$corner.spef
  file copy -force $::env(RESULTS_DIR)/6_final.spef $spef
  read_spef -corner $corner $spef
}

foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/6_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 \
    > $::env(REPORTS_DIR)/6_hold_$corner.rpt
}

set ::env(TIMING_SUMMARY) $::env(REPORTS_DIR)/6_timing.txt
source $::env(TIMING_SUMMARY_TCL)
