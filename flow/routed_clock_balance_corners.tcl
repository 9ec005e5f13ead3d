# ============================================================================
# routed_clock_balance_corners.tcl
# aclk's delay cells trimmed against clk at both corners on the routed design
# ============================================================================

# Sourced by routed_clock_balance.tcl, with its procedures and the aclk
# chain ($chain, the highest number first), where a part sets
# CLOCK_BALANCE_CORNERS. The own clock report wants the mean flip-flop
# latencies of the two clocks within CLOCK_BALANCE_TOLERANCE at SS and at
# FF. The clk tree carries more wire than the aclk chain, whose delay is
# nearly all cells, so aclk comes out earlier against clk at FF than at SS.
# Each change below is therefore judged by the larger of the two gaps, and
# aims at their centre.
#
# The session holds both corners. A clock pin's latest arrival is that of
# SS, and its earliest that of FF with the early derate, which
# CLOCK_BALANCE_FF_SCALE (the SDC's late over early cell and net derate)
# takes to the late arrival that the clock report reads at FF.

# Gaps of aclk after clk, at SS and at FF, in ps
proc corner_gaps { } {
  set ss [expr { [routed_mean_latency aclk] - [routed_mean_latency clk] }]
  set ff [expr { ([corner_mean_early aclk] - [corner_mean_early clk]) * $::env(CLOCK_BALANCE_FF_SCALE) }]
  return [list $ss $ff]
}

proc corner_mean_early { clock } {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock"] {
    if { ![string match *ASAP7* [get_property [get_property $pin instance] ref_name]] } {
      continue
    }
    set sum [expr { $sum + [get_property $pin arrival_min_rise] }]
    incr count
  }
  if { $count == 0 } {
    error "routed_clock_balance: $clock reaches no flip-flop"
  }
  return [expr { $sum / $count }]
}

proc corner_miss { gaps } {
  return [expr { max(abs([lindex $gaps 0]), abs([lindex $gaps 1])) }]
}

proc corner_centre { gaps } {
  return [expr { ([lindex $gaps 0] + [lindex $gaps 1]) / 2.0 }]
}

proc corner_note { what gaps } {
  puts [format "routed_clock_balance: %s: aclk after clk %+.1f ps at SS, %+.1f ps at FF" $what \
    [lindex $gaps 0] [lindex $gaps 1]]
}

# Cells NAMES changed to MASTERS (one each), legalized, their nets routed
# again in one pass and the design extracted
proc corner_swap { names masters } {
  global_route -start_incremental
  foreach name $names master $masters {
    replace_cell [get_cells $name] $master
  }
  detailed_placement
  foreach name $names {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set gaps [corner_gaps]
corner_note "routed trees, [llength $chain] delay cells on aclk" $gaps

# aclk late at the centre by a whole chain cell or more: chain cells are
# taken out from the port on, as many as the centre holds. A cell's share
# at each corner comes from the arrivals at the chain's ends.
if { [corner_miss $gaps] > $tolerance && [corner_centre $gaps] > 0 && [llength $chain] > 0 } {
  set first [lindex $chain 0 1]
  set last [lindex $chain end 1]
  set chain_ss [expr { [get_property [get_pins $last/Y] arrival_max_rise] \
    - [get_property [get_pins $first/A] arrival_max_rise] }]
  set chain_ff [expr { ([get_property [get_pins $last/Y] arrival_min_rise] \
    - [get_property [get_pins $first/A] arrival_min_rise]) * $::env(CLOCK_BALANCE_FF_SCALE) }]
  if { $chain_ss <= 0.0 || $chain_ff <= 0.0 } {
    error [format "routed_clock_balance: the aclk chain from %s to %s takes %.1f ps at SS, %.1f at FF" \
      $first $last $chain_ss $chain_ff]
  }
  set per_cell [expr { ($chain_ss + $chain_ff) / 2.0 / [llength $chain] }]
  set count [expr { min([llength $chain], int(round([corner_centre $gaps] / $per_cell))) }]
  puts [format "routed_clock_balance: %.1f ps a cell at the centre, %d to take out" $per_cell $count]
  if { $count > 0 } {
    global_route -start_incremental
    foreach entry [lrange $chain 0 [expr { $count - 1 }]] {
      set cell [get_cells [lindex $entry 1]]
      if { [llength $cell] != 1 } {
        error "routed_clock_balance: [lindex $entry 1] is not one cell"
      }
      remove_buffers $cell
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set chain [lrange $chain $count end]
    set gaps [corner_gaps]
    corner_note "$count chain cells taken out" $gaps
  }
}

# aclk early: each master of CLOCK_BALANCE_ADD_CELLS is tried at the port,
# and the one with the smallest miss stays, if it is smaller than none
if { [corner_miss $gaps] > $tolerance && [corner_centre $gaps] < 0 && [llength $chain] > 0 } {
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
  set best_gaps $gaps
  foreach master $masters {
    if { $master ne [get_property [get_cells $name] ref_name] } {
      corner_swap [list $name] [list $master]
    }
    set trial [corner_gaps]
    corner_note "$master at the port" $trial
    if { [corner_miss $trial] < [corner_miss $best_gaps] } {
      set best $master
      set best_gaps $trial
    }
  }
  if { $best eq "" } {
    global_route -start_incremental
    remove_buffers [get_cells $name]
    global_route -end_incremental
    detailed_route {*}$::all_args
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  } else {
    if { $best ne [get_property [get_cells $name] ref_name] } {
      corner_swap [list $name] [list $best]
    }
    set chain [linsert $chain 0 [list [expr { [lindex $chain 0 0] + 1 }] $name]]
  }
  set gaps [corner_gaps]
  corner_note "[expr { $best eq "" ? "no cell" : $best }] kept at the port" $gaps
}

# aclk still late: chain cells take the faster CLOCK_BALANCE_FAST_CELL from
# the port on. The first swap gives the step at the centre, the rest that
# the centre holds follow in one pass, and a pass that does not lower the
# miss is undone.
set fast $::env(CLOCK_BALANCE_FAST_CELL)
set slow_cells {}
foreach entry $chain {
  if { [get_property [get_cells [lindex $entry 1]] ref_name] ne $fast } {
    lappend slow_cells [lindex $entry 1]
  }
}
set step ""
while { [corner_miss $gaps] > $tolerance && [corner_centre $gaps] > 0 && [llength $slow_cells] > 0 } {
  set count 1
  if { $step ne "" && $step > 0.0 } {
    set count [expr { max(1, min([llength $slow_cells], int(round([corner_centre $gaps] / $step)))) }]
  }
  set names [lrange $slow_cells 0 [expr { $count - 1 }]]
  set before [lmap name $names { get_property [get_cells $name] ref_name }]
  corner_swap $names [lrepeat $count $fast]
  set trial [corner_gaps]
  corner_note "$count chain cells as $fast" $trial
  if { [corner_miss $trial] >= [corner_miss $gaps] } {
    corner_swap $names $before
    set gaps [corner_gaps]
    corner_note "swap undone" $gaps
    break
  }
  set step [expr { ([corner_centre $gaps] - [corner_centre $trial]) / $count }]
  set gaps $trial
  set slow_cells [lrange $slow_cells $count end]
}

set clk_latency [routed_mean_latency clk]
set aclk_latency [routed_mean_latency aclk]
puts [format "routed_clock_balance: %d delay cells on aclk, mean latency clk %.1f ps, aclk %.1f ps at SS; aclk after clk %+.1f ps at SS, %+.1f ps at FF%s" \
  [llength $chain] $clk_latency $aclk_latency [lindex $gaps 0] [lindex $gaps 1] \
  [expr { [corner_miss $gaps] > $tolerance ? ", over the tolerance" : "" }]]
