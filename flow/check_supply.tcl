# ============================================================================
# check_supply.tcl
# Supply connections of every cell and the grid
# ============================================================================

global_connect

set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      if { $unconnected < 10 } {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  error "$unconnected supply pins are on no net"
}

foreach net { VDD VSS } {
  check_power_grid -net $net -floorplanning
}
puts "Supply: every supply pin on a net, VDD and VSS grids connected"
