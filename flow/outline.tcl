# ============================================================================
# outline.tcl
# Die and core sized from the netlist's cell area
# ============================================================================

if { [env_var_exists_and_non_empty KEEP_CELL_PATTERNS] } {
  source [file join [file dirname [info script]] keep_cells.tcl]
}

if { [env_var_exists_and_non_empty DIE_AREA] || [env_var_exists_and_non_empty CORE_AREA] } {
  puts "Outline frozen: die $::env(DIE_AREA), core $::env(CORE_AREA)"
  return
}

# Cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Core area, then die at the aspect ratio
set utilization $::env(OUTLINE_UTILIZATION)
set aspect $::env(OUTLINE_ASPECT)
set margin $::env(OUTLINE_MARGIN)
set core_target [expr { ($cell_area + $macro_area) / $utilization }]

# Die width over height is the aspect with both margins added back:
# aspect * h^2 + 2 * margin * (aspect - 1) * h - core = 0 for core height h.
set linear [expr { 2.0 * $margin * ($aspect - 1.0) }]
set core_height [expr { (-$linear + sqrt($linear * $linear + 4.0 * $aspect * $core_target)) / (2.0 * $aspect) }]

# Rows and sites
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

set core_height [expr { ceil($core_height / $row_height) * $row_height }]
set core_width [expr { $aspect * ($core_height + 2.0 * $margin) - 2.0 * $margin }]
set core_width [expr { round($core_width / $site_width) * $site_width }]
set die_width [expr { $core_width + 2.0 * $margin }]
set die_height [expr { $core_height + 2.0 * $margin }]
set die_aspect [expr { $die_width / $die_height }]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, aspect %.4f, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $die_aspect \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]

if { abs($die_aspect - $aspect) > 0.01 } {
  error "Outline aspect $die_aspect is more than 0.01 from $aspect"
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
