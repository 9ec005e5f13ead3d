# ============================================================================
# 015-pin-skew.tcl
# Inter-clock slack with clk and aclk skewed at the pins
# ============================================================================

source $::env(FLOW_VARS)
set corner $::env(FLOW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# Worst slack of the paths from one clock to the other
proc worst {delay from to} {
  set paths [find_timing_paths -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "pin_skew: no $delay path from $from to $to"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# aclk arrives at its pin early, on time and late against clk
set skew $::env(PIN_SKEW)
set failures 0
puts [format "%-6s %7s  %-12s %9s %9s" corner aclk path setup hold]
foreach offset [list [expr {-$skew}] 0 $skew] {
  set_clock_latency -source $offset [get_clocks aclk]
  foreach {from to} {clk aclk aclk clk} {
    set setup [worst max $from $to]
    set hold [worst min $from $to]
    puts [format "%-6s %+7.1f  %-12s %9s %9s" $corner $offset "$from->$to" $setup $hold]
    if {$setup < 0 || $hold < 0} {
      incr failures
    }
  }
}
puts "pin_skew: $failures negative slacks"
