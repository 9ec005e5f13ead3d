# ============================================================================
# routed_cleanup.tcl
# Buffers and inverters without a load taken out of the routed design
# ============================================================================

# The repairs leave a few inverters and buffers whose loads moved to other
# drivers. They drive nothing, so they are taken out, and the nets that fed
# them are routed again without the stub. Spare buffers and inverters drive
# nothing either and are kept, by their dont_touch.
proc unloaded_drivers { block } {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" || ![regexp {^(BUF|INV)x} [$master getName]] || [$inst isDoNotTouch] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set net [$iterm getNet]
      set loads 0
      if { $net ne "NULL" } {
        set loads [llength [$net getBTerms]]
        foreach other [$net getITerms] {
          if { [$other isInputSignal] } {
            incr loads
          }
        }
      }
      if { $loads == 0 } {
        lappend found $inst
      }
    }
  }
  return $found
}

# A cell taken out can leave its own driver without a load, so the search
# repeats until it finds none.
set block [ord::get_db_block]
set removed 0
set changed {}
global_route -start_incremental
for { set pass 0 } { $pass < 5 } { incr pass } {
  set unloaded [unloaded_drivers $block]
  if { [llength $unloaded] == 0 } {
    break
  }
  foreach inst $unloaded {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend nets $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach net $nets {
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
      } else {
        lappend changed [$net getName]
      }
    }
  }
}
global_route -end_incremental
if { $removed > 0 } {
  detailed_route {*}$::all_args
}
set kept 0
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] && [regexp {^(BUF|INV)x} [[$inst getMaster] getName]] } {
    incr kept
  }
}
puts "routed_cleanup: $removed buffers and inverters without a load taken out, [llength [lsort -unique $changed]] nets routed again, $kept dont_touch ones kept"
