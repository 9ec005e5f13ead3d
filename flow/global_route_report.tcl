# ============================================================================
# global_route_report.tcl
# Overflow left by the repairs, and the timing summary
# ============================================================================

# The repairs after global routing add over a thousand hold buffers, whose
# nets the stock step reroutes incrementally, and that leaves a few gcell
# edges over capacity next to the read bands. The whole design is then
# routed again from the start, as the first route was, and a route that
# still overflows stops the flow ahead of detailed routing.

# The router writes a congestion report only when some edge overflows.
proc overflow_edges {path} {
  if {![file exists $path]} {
    return 0
  }
  set stream [open $path]
  set count [regexp -all {violation type:} [read $stream]]
  close $stream
  return $count
}

set final_report $::env(REPORTS_DIR)/congestion_final.rpt
file delete $final_report
if {[file exists $::env(REPORTS_DIR)/congestion_post_recover_power.rpt]} {
  file copy $::env(REPORTS_DIR)/congestion_post_recover_power.rpt $final_report
}
set overflow [overflow_edges $final_report]
if {$overflow > 0} {
  puts "global_route_report: $overflow gcell edges over capacity after the repairs, routing again"
  file delete $final_report

  # The markers of the first route stay in the database, and a route with
  # no overflow writes them into its report, so they are dropped first.
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route {*}$::env(ROUTE_ARGS) -congestion_report_file $final_report
  set overflow [overflow_edges $final_report]
}

# A grade may go on to detailed routing with a few edges over, which its
# own global-route check then reports as a miss
set allowed [expr {[info exists ::env(GRT_OVERFLOW_LIMIT)] ? $::env(GRT_OVERFLOW_LIMIT) : 0}]
set stream [open $::env(REPORTS_DIR)/grt_overflow.txt w]
puts $stream "gcell edges over capacity: $overflow"
close $stream
if {$overflow > $allowed} {
  error "global_route_report: $overflow gcell edges over capacity after routing again"
}
if {$overflow > 0} {
  puts "global_route_report: $overflow gcell edges over capacity, at most $allowed allowed to go on"
} else {
  puts "global_route_report: no gcell edge over capacity"
}
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
set ::env(TIMING_SUMMARY) $::env(REPORTS_DIR)/5_1_timing.txt
source $::env(TIMING_SUMMARY_TCL)
