# ============================================================================
# view_pins.tcl
# Pin shapes of the abstract LEF, read as the SoC
# ============================================================================

# Kit LEFs without the SRAM, which the abstract must not need
source $::env(FLOW_VARS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  if { ![string match *$::env(SRAM_MASTER)* $lef] } {
    read_lef $lef
  }
}
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
if { $master eq "NULL" } {
  error "$::env(VIEW_LEF) has no macro $::env(DESIGN_NAME)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# One line a pin shape, in um
set out [open $::env(VIEW_PINS) w]
puts $out "# macro\t[$master getName]\t[expr { double([$master getWidth]) / $dbu }]\t[expr { double([$master getHeight]) / $dbu }]\t[$master getType]"
puts $out "# pin\tdirection\tuse\tlayer\txmin\tymin\txmax\tymax"
foreach mterm [$master getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { $layer eq "NULL" } {
        continue
      }
      puts $out [join [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [$layer getName] \
        [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
        [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]] "\t"]
      incr shapes
    }
  }
  if { $shapes == 0 } {
    puts $out [join [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] - - - - -] "\t"]
  }
}
close $out
puts "view_pins: [llength [$master getMTerms]] pins of [$master getName] written to $::env(VIEW_PINS)"
