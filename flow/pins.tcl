# ============================================================================
# pins.tcl
# Port pins by edge, in bus order
# ============================================================================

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
spread_pins $south south $vertical $core_left $core_right

# West, north to south: command, scan, result
set west [ports_in_order {cmd_valid cmd_ready cmd_data* scan_en scan_mode scan_in* scan_out* \
  res_valid res_ready res_error res_tag* res_sum*}]
spread_pins $west west $horizontal $core_top $core_bottom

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
