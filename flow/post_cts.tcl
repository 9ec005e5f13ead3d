# ============================================================================
# post_cts.tcl
# SRAM gates and aclk on the tree, then timing repair
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Mean late arrival at the clock pins of a clock's flip-flops. With both
# corners loaded, the late arrival is the slow corner's.
proc mean_flop_latency { clock } {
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
    error "Clock $clock reaches no flip-flop"
  }
  return [expr { $sum / $count }]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# SRAM clock gates
# ============================================================================

# Each gate goes on the tree net, of the same polarity as the root, that
# brings its SRAM's clock SRAM_CLOCK_ADVANCE ahead of the mean flip-flop
# latency; nets close to the gate are preferred.
proc tree_nets { root } {
  set found {}
  set front [list [list $root 0]]
  while { [llength $front] > 0 } {
    set next {}
    foreach item $front {
      lassign $item net parity
      lappend found [list $net $parity]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        # The tree builder may build with clock inverters (CKINVDC) too
        if { ![regexp {^(BUF|INV|CKINV)} $master] } {
          continue
        }
        set flip [regexp {^(INV|CKINV)} $master]
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend next [list [$output getNet] [expr { $parity ^ $flip }]]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

set advance $::env(SRAM_CLOCK_ADVANCE)
foreach entry $::sram_clock_gates {
  lassign $entry gate_name root_name
  set gate [$block findInst $gate_name]
  set root [$block findNet $root_name]
  if { [llength [get_clocks -quiet $root_name]] != 1 } {
    error "SRAM gate $gate_name hangs on $root_name, which is no clock port"
  }
  set target [expr { [mean_flop_latency $root_name] - $advance }]
  set sram_pin [get_pins -of_objects [get_nets -of_objects [get_pins $gate_name/GCLK]] -filter "direction == input"]
  lassign [$gate getLocation] gate_x gate_y

  # Candidate nets with their arrival and distance from the gate
  set candidates {}
  foreach item [tree_nets $root] {
    lassign $item net parity
    set driver [$net getFirstOutput]
    if { $parity || $driver == "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend candidates [list $net [get_property [get_pins [$driver getName]] arrival_max_rise] \
      [expr { (abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu) }]]
  }

  # The gate and its wire to the SRAM take an unknown time, so the first
  # try aims at the target and the next ones correct by what was measured.
  set aim $target
  set used {}
  for { set try 0 } { $try < 4 } { incr try } {
    set best ""
    set best_score 1e9
    foreach candidate $candidates {
      lassign $candidate net arrival distance
      set score [expr { abs($arrival - $aim) + 0.2 * $distance }]
      if { $score < $best_score } {
        set best $candidate
        set best_score $score
      }
    }
    lassign $best net arrival distance
    if { [lsearch -exact $used $net] >= 0 } {
      break
    }
    lappend used $net
    set clock_iterm [$gate findITerm CLK]
    if { [$clock_iterm getNet] != "NULL" } {
      $clock_iterm disconnect
    }
    $clock_iterm connect $net
    estimate_parasitics -placement
    set sram_arrival [get_property $sram_pin arrival_max_rise]
    puts [format "post_cts: %-45s on %-24s net %6.1f, SRAM %6.1f, target %6.1f" $gate_name [$net getName] \
      $arrival $sram_arrival $target]
    if { abs($sram_arrival - $target) < $::env(CLOCK_BALANCE_TOLERANCE) } {
      break
    }
    set aim [expr { $arrival - ($sram_arrival - $target) }]
  }
}
estimate_parasitics -placement

# ============================================================================
# aclk against clk
# ============================================================================

# The SoC delivers aclk and clk aligned at the pins, and paths between the
# two are timed as synchronous. The aclk tree is short, so its root gets a
# chain of buffers until its flip-flops see the clk latency.
set clk_latency [mean_flop_latency clk]
set aclk_latency [mean_flop_latency aclk]
set delays 0
while { $clk_latency - $aclk_latency > $::env(CLOCK_BALANCE_TOLERANCE) } {
  if { $delays == $::env(CLOCK_BALANCE_MAX_CELLS) } {
    error [format "aclk is still %.1f ps ahead of clk after %d delay cells" \
      [expr { $clk_latency - $aclk_latency }] $delays]
  }
  insert_buffer -net aclk -buffer_cell $::env(ACLK_DELAY_CELL) \
    -buffer_name aclk_delay_$delays -net_name aclk_delay_$delays
  incr delays
  estimate_parasitics -placement
  set aclk_latency [mean_flop_latency aclk]
}
puts [format "post_cts: %d delay cells on aclk, mean latency clk %.1f ps, aclk %.1f ps" \
  $delays $clk_latency $aclk_latency]

# ============================================================================
# Gates of port registers
# ============================================================================

# Port budgets count from the mean flip-flop latency. A clock gate whose
# branch is shallower than the rest clocks its registers early, which takes
# the difference from every input path into them, so a gate that clocks a
# port register ahead of the mean gets delay cells on its clock input. The
# aim is the mean itself, without the tolerance, because after routing such
# small gated branches came out about 15 ps earlier against the mean than
# estimated here (runs 017 to 020).
proc gate_sinks { gate } {
  set sinks {}
  foreach item [tree_nets [[$gate findITerm GCLK] getNet]] {
    foreach iterm [[lindex $item 0] getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [$iterm getMTerm] == [$master findMTerm CLK] } {
        lappend sinks [$iterm getInst]
      }
    }
  }
  return $sinks
}

# Registers behind the budgeted ports; scan and reset pins have no budget
set budget_inputs [get_ports -filter "direction == input" {cmd_* res_* fill_* s_axi_*}]
set budget_outputs [get_ports -filter "direction == output" {cmd_* res_* fill_* s_axi_* irq}]
set port_registers {}
# Names are compared without the escapes that the database keeps
foreach register [get_fanout -from $budget_inputs -endpoints_only -only_cells] {
  dict set port_registers [string map {\\ ""} [get_full_name $register]] 1
}
foreach register [get_fanin -to $budget_outputs -startpoints_only -only_cells] {
  dict set port_registers [string map {\\ ""} [get_full_name $register]] 1
}

set gate_delays 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm GCLK] getNet] == "NULL" } {
    continue
  }
  set sinks [gate_sinks $gate]
  set ported 0
  foreach sink $sinks {
    if { [dict exists $port_registers [string map {\\ ""} [$sink getName]]] } {
      incr ported
    }
  }
  if { $ported == 0 } {
    continue
  }
  set clock [get_property [lindex [get_property [get_pins [$gate getName]/CLK] clocks] 0] name]
  set target [mean_flop_latency $clock]
  set pins [lmap sink $sinks { get_pins [$sink getName]/CLK }]
  set inserted ""
  for { set cells 0 } { $cells <= $::env(CLOCK_BALANCE_MAX_CELLS) } { incr cells } {
    set latency [expr { [tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins] }]
    if { $latency >= $target } {
      # A part may keep the latency nearest the mean instead (PORT_GATE_AIM
      # nearest), where a whole delay cell overshoots it by more than the
      # branch was ahead, which would add to the flip-flops' skew
      if { [info exists ::env(PORT_GATE_AIM)] && $::env(PORT_GATE_AIM) eq "nearest" && $inserted ne "" \
          && $latency - $target > $target - $ahead } {
        remove_buffers $inserted
        estimate_parasitics -placement
        incr cells -1
        incr gate_delays -1
        set latency $ahead
      }
      break
    }
    if { $cells == $::env(CLOCK_BALANCE_MAX_CELLS) } {
      error [format "post_cts: %s is still %.1f ps ahead after %d delay cells" [$gate getName] \
        [expr { $target - $latency }] $cells]
    }
    set ahead $latency
    set inserted [insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell $::env(CLOCK_DELAY_CELL) \
      -buffer_name gate_delay -net_name gate_delay]
    estimate_parasitics -placement
    incr gate_delays
  }
  puts [format "post_cts: %-45s %4d registers, %3d on ports, %d delay cells, latency %6.1f, target %6.1f" \
    [$gate getName] [llength $sinks] $ported $cells $latency $target]
}
puts "post_cts: $gate_delays delay cells before gates of port registers"

# ============================================================================
# Reset synchronizer pins
# ============================================================================

# In shift mode the synchronizers are bypassed, and each reset port is timed
# as an input at its synchronizer's first stage, with a hold check there.
# The flow repairs in functional mode, where that input has no hold check,
# so the D pin gets a fixed delay here, kept from later repair. The
# functional bound on the reset inputs has over 800 ps to spare.
# aresetn's second synchronizer, on clk, is timed alike.
set reset_pins {}
foreach pattern {u_core_reset.stage1_n* u_axi_reset.stage1_n* u_axi_reset.g_response.sample1_n*} {
  set first_stage [get_cells -quiet $pattern]
  if { [llength $first_stage] != 1 } {
    error "post_cts: expected one first stage $pattern, found [llength $first_stage]"
  }
  lappend reset_pins [get_full_name [get_pins -of_objects $first_stage -filter "name == D"]]
}
foreach name $reset_pins {
  for { set i 0 } { $i < $::env(RESET_DELAY_CELLS) } { incr i } {
    set_dont_touch [insert_buffer -load_pins [get_pins $name] -buffer_cell $::env(CLOCK_DELAY_CELL) \
      -buffer_name reset_delay -net_name reset_delay]
  }
}
puts "post_cts: $::env(RESET_DELAY_CELLS) delay cells before each of [llength $reset_pins] synchronizer first stages"
estimate_parasitics -placement

# ============================================================================
# Constraints and repair
# ============================================================================

# The port budgets refer to the mean clock arrival, which the SDC reads
# from the built tree, so it is sourced again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(REPAIR_SETTINGS_TCL)
repair_timing_helper

detailed_placement
check_placement -verbose

estimate_parasitics -placement
set ::env(TIMING_SUMMARY) $::env(REPORTS_DIR)/4_timing.txt
source $::env(TIMING_SUMMARY_TCL)
