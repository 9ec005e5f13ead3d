# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by clock domain and location
# ============================================================================

namespace eval scan_stitch {
  variable block
  variable roots {}
}

# ============================================================================
# Helpers
# ============================================================================

proc scan_stitch::plain_name {name} {
  return [string map {\\ ""} $name]
}

proc scan_stitch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_stitch::loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Clock port behind a register's clock pin, through clock gates and buffers.
proc scan_stitch::clock_root {net} {
  variable roots
  set start $net
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $roots [$net getName]]} {
      set root [dict get $roots [$net getName]]
      break
    }
    lappend path [$net getName]
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set source [driver $net]
    if {$source eq ""} {
      error "scan_stitch: clock net [$start getName] has no driver at [$net getName]"
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock net [$start getName] passes through [$inst getName] ($master)"
    }
    if {$net eq "NULL"} {
      error "scan_stitch: clock net [$start getName] is open at [$inst getName]"
    }
  }
  if {$root eq ""} {
    error "scan_stitch: clock net [$start getName] reaches no port"
  }
  foreach name $path {
    dict set roots $name $root
  }
  return $root
}

# Remove buffers, inverters and tie cells that drive nothing any more.
proc scan_stitch::prune {net} {
  variable block
  if {[loads $net] > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set source [driver $net]
  if {$source eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$source getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB|INV|TIELO|TIEHI)} $master]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  puts "scan_stitch: removed [plain_name [$inst getName]] ($master), which drove [plain_name [$net getName]]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    prune $input
  }
}

# Serpentine over strips of the given width, west to east (direction 1) or
# east to west (-1). Each item is {inst x y}.
proc scan_stitch::serpentine {items strip direction} {
  set strips {}
  foreach item $items {
    set index [expr {int(floor([lindex $item 1] / $strip))}]
    dict lappend strips $index $item
  }
  set keys [lsort -integer [dict keys $strips]]
  if {$direction < 0} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -real -index 2 [dict get $strips $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }
  return $order
}

# ============================================================================
# Scan flops and ports
# ============================================================================

set scan_stitch::block [ord::get_db_block]
set block $scan_stitch::block
set dbu [$block getDbUnitsPerMicron]

# Width of a serpentine strip, in um
set strip_width 5.0

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] eq "BLOCK" || [$master findMTerm CLK] eq "NULL"} {
    continue
  }
  if {[string match SDFH* $master_name]} {
    if {![$inst isPlaced]} {
      error "scan_stitch: [$inst getName] is not placed"
    }
    lappend flops $inst
  } elseif {![string match ICG* $master_name]} {
    error "scan_stitch: [$inst getName] ($master_name) is not a scan flop"
  }
}
if {[llength $flops] == 0} {
  error "scan_stitch: no scan flop found"
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    error "scan_stitch: scan_in\[$chain\] has no scan_out\[$chain\]"
  }
}
if {$chain_count == 0 || [$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  error "scan_stitch: scan_in and scan_out ports do not pair up ($chain_count scan_in)"
}

# ============================================================================
# Clock domains
# ============================================================================

set domains {}
foreach inst $flops {
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend domains [scan_stitch::clock_root $clock] [list $inst $x $y]
}
if {[dict size $domains] > $chain_count} {
  error "scan_stitch: [dict size $domains] clock domains for $chain_count chains"
}

# Chains per domain in proportion to its flops, at least one each
set sizes {}
dict for {name items} $domains {
  lappend sizes [list $name [llength $items]]
}
set names [lmap entry [lsort -integer -decreasing -index 1 $sizes] {lindex $entry 0}]
set total [llength $flops]
set allotted 0
set shares {}
foreach name $names {
  set share [expr {double($chain_count) * [llength [dict get $domains $name]] / $total}]
  set count [expr {max(1, int(floor($share)))}]
  dict set shares $name [list $count $share]
  incr allotted $count
}
while {$allotted != $chain_count} {
  set pick ""
  set best 0
  foreach name $names {
    lassign [dict get $shares $name] count share
    set claim [expr {$allotted < $chain_count ? $share - $count : $count - $share}]
    if {($allotted > $chain_count && $count <= 1)} {
      continue
    }
    if {$pick eq "" || $claim > $best} {
      set pick $name
      set best $claim
    }
  }
  lassign [dict get $shares $pick] count share
  set step [expr {$allotted < $chain_count ? 1 : -1}]
  dict set shares $pick [list [expr {$count + $step}] $share]
  incr allotted $step
}

# The constraints time the last chain's ports against aclk
if {[lindex $names end] ne "aclk" || [lindex [dict get $shares aclk] 0] != 1} {
  error "scan_stitch: the last chain must be the only aclk chain"
}

# ============================================================================
# Chain order
# ============================================================================

# A domain is cut into horizontal bands of equal count, one band a chain.
# Each chain runs east through the lower half of its band and back west
# through the upper half, so that both ends lie on the west side with the
# scan ports.
set chains {}
set chain 0
foreach name $names {
  set count [lindex [dict get $shares $name] 0]
  set items [lsort -real -index 2 [dict get $domains $name]]
  set size [llength $items]
  set start 0
  for {set band 0} {$band < $count} {incr band} {
    set length [expr {$size / $count + ($band < $size % $count ? 1 : 0)}]
    set members [lrange $items $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set order [concat \
      [scan_stitch::serpentine [lrange $members 0 [expr {$half - 1}]] $strip_width 1] \
      [scan_stitch::serpentine [lrange $members $half end] $strip_width -1]]
    set order [lmap item $order {lindex $item 0}]

    # A synchronizer's first stage never drives a scan_out port, so that its
    # only timed load outside shift stays the second stage. It trades places
    # with the flop before it.
    set last [lindex $order end]
    if {[regexp {^u_(core|axi)_reset\.stage1_n} [$last getName]]} {
      set order [lreplace $order end-1 end $last [lindex $order end-1]]
    }
    dict set chains $chain [dict create domain $name order $order]
    incr chain
  }
}

# ============================================================================
# Stitching
# ============================================================================

set removed_ties 0
dict for {chain data} $chains {
  set order [dict get $data order]

  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $previous
  }

  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "scan_stitch: [$inst getName] has no QN net"
    }
  }

  # scan_out is tied low in the RTL: drop the tie and drive it from the chain.
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set old [$output_port getNet]
  if {$old ne "NULL"} {
    $output_port disconnect
    scan_stitch::prune $old
  }
  $output_port connect $previous
}

# ============================================================================
# Checks
# ============================================================================

# Walk each chain back from scan_out through QN and SI to scan_in. Every
# SDFH stage inverts, so a chain of odd length delivers scan_in inverted.
set seen {}
dict for {chain data} $chains {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set inversions 0
  while {1} {
    set reached ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$chain\]"} {
        set reached $bterm
      }
    }
    if {$reached ne ""} {
      break
    }
    set source [scan_stitch::driver $net]
    if {$source eq ""} {
      error "scan_stitch: chain $chain breaks at net [$net getName]"
    }
    set inst [$source getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] || [$source getMTerm] ne [[$inst getMaster] findMTerm QN]} {
      error "scan_stitch: chain $chain passes through [$inst getName]"
    }
    if {[dict exists $seen [$inst getName]]} {
      error "scan_stitch: [$inst getName] lies on two chains"
    }
    dict set seen [$inst getName] $chain
    incr length
    incr inversions
    set net [[$inst findITerm SI] getNet]
  }
  if {$length != [llength [dict get $data order]]} {
    error "scan_stitch: chain $chain walks $length stages, [llength [dict get $data order]] were stitched"
  }
  dict set chains $chain inversions $inversions
}
if {[dict size $seen] != [llength $flops]} {
  error "scan_stitch: [dict size $seen] of [llength $flops] scan flops are on a chain"
}

# ============================================================================
# Reports
# ============================================================================

set report [open "$::env(REPORTS_DIR)/scan_chains.rpt" w]
set table [open "$::env(RESULTS_DIR)/scan_chains.tsv" w]
set listing [open "$::env(RESULTS_DIR)/scan_chain_order.tsv" w]
puts $report "Scan chains: [llength $flops] scan flops in $chain_count chains"
set synchronizers {}
dict for {chain data} $chains {
  foreach inst [dict get $data order] {
    if {[regexp {^u_(core|axi)_reset\.stage[12]_n} [$inst getName]]} {
      lappend synchronizers "[scan_stitch::plain_name [$inst getName]] (chain $chain)"
    }
  }
}
puts $report "Reset synchronizer flops on the chains: [llength $synchronizers]"
foreach line $synchronizers {
  puts $report "  $line"
}
puts $report ""
puts $report [format "%-5s %-8s %6s %7s  %-40s %s" chain domain length invert first last]
puts $table "# chain\tdomain\tlength\tinversions\tscan_in\tscan_out\tfirst\tlast"
puts $listing "# chain\tposition\tinstance"
dict for {chain data} $chains {
  set order [dict get $data order]
  set first [scan_stitch::plain_name [[lindex $order 0] getName]]
  set last [scan_stitch::plain_name [[lindex $order end] getName]]
  set inversions [dict get $data inversions]
  puts $report [format "%-5d %-8s %6d %7s  %-40s %s" $chain [dict get $data domain] \
    [llength $order] [expr {$inversions % 2 ? "yes" : "no"}] $first $last]
  puts $table [join [list $chain [dict get $data domain] [llength $order] $inversions \
    "scan_in\[$chain\]" "scan_out\[$chain\]" $first $last] \t]
  set position 0
  foreach inst $order {
    puts $listing "$chain\t$position\t[scan_stitch::plain_name [$inst getName]]"
    incr position
  }
}
close $report
close $table
close $listing

foreach line [split [string trim [read [set stream [open "$::env(REPORTS_DIR)/scan_chains.rpt"]]]] \n] {
  puts "scan_stitch: $line"
}
close $stream

# Netlist for the shift simulation, without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP|CORE_ANTENNACELL)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical "$::env(RESULTS_DIR)/3_scan.v"
