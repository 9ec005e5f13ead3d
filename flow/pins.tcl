# ============================================================================
# pins.tcl
# Port pins by edge, in bus order
# ============================================================================

# A respin keeps the released pins
if { [info exists ::env(PINS_DEF)] && $::env(PINS_DEF) ne "" } {
  source [file join [file dirname [info script]] pins_from_def.tcl]
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]

# Hooks run inside a proc, so what the procs below share is global.
set ::signal_ports {}
array unset ::placed_ports
foreach bterm [$block getBTerms] {
  if { [lsearch -exact {POWER GROUND} [$bterm getSigType]] < 0 } {
    lappend ::signal_ports [$bterm getName]
  }
}

# Ports whose names match the patterns, in pattern order, then bus index
proc ports_in_order { patterns } {
  set ordered {}
  foreach pattern $patterns {
    set matches {}
    foreach name $::signal_ports {
      if { [string match $pattern $name] && ![info exists ::placed_ports($name)] } {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend matches [list $name $index]
        set ::placed_ports($name) 1
      }
    }
    foreach match [lsort -integer -index 1 $matches] {
      lappend ordered [lindex $match 0]
    }
  }
  return $ordered
}

# Even spread between two points along an edge; place_pin snaps to a free track
proc spread_pins { names edge layer from to } {
  set die_top [expr { double([[[ord::get_db_block] getDieArea] yMax]) \
    / [[ord::get_db_block] getDbUnitsPerMicron] }]
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set pitch [expr { ($to - $from) / $count }]
  set track [expr { double([[[ord::get_db_tech] findLayer $layer] getPitch]) \
    / [[ord::get_db_block] getDbUnitsPerMicron] }]
  if { abs($pitch) < 2.0 * $track } {
    error "[llength $names] pins on the $edge edge leave [format %.3f [expr { abs($pitch) }]] um each, under two $layer tracks"
  }
  for { set i 0 } { $i < $count } { incr i } {
    set along [expr { $from + ($i + 0.5) * $pitch }]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $die_top] }
      west { set location [list 0 $along] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -force_to_die_boundary
  }
}

set horizontal $::env(PIN_LAYER_HORIZONTAL)
set vertical $::env(PIN_LAYER_VERTICAL)

# South: texel cache, request and control in the middle of the return data
set return_low {}
set return_high {}
foreach name [ports_in_order {fill_rsp_data*}] {
  regexp {\[(\d+)\]$} $name -> index
  if { $index < 256 } {
    lappend return_low $name
  } else {
    lappend return_high $name
  }
}
set south [concat $return_low \
  [ports_in_order {fill_req_valid fill_req_ready fill_req_surface* fill_req_x* fill_req_y*}] \
  [ports_in_order {fill_rsp_valid fill_rsp_ready fill_rsp_error}] $return_high]
set south_from $core_left
set south_to $core_right

# A part may hold the texel cache pins between the centre lines of the two
# channels, where each return bit is about as far from both footprints'
# write registers. The columns are not placed yet, so their widths are
# worked out as the macro script will.
if { [info exists ::env(FILL_PINS_BETWEEN_CHANNELS)] && $::env(FILL_PINS_BETWEEN_CHANNELS) } {
  source [file join [file dirname [info script]] columns.tcl]
  set sram_width 0.0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set sram_width [expr { double([[$inst getMaster] getWidth]) / $dbu }]
      break
    }
  }
  set site_width [expr { double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu }]
  lassign [column_widths [expr { $core_right - $core_left }] $sram_width $site_width] channel middle
  set south_from [expr { $core_left + $sram_width + $channel / 2.0 }]
  set south_to [expr { $core_right - $sram_width - $channel / 2.0 }]
}
spread_pins $south south $vertical $south_from $south_to

# West, north to south: command, scan, result
set west [ports_in_order {cmd_valid cmd_ready cmd_data* scan_en scan_mode scan_in* scan_out* \
  res_valid res_ready res_error res_tag* res_sum*}]

# A part may keep the west pins clear of the SRAMs' read band, with the
# command and scan pins above it and the result pins below it, so that the
# nets of neither port cross the reference channel's read column. The band
# is worked out from the SRAM's read pins as the macro script will place
# it, with a row step to spare either side.
if { [info exists ::env(WEST_PINS_CLEAR_READ_BAND)] && $::env(WEST_PINS_CLEAR_READ_BAND) } {
  source [file join [file dirname [info script]] columns.tcl]
  set master ""
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set master [$inst getMaster]
      break
    }
  }
  set sram_height [expr { double([$master getHeight]) / $dbu }]
  set read_top 0
  foreach mterm [$master getMTerms] {
    if { [string match {rd_out*} [$mterm getName]] } {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set read_top [expr { max($read_top, double([$box yMax]) / $dbu) }]
        }
      }
    }
  }
  set row_height [expr { double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu }]
  set column_height [expr { 2.0 * $sram_height }]
  set bottom [column_bottom $core_bottom $core_top $column_height $row_height]
  set middle [expr { $bottom + $sram_height + $::env(SRAM_STACK_GAP) / 2.0 }]
  set band_low [expr { $middle - $read_top - 4.0 * $row_height }]
  set band_high [expr { $middle + $read_top + 8.0 * $row_height }]
  set split [lsearch -glob $west res_*]
  spread_pins [lrange $west 0 [expr { $split - 1 }]] west $horizontal $core_top $band_high
  spread_pins [lrange $west $split end] west $horizontal $band_low $core_bottom
  puts [format "Pins: west pins clear of y %.2f to %.2f um" $band_low $band_high]
} else {
  spread_pins $west west $horizontal $core_top $core_bottom
}

# North: clocks and resets at the centre, AXI write channel west of them,
# read channel and interrupt east
set centre [expr { ($core_left + $core_right) / 2.0 }]
set clock_ports [ports_in_order {aresetn aclk clk rst_n}]
spread_pins $clock_ports north $vertical [expr { $centre - 2.5 }] [expr { $centre + 1.5 }]
set axi_write [ports_in_order {s_axi_awvalid s_axi_awready s_axi_awaddr* s_axi_wvalid s_axi_wready \
  s_axi_wdata* s_axi_wstrb* s_axi_bvalid s_axi_bready s_axi_bresp*}]
spread_pins $axi_write north $vertical $core_left [expr { $centre - 4.0 }]
set axi_read [ports_in_order {s_axi_arvalid s_axi_arready s_axi_araddr* s_axi_rvalid s_axi_rready \
  s_axi_rdata* s_axi_rresp* irq}]
spread_pins $axi_read north $vertical [expr { $centre + 4.0 }] $core_right

set unplaced {}
foreach name $::signal_ports {
  if { ![info exists ::placed_ports($name)] } {
    lappend unplaced $name
  }
}
if { [llength $unplaced] > 0 } {
  error "Ports with no edge: $unplaced"
}
puts "Pins: [llength $south] south, [llength $west] west, [expr { [llength $clock_ports] + [llength $axi_write] + [llength $axi_read] }] north"
