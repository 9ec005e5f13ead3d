# ============================================================================
# read_band_report.tcl
# Cell use of the channels' read bands
# ============================================================================

source $::env(FLOW_VARS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM boxes, in um
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(SRAM_MASTER) } {
    continue
  }
  set box [$inst getBBox]
  lappend xs [expr { [$box xMin] / double($dbu) }]
  lappend ys [expr { [$box yMin] / double($dbu) }]
  set sram_width [expr { ([$box xMax] - [$box xMin]) / double($dbu) }]
  set sram_height [expr { ([$box yMax] - [$box yMin]) / double($dbu) }]
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]
if { [llength $xs] != 4 || [llength $ys] != 2 } {
  error "expected four SRAM columns of two, found x $xs and y $ys"
}

# Read pin span from the master's edge next to the other SRAM of the pair,
# which is the bottom edge of the unflipped upper one
set master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set read_top 0
foreach mterm [$master getMTerms] {
  if { ![string match {rd_out*} [$mterm getName]] } {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set read_top [expr { max($read_top, [$box yMax]) }]
    }
  }
}
set read_span [expr { $read_top / double($dbu) }]
set band_low [expr { [lindex $ys 0] + $sram_height - $read_span }]
set band_high [expr { [lindex $ys 1] + $read_span }]

# Reference channel, middle column, target channel
set regions [list \
  reference_channel [expr { [lindex $xs 0] + $sram_width }] [lindex $xs 1] \
  middle            [expr { [lindex $xs 1] + $sram_width }] [lindex $xs 2] \
  target_channel    [expr { [lindex $xs 2] + $sram_width }] [lindex $xs 3]]

set report [open $::env(FLOW_REPORT) w]
puts $report [format "read band y %.3f to %.3f um" $band_low $band_high]
puts $report [format "%-18s %8s %8s %10s %10s %6s" region x_low x_high band_um2 cells_um2 use]

foreach {name low high} $regions {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [string match {TAPCELL*} [$master getName]] \
         || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    if { $x >= $low && $x <= $high && $y >= $band_low && $y <= $band_high } {
      set used [expr { $used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    }
  }
  set area [expr { ($high - $low) * ($band_high - $band_low) }]
  puts $report [format "%-18s %8.2f %8.2f %10.1f %10.1f %5.1f%%" $name $low $high $area $used [expr { 100.0 * $used / $area }]]
}

close $report
