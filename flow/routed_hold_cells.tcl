# ============================================================================
# routed_hold_cells.tcl
# Hold buffers swapped for delay cells on the routed design
# ============================================================================

# The repair after the tree pads hold with BUFx2 and BUFx4, because the
# platform bars the delay cells there. Letting them into that repair moves
# the hold cells in the read bands and overflows global routing, so they are
# swapped in here, in place, once the routed trees are even. Each buffer
# gets the delay cell of about its delay at FF and no more width: HB1xp67
# for BUFx2, HB2xp67 for BUFx4. The delay cells switch about half and a
# quarter of the energy, and the repair that follows mends any slack lost.
set swaps {
  BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R
  BUFx4_ASAP7_75t_R HB2xp67_ASAP7_75t_R
}

# A part may keep the buffers that drive a macro pin (HOLD_CELLS_KEEP_AT_MACROS).
# In a wide channel the last hold buffer before a write register's two
# wd_in pins drives a wire across the whole channel, and a delay cell there
# breaks the slew limit.
set keep_at_macros [expr { [info exists ::env(HOLD_CELLS_KEEP_AT_MACROS)] && $::env(HOLD_CELLS_KEEP_AT_MACROS) }]
proc drives_macro { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [[[$load getInst] getMaster] isBlock] } {
        return 1
      }
    }
  }
  return 0
}

set block [ord::get_db_block]
set swapped 0
set kept 0
global_route -start_incremental
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match hold* [$inst getName]] || ![dict exists $swaps $master] } {
    continue
  }
  if { $keep_at_macros && [drives_macro $inst] } {
    incr kept
    continue
  }
  if { ![replace_cell [$inst getName] [dict get $swaps $master]] } {
    error "routed_hold_cells: [$inst getName] kept $master"
  }
  incr swapped
}
global_route -end_incremental
detailed_route {*}$::all_args
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "routed_hold_cells: $swapped hold buffers swapped for delay cells, $kept kept at macro pins"
