# ============================================================================
# tapcell.tcl
# Rows cut back from SRAM faces, then taps
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round($::env(SRAM_PIN_HALO) * $dbu) }]

# A row that touches an SRAM's top or bottom edge would have its rail under
# the macro's obstruction, so that row goes as well.
set row_height [expr { double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu }]
cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x 0 -halo_width_y $row_height

# Rows ending at an SRAM face are shortened: by the pin halo at a pin
# face, which leaves the pins' escape free of cells, and by the side halo at
# a face without pins. The M1 and M2 rails follow the rows, and a rail that
# ends on the edge of the macro's M1 to M4 obstruction breaks the spacing
# rules there. Rows that start or end within a row of the macro's top or
# bottom edge are cut back too, since their rail passes its corner. Faces
# on the core edge need nothing.
set side_halo [expr { round($::env(SRAM_SIDE_HALO) * $dbu) }]
set row_margin [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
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
  set halo_left [expr { $pins_left ? $halo : $side_halo }]
  set halo_right [expr { $pins_right ? $halo : $side_halo }]

  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMax] <= [$box yMin] - $row_margin || [$row_box yMin] >= [$box yMax] + $row_margin } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set left [$row_box xMin]
    set right [$row_box xMax]
    if { [$box xMin] > [$core xMin] && $right <= [$box xMin] && $right > [$box xMin] - $halo_left } {
      set right [expr { $left + (([$box xMin] - $halo_left - $left) / $site_width) * $site_width }]
    } elseif { [$box xMax] < [$core xMax] && $left >= [$box xMax] && $left < [$box xMax] + $halo_right } {
      set left [expr { $right - (($right - [$box xMax] - $halo_right) / $site_width) * $site_width }]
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
