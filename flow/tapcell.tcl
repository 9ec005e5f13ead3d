# ============================================================================
# tapcell.tcl
# Rows cut back from SRAM pin faces, then taps
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round($::env(SRAM_PIN_HALO) * $dbu) }]

# A row that touches an SRAM's top or bottom edge would have its rail under
# the macro's obstruction, so that row goes as well.
set row_height [expr { double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu }]
cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x 0 -halo_width_y $row_height

# Rows ending at a pin face are shortened by the halo, which leaves the
# pins' escape free of cells. The other faces keep rows up to the macro.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set pins_left 0
  set pins_right 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin xMin] == [$box xMin] } {
      set pins_left 1
    }
    if { [$pin xMax] == [$box xMax] } {
      set pins_right 1
    }
  }

  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax] } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set left [$row_box xMin]
    set right [$row_box xMax]
    if { $pins_left && $right <= [$box xMin] && $right > [$box xMin] - $halo } {
      set right [expr { $left + (([$box xMin] - $halo - $left) / $site_width) * $site_width }]
    } elseif { $pins_right && $left >= [$box xMax] && $left < [$box xMax] + $halo } {
      set left [expr { $right - (($right - [$box xMax] - $halo) / $site_width) * $site_width }]
    } else {
      continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    set y [$row_box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $left $y $orient HORIZONTAL \
      [expr { ($right - $left) / $site_width }] $site_width
  }
}

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 -halo_width_y $row_height
