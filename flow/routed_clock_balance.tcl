# ============================================================================
# routed_clock_balance.tcl
# aclk delay cells trimmed against clk on the routed design
# ============================================================================

# Sourced on the routed and extracted design, after its trees are evened
# out. The delay cells on the aclk root were chosen from placement
# estimates after the tree; once clk's routed tree is evened out, aclk comes
# out later than clk, or in the 1.20 GHz grade earlier. The last cells of
# the chain are taken out, or a cell is added at the port, until the mean
# flip-flop latencies of the two clocks are within the tolerance, and the
# changed nets are routed again.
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

# A cell of the aclk chain changed to another master, legalized, its nets
# routed again and the design extracted
proc balance_swap { name master } {
  global_route -start_incremental
  replace_cell [get_cells $name] $master
  detailed_placement
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  extract_parasitics -ext_model_file $::env(RCX_RULES)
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

# A part may judge the clocks at both corners instead (CLOCK_BALANCE_CORNERS)
if { [info exists ::env(CLOCK_BALANCE_CORNERS)] && $::env(CLOCK_BALANCE_CORNERS) } {
  source [file join [file dirname [info script]] routed_clock_balance_corners.tcl]
  return
}

set clk_latency [routed_mean_latency clk]
set aclk_latency [routed_mean_latency aclk]
puts [format "routed_clock_balance: mean latency clk %.1f ps, aclk %.1f ps, %d delay cells on aclk" \
  $clk_latency $aclk_latency [llength $chain]]

# A part may trim a late aclk finely first (CLOCK_BALANCE_FINE): chain
# cells take the smaller CLOCK_BALANCE_FAST_CELL, about 8 ps faster each,
# one at a time from the port on, where taking out a whole cell of about
# 37 ps would leave aclk as far ahead as it was late
if { [info exists ::env(CLOCK_BALANCE_FINE)] && $::env(CLOCK_BALANCE_FINE) } {
  foreach entry $chain {
    if { $aclk_latency - $clk_latency <= $::env(CLOCK_BALANCE_TOLERANCE) } {
      break
    }
    balance_swap [lindex $entry 1] $::env(CLOCK_BALANCE_FAST_CELL)
    set clk_latency [routed_mean_latency clk]
    set aclk_latency [routed_mean_latency aclk]
    puts [format "routed_clock_balance: %s as %s leaves aclk %+.1f ps from clk" [lindex $entry 1] \
      $::env(CLOCK_BALANCE_FAST_CELL) [expr { $aclk_latency - $clk_latency }]]
  }
}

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
} elseif { [llength $chain] > 0 && $clk_latency - $aclk_latency > $::env(CLOCK_BALANCE_TOLERANCE) } {
  # aclk ahead. A further cell at the port adds 25 to 35 ps, more than the
  # tolerance allows, so each master of CLOCK_BALANCE_ADD_CELLS is tried
  # there and the one that leaves the smallest gap stays. If aclk is then
  # too late, chain cells take the smaller CLOCK_BALANCE_FAST_CELL, about
  # 8 ps faster each, one at a time from the port on. Each change is
  # placed, routed and extracted before the clocks are measured again.
  set base aclk_delay_[expr { [lindex $chain 0 0] + 1 }]
  set masters $::env(CLOCK_BALANCE_ADD_CELLS)
  global_route -start_incremental
  set name [get_full_name [insert_buffer -net aclk -buffer_cell [lindex $masters 0] \
    -buffer_name $base -net_name $base]]
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set best ""
  set best_gap ""
  foreach master $masters {
    if { $master ne [get_property [get_cells $name] ref_name] } {
      balance_swap $name $master
    }
    set gap [expr { [routed_mean_latency clk] - [routed_mean_latency aclk] }]
    puts [format "routed_clock_balance: %s at the port leaves clk %+.1f ps from aclk" $master $gap]
    if { $best eq "" || abs($gap) < abs($best_gap) } {
      set best $master
      set best_gap $gap
    }
  }
  if { $best ne [get_property [get_cells $name] ref_name] } {
    balance_swap $name $best
  }
  set gap $best_gap
  set removed -1
  foreach entry $chain {
    if { $gap >= -$::env(CLOCK_BALANCE_TOLERANCE) } {
      break
    }
    balance_swap [lindex $entry 1] $::env(CLOCK_BALANCE_FAST_CELL)
    set gap [expr { [routed_mean_latency clk] - [routed_mean_latency aclk] }]
    puts [format "routed_clock_balance: %s as %s leaves clk %+.1f ps from aclk" [lindex $entry 1] \
      $::env(CLOCK_BALANCE_FAST_CELL) $gap]
  }
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
set clk_latency [routed_mean_latency clk]
set aclk_latency [routed_mean_latency aclk]
puts [format "routed_clock_balance: %+d delay cells on aclk, mean latency clk %.1f ps, aclk %.1f ps" \
  [expr { -$removed }] $clk_latency $aclk_latency]
