# ============================================================================
# macros.tcl
# SRAM columns of the two footprint buffers
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]
set site_width [expr { double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu }]

# Eight SRAMs by footprint, half and bank
array unset srams
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {(ref|tgt)_buffer.*half([01])_(even|odd)} $name -> footprint half bank] } {
    error "Macro $name belongs to no footprint buffer"
  }
  if { [info exists srams($footprint$half$bank)] } {
    error "Macros [$srams($footprint$half$bank) getName] and $name both match $footprint half $half $bank"
  }
  set srams($footprint$half$bank) $inst
}
if { [array size srams] != 8 } {
  error "Found [array size srams] footprint SRAMs, not 8: [array names srams]"
}
set master [$srams(ref0even) getMaster]
set sram_width [expr { double([$master getWidth]) / $dbu }]
set sram_height [expr { double([$master getHeight]) / $dbu }]

# Column widths
source [file join [file dirname [info script]] columns.tcl]
set channel_min $::env(CHANNEL_WIDTH_MIN)
set middle_min $::env(MIDDLE_WIDTH_MIN)
lassign [column_widths [expr { $core_right - $core_left }] $sram_width $site_width] channel middle
puts [format "SRAM columns: core width %.3f um, channels %.3f um, middle %.3f um" \
  [expr { $core_right - $core_left }] $channel $middle]
if { $channel < $channel_min || $middle < $middle_min } {
  error [format "Columns do not fit: %.3f um of core width leaves channels of %.3f um (least %.1f) and a middle of %.3f um (least %.1f). Stand reference half 1 and target half 1 back to back and move the lanes above the SRAMs." \
    [expr { $core_right - $core_left }] $channel $channel_min $middle $middle_min]
}

# Vertical place of the columns
set row_height [expr { double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu }]
set column_height [expr { 2.0 * $sram_height }]
if { $column_height > $core_top - $core_bottom } {
  error "SRAM columns of $column_height um are taller than the core"
}
set column_bottom [column_bottom $core_bottom $core_top $column_height $row_height]

# Columns start on the site grid; the outer ones are flush with the core
proc on_sites { x } {
  upvar 1 core_left core_left site_width site_width
  return [expr { $core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width }]
}

# Columns west to east. Pins face the channel of their footprint, and the
# odd SRAM is flipped under the even one so that all read pins meet at
# mid-height.
set halo $::env(SRAM_PIN_HALO)
set columns [list \
  ref 0 $core_left east \
  ref 1 [on_sites [expr { $core_left + $sram_width + $channel }]] west \
  tgt 1 [on_sites [expr { $core_left + 2.0 * $sram_width + $channel + $middle }]] east \
  tgt 0 [on_sites [expr { $core_right - $sram_width }]] west]

foreach { footprint half x faces } $columns {
  if { $faces == "east" } {
    set orient(odd) R180
    set orient(even) MY
  } else {
    set orient(odd) MX
    set orient(even) R0
  }

  # The lower SRAM sits on a row edge where its pins also meet the M4
  # tracks; the upper one on the first track step above it.
  set y $column_bottom
  foreach bank { odd even } {
    set inst $srams($footprint$half$bank)
    for { set step 0 } { $step < 16 } { incr step } {
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient($bank)
      set box [$inst getBBox]
      if { $bank == "even" || [$box yMin] == round($y * $dbu) } {
        break
      }
      set y [expr { $y + $row_height }]
    }
    $inst setPlacementStatus FIRM
    if { abs([$box xMin] - round($x * $dbu)) > 0 } {
      error "[$inst getName] went to x [expr { double([$box xMin]) / $dbu }], not $x"
    }
    if { [$box yMin] < round($y * $dbu) || ($bank == "odd" && [$box yMin] != round($y * $dbu)) } {
      error "[$inst getName] went to y [expr { double([$box yMin]) / $dbu }], not $y"
    }
    # The SRAMs' M4 supply bars are wide metal, which keeps 0.072 um from
    # the next SRAM's bars, so the upper one stands that far above.
    set y [expr { double([$box yMax]) / $dbu + $::env(SRAM_STACK_GAP) }]

    # The halo is given on the master's sides and turns with the macro.
    set_macro_halo -macro_name [$inst getName] -halo [list $halo 0 0 0]
    puts [format "  %-40s %-4s at %9.3f %9.3f" [$inst getName] $orient($bank) \
      [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
  }
}
