# ============================================================================
# check_place.tcl
# Constraints, macros and supplies of a placed database
# ============================================================================

source $::env(FLOW_VARS)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FLOW_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}
set failures 0

proc verdict { ok item detail } {
  upvar 1 lines lines failures failures
  lappend lines [format "%-4s  %-22s %s" [expr { $ok ? "PASS" : "FAIL" }] $item $detail]
  if { !$ok } {
    incr failures
  }
}

# ============================================================================
# Constraints
# ============================================================================

# The project's SDC is read again, since the flow's own copy is written
# back without the commands that matched nothing.
tee -quiet -variable sdc_log [list read_sdc $::env(FLOW_SDC)]
set unmatched {}
foreach line [split $sdc_log "\n"] {
  if { [regexp {not found|does nothing|matches nothing} $line] } {
    lappend unmatched [string trim $line]
  }
}
verdict [expr { [llength $unmatched] == 0 }] "sdc matches" \
  "[llength $unmatched] commands or objects of [file tail $::env(FLOW_SDC)] match nothing[expr { [llength $unmatched] ? ": [lindex $unmatched 0]" : "" }]"

tee -quiet -variable setup_log { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $setup_log -> unconstrained
set setup_lines [split $setup_log "\n"]
set first [string trim [lindex $setup_lines [expr { [lsearch -regexp $setup_lines {unconstrained endpoint}] + 1 }]]]
verdict [expr { $unconstrained == 0 }] "endpoints" \
  "$unconstrained unconstrained endpoints[expr { $unconstrained ? ", first $first" : "" }]"

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set problems {}
  if { ![$inst isFixed] } {
    lappend problems "not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
    || [$box yMax] > [$core yMax] } {
    lappend problems "outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend problems "off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend problems "overlaps [$other getName]"
    }
  }
  if { [llength $problems] > 0 } {
    lappend illegal "[$inst getName]: [join $problems {, }]"
  }
}
verdict [expr { [llength $macros] > 0 && [llength $illegal] == 0 }] "macros" \
  "[llength $macros] macros, [llength $illegal] illegal[expr { [llength $illegal] ? ": [lindex $illegal 0]" : "" }]"

# ============================================================================
# Supplies
# ============================================================================

# Read as the flow left it: a cell that the flow added without a supply
# connection is a fault here, not mended.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr { [llength $unconnected] == 0 }] "supply pins" \
  "[llength $unconnected] supply pins on no net[expr { [llength $unconnected] ? ": [lindex $unconnected 0]" : "" }]"

foreach net { VDD VSS } {
  set grid_ok [expr { ![catch { tee -quiet -variable grid_log [list check_power_grid -net $net -floorplanning] }] }]
  verdict $grid_ok "grid $net" [expr { $grid_ok ? "all shapes connected" : "disconnected: [string trim $grid_log]" }]
}

lappend lines [format "%-4s  check of %s" [expr { $failures ? "FAIL" : "PASS" }] [file tail $::env(FLOW_ODB)]]
set report [join $lines "\n"]
puts $report
set channel [open $::env(FLOW_REPORT) w]
puts $channel $report
close $channel
if { $failures } {
  exit 1
}
