# ============================================================================
# scan_swap.tcl
# Replace plain flip-flops by scan flip-flops
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Classify registers
# The reset synchronizers go on the chains of their domains like every other
# flop; they are counted so that a renamed synchronizer stops the run. Any
# other register or latch without a scan twin stops it too.
set plain {}
set synchronizers {}
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] eq "BLOCK" || [$master findMTerm CLK] eq "NULL"} {
    continue
  }
  if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_} $master_name]} {
    lappend plain $inst
    if {[regexp {^u_(core|axi)_reset\.stage[12]_n} [$inst getName]]} {
      lappend synchronizers [$inst getName]
    }
  } elseif {![string match ICG* $master_name]} {
    lappend refused "[$inst getName] ($master_name)"
  }
}
if {[llength $synchronizers] != 4} {
  error "scan_swap: found [llength $synchronizers] reset synchronizer flip-flops, expected 4"
}
if {[llength $refused] > 0} {
  foreach line [lrange $refused 0 19] {
    puts "scan_swap: no scan twin for $line"
  }
  error "scan_swap: [llength $refused] registers have no scan twin"
}

# Rebuild each flop as SDFH
# SDFHx<n> is DFFHQNx<n> with a scan mux in front of D. The masters differ
# in their pins, so each flop is rebuilt under its own name.
array set swapped {}
set serial 0
foreach inst $plain {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  regsub {^DFFHQN} $master_name SDFH scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap: $name: no master $scan_name for $master_name"
  }

  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan_swap: $name has no pin $pin"
    }
    dict set nets $pin [$iterm getNet]
  }
  if {[dict get $nets CLK] eq "NULL" || [dict get $nets D] eq "NULL"} {
    error "scan_swap: $name has an open D or CLK"
  }
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  set location [$inst getLocation]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$scan_inst eq "NULL"} {
    error "scan_swap: could not create $name as $scan_name"
  }
  $scan_inst setOrient $orient
  $scan_inst setLocation [lindex $location 0] [lindex $location 1]
  $scan_inst setPlacementStatus $status

  # An unloaded QN still gets a net, because it carries the chain later.
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    while {[$block findNet "scan_qn_$serial"] ne "NULL"} {
      incr serial
    }
    set output [odb::dbNet_create $block "scan_qn_$serial"]
  }
  [$scan_inst findITerm D] connect [dict get $nets D]
  [$scan_inst findITerm CLK] connect [dict get $nets CLK]
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SE] connect $scan_enable

  # SI holds the flop's own output until the chains are stitched after
  # global placement, so it adds no pull to the placement.
  [$scan_inst findITerm SI] connect $output

  set key "$master_name -> $scan_name"
  if {[info exists swapped($key)]} {
    incr swapped($key)
  } else {
    set swapped($key) 1
  }
}

# Counts
puts "scan_swap: [llength $plain] flip-flops replaced by scan flip-flops"
foreach key [lsort [array names swapped]] {
  puts [format "scan_swap:   %-50s %6d" $key $swapped($key)]
}
puts "scan_swap: [llength $synchronizers] of them are reset synchronizer flip-flops"
if {[llength $plain] == 0} {
  error "scan_swap: no flip-flop found to replace"
}
