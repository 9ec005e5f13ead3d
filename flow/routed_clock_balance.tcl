# ============================================================================
# routed_clock_balance.tcl
# aclk delay cells trimmed against clk on the routed design
# ============================================================================

# Sourced on the routed and extracted design, after its trees are evened
# out. The delay cells on the aclk root were chosen from placement
# estimates after the tree; once clk's routed tree is evened out, aclk comes
# out later than clk. The last cells of the chain are taken out until the
# mean flip-flop latencies of the two clocks are within the tolerance, and
# the changed nets are routed again.
proc routed_mean_latency { clock } {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock"] {
    if { ![string match *ASAP7* [get_property [get_property $pin instance] ref_name]] } {
      continue
    }
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  if { $count == 0 } {
    error "routed_clock_balance: $clock reaches no flip-flop"
  }
  return [expr { $sum / $count }]
}

set block [ord::get_db_block]
set chain {}
foreach inst [$block getInsts] {
  # The insertion appends its own serial number to each name, which can
  # start with a zero, so the digits are read as a decimal number.
  if { [regexp {^aclk_delay_([0-9]+)} [$inst getName] -> digits] } {
    scan $digits %d index
    lappend chain [list $index [$inst getName]]
  }
}
set chain [lsort -integer -decreasing -index 0 $chain]

set clk_latency [routed_mean_latency clk]
set aclk_latency [routed_mean_latency aclk]
puts [format "routed_clock_balance: mean latency clk %.1f ps, aclk %.1f ps, %d delay cells on aclk" \
  $clk_latency $aclk_latency [llength $chain]]

# Each cell's share of the chain's delay, from the arrivals at its ends
set removed 0
if { [llength $chain] > 0 && $aclk_latency - $clk_latency > $::env(CLOCK_BALANCE_TOLERANCE) } {
  # Each cell went in at the port, so the highest number comes first.
  set first [lindex $chain 0 1]
  set last [lindex $chain end 1]
  set chain_delay [expr { [get_property [get_pins $last/Y] arrival_max_rise] \
    - [get_property [get_pins $first/A] arrival_max_rise] }]
  if { $chain_delay <= 0.0 } {
    error [format "routed_clock_balance: the aclk chain from %s to %s takes %.1f ps" $first $last $chain_delay]
  }
  set per_cell [expr { $chain_delay / [llength $chain] }]
  set count [expr { min([llength $chain], int(round(($aclk_latency - $clk_latency) / $per_cell))) }]
  puts [format "routed_clock_balance: %.1f ps a cell, %d to take out" $per_cell $count]

  global_route -start_incremental
  foreach entry [lrange $chain 0 [expr { $count - 1 }]] {
    set cell [get_cells [lindex $entry 1]]
    if { [llength $cell] != 1 } {
      error "routed_clock_balance: [lindex $entry 1] is not one cell"
    }
    remove_buffers $cell
    incr removed
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
set clk_latency [routed_mean_latency clk]
set aclk_latency [routed_mean_latency aclk]
puts [format "routed_clock_balance: %d delay cells taken out, mean latency clk %.1f ps, aclk %.1f ps" \
  $removed $clk_latency $aclk_latency]
