# ============================================================================
# cts_prepare.tcl
# Clock wire values and SRAM gates held off the tree
# ============================================================================

# Clock wires are estimated on M5, whose resistance is a third of the
# platform's clock value.
set_wire_rc -clock -layer M5

# SRAM clock gates
# The tree builder would balance each SRAM behind its gate against the
# registers, which leaves every SRAM input about 50 ps short of hold at the
# fast corner. The gates' clock pins are taken off the clock net here and
# hung on the register tree after it is built, at an earlier point. Each
# gate is also moved beside its SRAM's clock pin, since the placer put some
# of them across the macro from it.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::sram_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_net [[$inst findITerm clk] getNet]
  if { $clock_net == "NULL" } {
    error "SRAM [$inst getName] has no clock"
  }
  set driver ""
  foreach iterm [$clock_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" || ![string match ICG* [[$driver getMaster] getName]] } {
    error "SRAM [$inst getName] is not clocked through a clock gate"
  }
  set box [$inst getBBox]
  set pin [[$inst findITerm clk] getBBox]
  set offset [expr { round(($::env(SRAM_PIN_HALO) + 0.5) * $dbu) }]
  if { [$pin xMin] == [$box xMin] } {
    set x [expr { [$box xMin] - $offset - [[$driver getMaster] getWidth] }]
  } else {
    set x [expr { [$box xMax] + $offset }]
  }
  $driver setLocation $x [$pin yMin]
  $driver setPlacementStatus PLACED

  set gate_clock [$driver findITerm CLK]
  set root [$gate_clock getNet]
  lappend ::sram_clock_gates [list [$driver getName] [$root getName]]
  $gate_clock disconnect
}
puts "cts_prepare: [llength $::sram_clock_gates] SRAM clock gates held off the tree"
