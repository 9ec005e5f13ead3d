# ============================================================================
# view_timing.tcl
# Port timing of one Liberty view in a wrapper
# ============================================================================

# The block view alone, with the buffer cells that the constraints drive
# inputs by
source $::env(FLOW_VARS)
read_liberty $::env(VIEW_LIB)
foreach lib [lsearch -all -inline $::env([string toupper $::env(VIEW_CORNER)]_LIB_FILES) *INVBUF*] {
  read_liberty $lib
}
read_verilog $::env(VIEW_WRAPPER)
link_design $::env(VIEW_WRAPPER_TOP)

# The block's own functional constraints on the wrapper ports, with scan
# enable held at 0, as when the view was written
unset -nocomplain ::env(SCAN_ENABLE_FREE)
read_sdc $::env(VIEW_SDC)
write_sdc -digits 4 $::env(VIEW_SDC_OUT)

# The view already holds the block's derates, so none is applied on top.
# Clocks propagate, so each arc counts from the block's own clock pin.
foreach type {cell_delay net_delay} {
  set_timing_derate -early -$type 1.0
  set_timing_derate -late -$type 1.0
}
set_propagated_clock [all_clocks]

# ============================================================================
# Worst path of each port, setup and hold
# ============================================================================

set block $::env(VIEW_INSTANCE)
set out [open $::env(VIEW_TIMING) w]
puts $out "# port\tdirection\tpath\trole\tclock\tslack\tarrival\trequired\tlibrary\tclock_pin"
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if { $direction eq "input" } {
    set endpoint [get_pins $block/$name]
  } else {
    set endpoint $port
  }
  foreach path {max min} {
    set ends [find_timing_paths -to $endpoint -path_delay $path -group_path_count 1 -endpoint_path_count 1]
    if { [llength $ends] == 0 } {
      puts $out [join [list $name $direction $path - - - - - - -] "\t"]
      continue
    }
    foreach end $ends {
      set clock [$end target_clk]
      # A check at the block pin gives the view's constraint and the clock's
      # arrival at the block. An output's arrival starts at that clock pin.
      set library -
      set clock_pin -
      if { $direction eq "input" } {
        set library [sta::time_sta_ui [$end margin]]
        set clock_pin [sta::time_sta_ui [$end target_clk_delay]]
      }
      puts $out [join [list $name $direction $path [$end check_role] \
        [expr { $clock eq "NULL" ? "-" : [get_name $clock] }] \
        [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end data_arrival_time]] \
        [sta::time_sta_ui [$end data_required_time]] $library $clock_pin] "\t"]
    }
  }
}
close $out
puts "view_timing: [llength [get_ports *]] ports timed from $::env(VIEW_LIB)"
