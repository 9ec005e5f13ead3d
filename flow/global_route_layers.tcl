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
source $::env(REPAIR_SETTINGS_TCL)
