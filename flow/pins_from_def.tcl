# ============================================================================
# pins_from_def.tcl
# Port pins copied from a released pins-and-outline DEF
# ============================================================================

# Each signal pin of PINS_DEF is placed with its layer, shape and position,
# so the respun layout keeps the released abstract. A pin that the DEF does
# not hold, or one that lands elsewhere, stops the flow.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set stream [open $::env(PINS_DEF)]
set text [read $stream]
close $stream

regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_dbu
regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text

set released {}
foreach entry [split $pins_text ";"] {
  if { ![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $entry -> name] } {
    continue
  }
  if { [regexp {USE (POWER|GROUND)} $entry] } {
    continue
  }
  if { ![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2] ||
       ![regexp {(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N} $entry -> x y] } {
    error "pins_from_def: pin $name of $::env(PINS_DEF) has no single rectangle and N placement"
  }
  set scale [expr { double($dbu) / $def_dbu }]
  set width [expr { double($x2 - $x1) / $def_dbu }]
  set height [expr { double($y2 - $y1) / $def_dbu }]
  set centre_x [expr { ($x + ($x1 + $x2) / 2.0) / $def_dbu }]
  set centre_y [expr { ($y + ($y1 + $y2) / 2.0) / $def_dbu }]
  place_pin -pin_name $name -layer $layer -location [list $centre_x $centre_y] -pin_size [list $width $height]
  dict set released $name [list $layer \
    [expr { round(($x + $x1) * $scale) }] [expr { round(($y + $y1) * $scale) }] \
    [expr { round(($x + $x2) * $scale) }] [expr { round(($y + $y2) * $scale) }]]
}

# Read back every signal pin against the DEF
set moved 0
foreach bterm [$block getBTerms] {
  if { [lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0 } {
    continue
  }
  set name [$bterm getName]
  if { ![dict exists $released $name] } {
    error "pins_from_def: port $name is not in $::env(PINS_DEF)"
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { $boxes ne [list [dict get $released $name]] } {
    puts "pins_from_def: $name is at $boxes, released at [dict get $released $name]"
    incr moved
  }
}
if { $moved > 0 } {
  error "pins_from_def: $moved pins differ from $::env(PINS_DEF)"
}
puts "Pins: [dict size $released] placed from $::env(PINS_DEF)"
