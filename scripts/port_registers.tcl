# ============================================================================
# port_registers.tcl
# Distance of the texel cache port registers from the south edge
# ============================================================================

source $::env(FLOW_VARS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(PORT_DEF)
read_sdc $::env(PORT_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set limit $::env(PORT_REGISTER_REACH)

# Port registers
# A register belongs to the port when a fill_* input reaches its data or
# enable pin through logic alone, or when its output reaches a fill_*
# output through logic alone. Functional mode, so the scan paths and the
# test-mode reset bypass are held off by case analysis.
set registers {}
set problems {}
foreach port [get_ports fill_*] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set found 0
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set pin [get_property $path endpoint]
      set cells [get_cells -quiet -of_objects $pin]
      if {$cells eq ""} {
        lappend problems "$name reaches the output [get_full_name $pin] through logic alone"
        continue
      }
      dict lappend registers $cells "$name in"
      incr found
    }
  } else {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1000000 -unique_paths_to_endpoint]
    foreach path $paths {
      set pin [get_property $path startpoint]
      set cells [get_cells -quiet -of_objects $pin]
      if {$cells eq ""} {
        continue
      }
      dict lappend registers $cells "$name out"
      incr found
    }
  }
  if {$found == 0} {
    lappend problems "$name: no register found behind the port"
  }
}
if {[dict size $registers] == 0} {
  error "port_registers: no register found at the fill ports"
}

# Distance of each register's far edge from the core's south edge
set rows {}
foreach cell [dict keys $registers] {
  set name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  if {![$inst isPlaced]} {
    lappend problems "$name: not placed"
    continue
  }
  set top [expr {double([[$inst getBBox] yMax]) / $dbu}]
  lappend rows [list [expr {$top - $core_bottom}] $name [lsort -unique [dict get $registers $cell]]]
}
set rows [lsort -real -decreasing -index 0 $rows]

# Spare cells in the band join its group but are no port registers: their
# inputs are tied and their outputs open, so no fill port reaches them.
set spares_in_band 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] \
      && double([[$inst getBBox] yMax]) / $dbu - $core_bottom <= $limit} {
    incr spares_in_band
  }
}
set spare_registers 0
foreach cell [dict keys $registers] {
  if {[string match spare_* [get_full_name $cell]]} {
    lappend problems "[get_full_name $cell] is a spare cell on a port path"
    incr spare_registers
  }
}

set beyond 0
foreach row $rows {
  if {[lindex $row 0] > $limit} {
    incr beyond
  }
}
set largest [lindex $rows 0 0]

set report [open $::env(PORT_REPORT) w]
puts $report [format "Port registers: %d, largest distance from the south core edge %.2f um, %d beyond %.1f um" \
  [llength $rows] $largest $beyond $limit]
puts $report [format "Spare and tie cells within %.1f um of the south edge: %d, of them port registers: %d" \
  $limit $spares_in_band $spare_registers]
foreach problem [lrange $problems 0 19] {
  puts $report "  problem: $problem"
}
if {[llength $problems] > 20} {
  puts $report "  and [expr {[llength $problems] - 20}] more problems"
}
puts $report ""
puts $report "Farthest registers (distance of the top edge, um)"
foreach row [lrange $rows 0 19] {
  lassign $row distance name ports
  set shown [lrange $ports 0 2]
  if {[llength $ports] > 3} {
    lappend shown "+[expr {[llength $ports] - 3}] more"
  }
  puts $report [format "  %7.2f  %-60s %s" $distance $name [join $shown ", "]]
}
close $report

if {[llength $problems] > 0 || $beyond > 0} {
  error "port_registers: $beyond registers beyond $limit um, [llength $problems] problems"
}
puts "port_registers: pass"
