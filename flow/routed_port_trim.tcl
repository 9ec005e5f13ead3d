# ============================================================================
# routed_port_trim.tcl
# Surplus hold cells taken off the input ports' paths
# ============================================================================

# A hold cell on an input port's path is taken out where that path has less
# than PORT_TRIM_SETUP ps of setup and every path through the cell keeps
# PORT_TRIM_HOLD_MARGIN ps of hold without the cell's delay at the fast
# corner. Cells up or down the cone of one taken out wait for the next pass,
# so that no path loses two cells on one estimate. The changed nets are
# routed again and extracted after each pass.
set setup_target $::env(PORT_TRIM_SETUP)
set hold_margin $::env(PORT_TRIM_HOLD_MARGIN)

# Delay of a buffer at the fast corner, whose arrivals are the earliest
proc fast_delay { name } {
  set in [get_pins $name/A]
  set out [get_pins $name/Y]
  set rise [expr { [get_property $out arrival_min_rise] - [get_property $in arrival_min_rise] }]
  set fall [expr { [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall] }]
  return [expr { max($rise, $fall) }]
}

proc slow_delay { name } {
  set in [get_pins $name/A]
  set out [get_pins $name/Y]
  set rise [expr { [get_property $out arrival_max_rise] - [get_property $in arrival_max_rise] }]
  set fall [expr { [get_property $out arrival_max_fall] - [get_property $in arrival_max_fall] }]
  return [expr { max($rise, $fall) }]
}

set inputs [get_ports -filter "direction == input" {cmd_* res_* fill_*}]
set total 0
for { set pass 1 } { $pass <= $::env(PORT_TRIM_PASSES) } { incr pass } {
  set chosen {}
  set blocked {}
  foreach port $inputs {
    set best ""
    set best_delay 0.0
    foreach inst [get_fanout -from $port -only_cells] {
      set name [get_full_name $inst]
      if { ![string match hold* $name] || [dict exists $blocked $name] } {
        continue
      }
      set out [get_pins $name/Y]
      if { [get_property $out slack_max] >= $setup_target } {
        continue
      }
      if { [get_property $out slack_min] - [fast_delay $name] < $hold_margin } {
        continue
      }
      set delay [slow_delay $name]
      if { $delay > $best_delay } {
        set best $name
        set best_delay $delay
      }
    }
    if { $best eq "" } {
      continue
    }
    dict set chosen $best 1
    foreach inst [concat [get_fanout -from [get_pins $best/Y] -only_cells] \
        [get_fanin -to [get_pins $best/A] -only_cells]] {
      dict set blocked [get_full_name $inst] 1
    }
  }
  puts "routed_port_trim: pass $pass takes out [dict size $chosen] hold cells"
  if { [dict size $chosen] == 0 } {
    break
  }
  global_route -start_incremental
  remove_buffers [get_cells [dict keys $chosen]]
  global_route -end_incremental
  detailed_route {*}$::all_args
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  incr total [dict size $chosen]
}
puts "routed_port_trim: $total hold cells taken off input port paths"
