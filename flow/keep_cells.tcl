# ============================================================================
# keep_cells.tcl
# Cells and nets that no stage may change
# ============================================================================

# The metal revision field's tie cells, gates and ID decode net stay as
# synthesized, so that a metal-only change can move one gate input from its
# tie-low to its tie-high net. Without this the tie repair replaces the tie
# cells and drops the unloaded tie-high ones.
set block [ord::get_db_block]
set kept_cells 0
set kept_nets 0
foreach inst [$block getInsts] {
  foreach pattern $::env(KEEP_CELL_PATTERNS) {
    if { [string match $pattern [$inst getName]] } {
      $inst setDoNotTouch 1
      incr kept_cells
      break
    }
  }
}
foreach net [$block getNets] {
  foreach pattern $::env(KEEP_NET_PATTERNS) {
    if { [string match $pattern [$net getName]] } {
      $net setDoNotTouch 1
      incr kept_nets
      break
    }
  }
}
puts "Kept: $kept_cells cells and $kept_nets nets"
