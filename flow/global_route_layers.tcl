# ============================================================================
# global_route_layers.tcl
# Routing layers and capacity reserve of global routing
# ============================================================================

set_routing_layers -signal $::env(ROUTE_LOWEST_LAYER)-$::env(ROUTE_HIGHEST_LAYER)
set_routing_layers -clock $::env(ROUTE_LOWEST_CLOCK_LAYER)-$::env(ROUTE_HIGHEST_LAYER)

# The read bands carry the 1,024 SRAM read bits across the channels, which
# fills the horizontal layers there to about 80% of their tracks. M2 keeps
# most of the stock reserve for pin access in the rows; the layers above
# it keep a smaller one, as the SRAM pins are reached on M4 at the faces.
set_global_routing_layer_adjustment M2 $::env(ROUTING_RESERVE_M2)
set_global_routing_layer_adjustment M3-$::env(ROUTE_HIGHEST_LAYER) $::env(ROUTING_RESERVE_UPPER)

# Over the slice columns the scan flip-flops' own M2 pins and obstructions
# leave one or two M2 tracks a row, which their select cells need for pin
# access. The global router would count them as room for wires across the
# column and overflow there, so M2 is taken out of its count over the
# columns and the wires across them are planned on M4 and M6.
set slice_boxes {}
set stream [open $::env(RESULTS_DIR)/slice_sites.tsv]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] slice bit instance x y
  if {![dict exists $slice_boxes $slice]} {
    dict set slice_boxes $slice [list $x $y $x $y]
  }
  lassign [dict get $slice_boxes $slice] x0 y0 x1 y1
  dict set slice_boxes $slice [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] \
    [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
close $stream
dict for {slice box} $slice_boxes {
  lassign $box x0 y0 x1 y1
  set_global_routing_region_adjustment [list $x0 $y0 [expr {$x1 + 1.4}] [expr {$y1 + 0.27}]] \
    -layer M2 -adjustment $::env(ROUTING_RESERVE_SLICE)
}

# The repair after global routing takes the same settings as the others
# A part may keep vertical wires off a strip of GRT_FACE_KEEPOUT um inside
# the pin face of the SRAMs that GRT_FACE_SRAMS names, over their read band
# (the span of their rd_out pins). The gcell column at such a face carries
# horizontal wires on M6 alone, as M2 and M4 are the SRAM's there. Wires to
# the face's pins that run up or down over the SRAM just inside the face
# reach the pin by a hop on M6 through that column, beside the rotated
# outputs that cross the SRAM; on the strip those wires run in the channel
# instead and reach the pin on M4 from the west.
if { [info exists ::env(GRT_FACE_KEEPOUT)] && $::env(GRT_FACE_KEEPOUT) ne "" } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set strip [expr { round($::env(GRT_FACE_KEEPOUT) * $units) }]
  set strips 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set named 0
    foreach pattern $::env(GRT_FACE_SRAMS) {
      if { [string match $pattern $name] } {
        set named 1
      }
    }
    if { !$named } {
      continue
    }
    set box [$inst getBBox]
    set band_lo 1e12
    set band_hi -1e12
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if { ![string match {rd_out*} [[$iterm getMTerm] getName]] } {
        continue
      }
      lassign [$iterm getAvgXY] ok px py
      if { !$ok } {
        error "global_route_layers: no shape on $name/[[$iterm getMTerm] getName]"
      }
      set band_lo [expr { min($band_lo, $py) }]
      set band_hi [expr { max($band_hi, $py) }]
      set pin_x [expr { $pin_x + $px }]
      incr pins
    }
    if { $pins == 0 } {
      error "global_route_layers: $name has no rd_out pins"
    }
    # The face is the edge nearer the pins
    set pin_x [expr { $pin_x / $pins }]
    if { $pin_x - [$box xMin] < [$box xMax] - $pin_x } {
      set x0 [$box xMin]
      set x1 [expr { [$box xMin] + $strip }]
    } else {
      set x0 [expr { [$box xMax] - $strip }]
      set x1 [$box xMax]
    }
    set area [list [expr { double($x0) / $units }] [expr { double($band_lo) / $units }] \
      [expr { double($x1) / $units }] [expr { double($band_hi) / $units }]]
    foreach layer {M5 M7} {
      set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
    }
    lassign $area left bottom right top
    puts [format "global_route_layers: no M5 or M7 over %s, x %.2f to %.2f, y %.2f to %.2f um" $name \
      $left $right $bottom $top]
    incr strips
  }
  if { $strips == 0 } {
    error "global_route_layers: GRT_FACE_SRAMS ($::env(GRT_FACE_SRAMS)) names no SRAM"
  }
}

source $::env(REPAIR_SETTINGS_TCL)
