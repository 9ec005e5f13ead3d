# ============================================================================
# clock_report.tcl
# Skew and insertion delay of each clock at one corner
# ============================================================================

source $::env(FLOW_VARS)
set corner $::env(FLOW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)

# The project's SDC, since the flow writes its own with driving cells of
# the slow library
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
if { [info exists ::env(FLOW_SPEF)] } {
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}

# Limits: skew among the flip-flops of a clock, and the gap between the mean
# latencies of clocks that are timed against each other
set skew_max 60.0
set balance_max 10.0
set lines {}
set failures 0
set means {}

lappend lines [format "%-6s %-5s %6s %8s %8s %8s %7s  %s" corner clock sinks min mean max skew verdict]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set latencies {}
  set gate_latencies {}
  set spare_latencies {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    set cell [get_property $instance ref_name]
    set arrival [get_property $pin arrival_max_rise]
    if { [string match fakeram* $cell] } {
      lappend gate_latencies [list [get_full_name $pin] $arrival]
    } else {
      lappend latencies $arrival
    }
    if { [string match spare_* [get_full_name $instance]] } {
      lappend spare_latencies $arrival
    }
  }
  if { [llength $latencies] == 0 } {
    lappend lines [format "%-6s %-5s %6d %8s %8s %8s %7s  FAIL no flip-flop" $corner $name 0 - - - -]
    incr failures
    continue
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
  set skew [expr { $high - $low }]
  dict set means $name $mean
  set verdict PASS
  if { $low < 1.0 } {
    set verdict "FAIL no tree: a flip-flop is clocked straight from the port"
  } elseif { $skew > $skew_max } {
    set verdict [format "FAIL skew over %.0f ps" $skew_max]
  }
  if { $verdict != "PASS" } {
    incr failures
  }
  lappend lines [format "%-6s %-5s %6d %8.1f %8.1f %8.1f %7.1f  %s" $corner $name [llength $latencies] \
    $low $mean $high $skew $verdict]
  # Spare flip-flops have their clocks tied low and are no sinks. One that
  # an ECO has wired to a leaf counts in the skew like any other.
  if { [llength $spare_latencies] > 0 } {
    lappend lines [format "       of which %d spare flip-flops, %.1f to %.1f ps" [llength $spare_latencies] \
      [tcl::mathfunc::min {*}$spare_latencies] [tcl::mathfunc::max {*}$spare_latencies]]
  }
  foreach entry $gate_latencies {
    lassign $entry pin arrival
    lappend lines [format "       SRAM clock %-40s %8.1f, %+6.1f from the flip-flop mean" $pin $arrival \
      [expr { $arrival - $mean }]]
  }
}

# Clocks timed against each other, both from the pins at the same edge
set names [dict keys $means]
for { set i 0 } { $i < [llength $names] } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < [llength $names] } { incr j } {
    set first [lindex $names $i]
    set second [lindex $names $j]
    set gap [expr { [dict get $means $first] - [dict get $means $second] }]
    set verdict PASS
    if { abs($gap) > $balance_max } {
      set verdict [format "FAIL over %.0f ps apart" $balance_max]
      incr failures
    }
    lappend lines [format "%-6s mean latency %s minus %s: %+.1f ps  %s" $corner $first $second $gap $verdict]
  }
}

lappend lines [format "%s  clock report of %s at %s" [expr { $failures ? "FAIL" : "PASS" }] \
  [file tail $::env(FLOW_ODB)] $corner]
set report [join $lines "\n"]
puts $report
set channel [open $::env(FLOW_REPORT) w]
puts $channel $report
close $channel
if { $failures } {
  exit 1
}
