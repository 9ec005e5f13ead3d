# ============================================================================
# write_netlist.tcl
# Verilog netlist of one stage's database
# ============================================================================

read_db $::env(FLOW_ODB)

# Tap and other physical-only cells have no function and no Liberty model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP|CORE_ANTENNACELL)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLOW_VERILOG)
