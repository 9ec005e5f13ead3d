# ============================================================================
# endpoint_slack.tcl
# Worst slack of every failing timing endpoint, one corner
# ============================================================================

source $::env(FLOW_VARS)
foreach lib $::env([string toupper $::env(EP_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(EP_NETLIST)
link_design $::env(DESIGN_NAME)

# Parasitics first: the port budgets count from the mean clock arrival,
# which the SDC reads when it is sourced
read_spef $::env(EP_SPEF)
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_ENABLE_FREE)
foreach sdc $::env(EP_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# One line an endpoint: its worst path under the slack bound
proc clock_name { clock } {
  if { $clock eq "" || $clock eq "NULL" } {
    return "-"
  }
  return [get_name $clock]
}

set limit [expr { [info exists ::env(EP_SLACK_MAX)] ? $::env(EP_SLACK_MAX) : 0 }]
set out [open $::env(EP_REPORT) w]
puts $out "# check\tslack\tendpoint\tstartpoint\tlaunch\tcapture"
foreach check {max min} {
  set ends [find_timing_paths -path_delay $check -slack_max $limit -group_path_count 1000000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    puts $out [join [list [expr { $check eq "max" ? "setup" : "hold" }] \
      [format %.2f [get_property $end slack]] \
      [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]] \
      [clock_name $launch] [clock_name $capture]] "\t"]
  }
  puts "endpoint_slack: $check [llength $ends] ends under $limit"
}
close $out
