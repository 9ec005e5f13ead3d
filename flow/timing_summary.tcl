# ============================================================================
# timing_summary.tcl
# Setup and hold by clock and corner
# ============================================================================

# Writes one line per corner, clock and check to TIMING_SUMMARY: worst
# slack, total negative slack and failing endpoints, in ps. Hooks source
# this file after the stage's parasitics are set.
set summary_lines {}
foreach corner $::env(CORNERS) {
  foreach check { max min } {
    set worst [dict create]
    set total [dict create]
    set failing [dict create]
    foreach clock [all_clocks] {
      set name [get_property $clock name]
      dict set worst $name ""
      dict set total $name 0.0
      dict set failing $name 0
    }
    foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 1e6 -sort_by_slack] {
      set clock [get_property $path endpoint_clock]
      if { $clock == "" } {
        continue
      }
      set name [get_property $clock name]
      set slack [get_property $path slack]
      if { [dict get $worst $name] == "" || $slack < [dict get $worst $name] } {
        dict set worst $name $slack
      }
      if { $slack < 0 } {
        dict set total $name [expr { [dict get $total $name] + $slack }]
        dict incr failing $name
      }
    }
    foreach name [dict keys $worst] {
      set value [dict get $worst $name]
      lappend summary_lines [format "%-6s %-5s %-5s wns %9s tns %10.1f failing %6d" $corner $name \
        [expr { $check == "max" ? "setup" : "hold" }] \
        [expr { $value == "" ? "none" : [format %.1f $value] }] [dict get $total $name] [dict get $failing $name]]
    }
  }
}
set summary [join $summary_lines "\n"]
puts $summary
if { [info exists ::env(TIMING_SUMMARY)] } {
  set channel [open $::env(TIMING_SUMMARY) w]
  puts $channel $summary
  close $channel
}
