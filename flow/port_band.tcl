# ============================================================================
# port_band.tcl
# Texel cache port registers held in a band at the south edge
# ============================================================================

namespace eval port_band {
  variable sequential {}
}

# Clocked cells: flip-flops and clock gates
proc port_band::is_sequential {inst} {
  variable sequential
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $sequential $name]} {
    dict set sequential $name [expr {[$master findMTerm CLK] ne "NULL"}]
  }
  return [dict get $sequential $name]
}

# Registers that a net reaches forward through logic alone
proc port_band::forward {net found_var seen_var} {
  upvar $found_var found
  upvar $seen_var seen
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      if {[is_sequential $inst]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          dict set found [$inst getName] $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# Registers that reach a net backward through logic alone
proc port_band::backward {net found_var seen_var} {
  upvar $found_var found
  upvar $seen_var seen
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      if {[is_sequential $inst]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
}

# ============================================================================
# Port registers
# ============================================================================

# Every register that a fill_* input reaches through logic, and every one
# whose output reaches a fill_* output through logic. The test-mode reset
# bypass is logic too, so the core reset synchronizer's second stage, which
# masks the handshake outputs, joins the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set found {}
set seen_forward {}
set seen_backward {}
set port_count 0
foreach bterm [$block getBTerms] {
  if {![string match fill_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "port_band: [$bterm getName] has no net"
  }
  incr port_count
  if {[$bterm getIoType] eq "INPUT"} {
    port_band::forward $net found seen_forward
  } else {
    port_band::backward $net found seen_backward
  }
}
if {$port_count == 0 || [dict size $found] == 0} {
  error "port_band: $port_count fill ports and [dict size $found] registers behind them"
}

# A synchronizer's first stage stays beside its second, so that the path
# between them, which resolves metastability, stays short.
dict for {name inst} $found {
  if {![regexp {^u_(core|axi)_reset\.stage2_n} $name]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [port_band::is_sequential [$iterm getInst]]} {
      dict set found [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}

# ============================================================================
# Band
# ============================================================================

# The band runs the width of the core from its south edge. Its height leaves
# the registers' top edges within PORT_REGISTER_REACH of that edge, less a
# row for legalization.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_top [expr {[$core yMin] + int($::env(PORT_BAND_HEIGHT) * $dbu)}]
set band_top [expr {[$core yMin] + (($band_top - [$core yMin]) / $row_height) * $row_height}]

set band_left [$core xMin]
set band_right [$core xMax]

# With the pins between the channels' centre lines, the band spans the same
# width, so that the capture registers stay under their pins.
if {[info exists ::env(FILL_PINS_BETWEEN_CHANNELS)] && $::env(FILL_PINS_BETWEEN_CHANNELS)} {
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set edges [lsort -unique -integer -index 0 $edges]
  if {[llength $edges] != 4} {
    error "port_band: [llength $edges] SRAM columns found, 4 expected"
  }
  set band_left [expr {([lindex $edges 0 1] + [lindex $edges 1 0]) / 2}]
  set band_right [expr {([lindex $edges 2 1] + [lindex $edges 3 0]) / 2}]
}

set region [odb::dbRegion_create $block port_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $band_left [$core yMin] $band_right $band_top
set group [odb::dbGroup_create $region port_band]
foreach name [lsort [dict keys $found]] {
  set inst [dict get $found $name]
  if {[$inst isFixed]} {
    error "port_band: $name is fixed already"
  }
  $group addInst $inst
}
puts [format "port_band: %d registers of %d fill ports held within %.2f um of the south core edge, x %.2f to %.2f um" \
  [dict size $found] $port_count [expr {double($band_top - [$core yMin]) / $dbu}] \
  [expr {double($band_left) / $dbu}] [expr {double($band_right) / $dbu}]]
