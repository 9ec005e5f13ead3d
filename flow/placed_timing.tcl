# ============================================================================
# placed_timing.tcl
# Setup at the slow corner of a placed database, clocks ideal
# ============================================================================

# Judges a floorplan at placement: the scan netlist with its clock gates,
# the functional SDC with its uncertainty and derates, and wires estimated
# from the placement. The scan enable is held off, as in functional mode.
source $::env(FLOW_VARS)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)
set ::clock_tree_built 0
unset -nocomplain ::env(SCAN_ENABLE_FREE)
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set lines {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set worst ""
  set failing 0
  set total 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 1e6 -sort_by_slack] {
    set end_clock [get_property $path endpoint_clock]
    if { $end_clock eq "" || [get_property $end_clock name] ne $name } {
      continue
    }
    set slack [get_property $path slack]
    if { $worst eq "" } {
      set worst $slack
      set worst_end [get_full_name [get_property $path endpoint]]
      set worst_start [get_full_name [get_property $path startpoint]]
    }
    if { $slack < 0 } {
      incr failing
      set total [expr { $total + $slack }]
    }
  }
  if { $worst eq "" } {
    error "placed_timing: no setup path ends at clock $name"
  }
  lappend lines [format "placed setup SS %-5s wns %8.1f tns %10.1f failing %5d  worst %s -> %s" \
    $name $worst $total $failing $worst_start $worst_end]
}
set stream [open $::env(FLOW_REPORT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
