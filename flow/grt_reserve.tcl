# ============================================================================
# grt_reserve.tcl
# Global route of the clock tree stage at another reserve, edges over
# ============================================================================

# Routes the database of the clock tree stage again with GRT_RESERVE on M3
# and above in place of the flow's reserve, and counts the gcell edges over
# capacity. The flow's own route and its database are left as they were.
source $::env(FLOW_VARS)
read_db $::env(FLOW_ODB)
set ::env(ROUTING_RESERVE_UPPER) $::env(GRT_RESERVE)
set ::env(REPAIR_SETTINGS_TCL) /dev/null
source $::env(ROUTE_LAYERS_TCL)
set report $::env(FLOW_REPORT).rpt
file delete $report
global_route {*}$::env(ROUTE_ARGS) -congestion_report_file $report -allow_congestion
set count 0
if { [file exists $report] } {
  set stream [open $report]
  set count [regexp -all {violation type:} [read $stream]]
  close $stream
}
set stream [open $::env(FLOW_REPORT) w]
puts $stream "gcell edges over capacity at reserve $::env(GRT_RESERVE): $count"
close $stream
puts "grt_reserve: $count gcell edges over capacity at reserve $::env(GRT_RESERVE)"
