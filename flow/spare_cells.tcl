# ============================================================================
# spare_cells.tcl
# Spare gate groups over every logic region
# ============================================================================

namespace eval spare_cells {
  variable levels {}
}

# ============================================================================
# Helpers
# ============================================================================

proc spare_cells::um {value} {
  variable dbu
  return [expr {double($value) / $dbu}]
}

# Free spans of a row level, as {x0 x1 origin step orient} in dbu, with the
# fixed cells and hard blockages cut out
proc spare_cells::free_spans {level} {
  variable levels
  set spans {}
  foreach segment [dict get $levels $level segments] {
    lassign $segment x0 x1 step orient
    set pieces [list [list $x0 $x1]]
    foreach taken [dict get $levels $level taken] {
      lassign $taken t0 t1
      set next {}
      foreach piece $pieces {
        lassign $piece p0 p1
        if {$t1 <= $p0 || $t0 >= $p1} {
          lappend next $piece
          continue
        }
        if {$t0 > $p0} {
          lappend next [list $p0 $t0]
        }
        if {$t1 < $p1} {
          lappend next [list $t1 $p1]
        }
      }
      set pieces $next
    }
    foreach piece $pieces {
      lappend spans [list {*}$piece $x0 $step $orient]
    }
  }
  return $spans
}

# ============================================================================
# Settings and masters
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set spare_cells::dbu [$block getDbUnitsPerMicron]
set dbu $spare_cells::dbu
set pitch $::env(SPARE_PITCH)

# Each group entry is MASTER:COUNT. The kind is the master's name up to its
# drive strength, in lower case (NAND2x1 gives nand2).
set group_cells {}
foreach entry $::env(SPARE_GROUP) {
  lassign [split $entry :] master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare_cells: no master $master_name"
  }
  if {![regexp {^([A-Z0-9]+?)x[p0-9]} $master_name -> kind]} {
    error "spare_cells: no kind in the name $master_name"
  }
  lappend group_cells [list [string tolower $kind] $master $count]
}
lassign $::env(SPARE_TIE) tie_name tie_port
set tie_master [$db findMaster $tie_name]
if {$tie_master eq "NULL"} {
  error "spare_cells: no tie master $tie_name"
}

# The spare flip-flop and clock gate must be the masters that the design
# uses, so that an ECO gets the same timing and scan behaviour.
set used {}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
foreach item $group_cells {
  set master [lindex $item 1]
  if {[$master findMTerm CLK] ne "NULL" && ![dict exists $used [$master getName]]} {
    error "spare_cells: the design has no [$master getName] to match"
  }
}

# ============================================================================
# Logic regions
# ============================================================================

# SRAM columns from west to east, each as {footprint x0 y0 x1 y1}
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![regexp {u_(ref|tgt)_buffer} [$inst getName] -> footprint]} {
    error "spare_cells: SRAM [$inst getName] belongs to no footprint"
  }
  set box [$inst getBBox]
  set key [$box xMin]
  if {[dict exists $columns $key]} {
    lassign [dict get $columns $key] footprint x0 y0 x1 y1
    dict set columns $key [list $footprint $x0 [expr {min($y0, [$box yMin])}] \
      $x1 [expr {max($y1, [$box yMax])}]]
  } else {
    dict set columns $key [list $footprint [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set columns [lmap key [lsort -integer [dict keys $columns]] {dict get $columns $key}]
if {[llength $columns] != 4} {
  error "spare_cells: [llength $columns] SRAM columns found, 4 expected"
}
set sram_bottom [tcl::mathfunc::min {*}[lmap column $columns {lindex $column 2}]]
set sram_top [tcl::mathfunc::max {*}[lmap column $columns {lindex $column 4}]]

set band_region [$block findRegion port_band]
set band_group [$block findGroup port_band]
if {$band_region eq "NULL" || $band_group eq "NULL"} {
  error "spare_cells: no port_band region and group"
}
set band [lindex [$band_region getBoundaries] 0]
set core [$block getCoreArea]

# The channels and the middle column lie between the SRAM columns, over
# their whole height, the read band too, since the groups take free sites
# of a routed design and leave the global route as it was. The south band
# reaches from the core edge to the SRAMs and holds the port band. The
# north band is split at the middle column's west edge: the command and
# result logic lies west of it, by its pins, and the AXI logic east of it.
set regions [list \
  south  [$core xMin] [$core yMin] [$core xMax] $sram_bottom \
  west   [$core xMin] $sram_top [lindex $columns 1 3] [$core yMax] \
  north  [lindex $columns 1 3] $sram_top [$core xMax] [$core yMax]]
foreach {name west east} [list \
  [lindex $columns 0 0]_channel [lindex $columns 0 3] [lindex $columns 1 1] \
  middle [lindex $columns 1 3] [lindex $columns 2 1] \
  [lindex $columns 3 0]_channel [lindex $columns 2 3] [lindex $columns 3 1]] {
  lappend regions $name $west $sram_bottom $east $sram_top
}

# ============================================================================
# Rows and obstacles
# ============================================================================

foreach row [$block getRows] {
  set box [$row getBBox]
  set level [$box yMin]
  if {![dict exists $spare_cells::levels $level]} {
    dict set spare_cells::levels $level [dict create segments {} taken {}]
  }
  dict with spare_cells::levels $level {
    lappend segments [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set level_list [lsort -integer [dict keys $spare_cells::levels]]

# Every placed cell and hard blockage. The groups go into free sites of the
# routed design, so that no cell moves and the placement, tree and routes
# stay as they are.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getMaster] getType] ne "BLOCK"} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstacles [$blockage getBBox]
  }
}
foreach box $obstacles {
  foreach level $level_list {
    if {$level < [$box yMax] && $level + $row_height > [$box yMin]} {
      dict with spare_cells::levels $level {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Cell area of the routed placement in bins of ten rows, fixed cells
# included, to find the emptiest spot of each tile
set bin [expr {10 * $row_height}]
set load {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
  dict incr load $key [expr {[$box dx] * [$box dy]}]
}

# ============================================================================
# Groups
# ============================================================================

# The cells of a group with its tie cell, widest first
set cells {}
foreach item $group_cells {
  lassign $item kind master count
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list $kind $index $master]
  }
}
lappend cells [list tie 0 $tie_master]
set cells [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}
}}} $cells]

global_route -start_incremental
set table [open $::env(RESULTS_DIR)/spare_cells.tsv w]
puts $table "# group\tregion\tkind\tinstance\tmaster\tx_um\ty_um"
set group_count 0
set spare_count 0
set largest_shift 0.0
foreach {region x0 y0 x1 y1} $regions {
  set columns_across [expr {max(1, int(ceil(($x1 - $x0) / ($pitch * $dbu))))}]
  set rows_across [expr {max(1, int(ceil(($y1 - $y0) / ($pitch * $dbu))))}]

  for {set column 0} {$column < $columns_across} {incr column} {
    for {set row 0} {$row < $rows_across} {incr row} {
      set group "${region}_${column}_${row}"
      set target_x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns_across}]
      set target_y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows_across}]

      # A group whose centre falls in the port band stays wholly inside it
      # and joins its group.
      set in_band [expr {$target_x >= [$band xMin] && $target_x <= [$band xMax] \
        && $target_y >= [$band yMin] && $target_y <= [$band yMax]}]

      # The group aims at the emptiest spot within a quarter pitch of the
      # tile centre, judged over three bins a side, where free sites are
      # likeliest. A micron of distance weighs as much as half a square
      # micron of cells.
      set reach [expr {int($pitch * $dbu / 4 / $bin)}]
      set best_score ""
      for {set i [expr {-$reach}]} {$i <= $reach} {incr i} {
        for {set j [expr {-$reach}]} {$j <= $reach} {incr j} {
          set x [expr {$target_x + $i * $bin}]
          set y [expr {$target_y + $j * $bin}]
          if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            continue
          }
          if {$in_band && ($y < [$band yMin] || $y > [$band yMax])} {
            continue
          }
          set column_bin [expr {int($x) / $bin}]
          set row_bin [expr {int($y) / $bin}]
          set area 0
          for {set a -1} {$a <= 1} {incr a} {
            for {set b -1} {$b <= 1} {incr b} {
              set key [list [expr {$column_bin + $a}] [expr {$row_bin + $b}]]
              if {[dict exists $load $key]} {
                incr area [dict get $load $key]
              }
            }
          }
          set score [expr {double($area) / ($dbu * $dbu) + 0.5 * hypot($x - $target_x, $y - $target_y) / $dbu}]
          if {$best_score eq "" || $score < $best_score} {
            set best_score $score
            set aim_x $x
            set aim_y $y
          }
        }
      }
      set target_x $aim_x
      set target_y $aim_y

      # Tie cell and its net
      set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie"]
      set low [odb::dbNet_create $block "spare_${group}_low"]
      [$tie findITerm $tie_port] connect $low
      $tie setDoNotTouch 1

      # Each cell takes the free site nearest the aim, the widest first, so
      # that a group stays together where the rows leave room and spreads
      # over the nearest gaps where they do not
      foreach cell $cells {
        lassign $cell kind index master
        set width [$master getWidth]
        set best ""
        foreach level [lsort -command [list apply {{aim a b} {
            expr {abs($a - $aim) < abs($b - $aim) ? -1 : abs($a - $aim) > abs($b - $aim) ? 1 : 0}
          }} $target_y] $level_list] {
          set y_cost [expr {abs($level + $row_height / 2.0 - $target_y)}]
          if {$best ne "" && $y_cost >= $best_cost} {
            break
          }
          if {$level < $y0 || $level + $row_height > $y1} {
            continue
          }
          if {$in_band && ($level < [$band yMin] || $level + $row_height > [$band yMax])} {
            continue
          }
          foreach span [spare_cells::free_spans $level] {
            lassign $span low_x high_x origin step orient
            set left [expr {max($low_x, $x0)}]
            set right [expr {min($high_x, $x1) - $width}]
            set left [expr {$origin + int(ceil(double($left - $origin) / $step)) * $step}]
            set right [expr {$origin + int(floor(double($right - $origin) / $step)) * $step}]
            if {$right < $left} {
              continue
            }
            set x [expr {$origin + int(round(($target_x - $width / 2.0 - $origin) / $step)) * $step}]
            set x [expr {min(max($x, $left), $right)}]
            set cost [expr {abs($x + $width / 2.0 - $target_x) + $y_cost}]
            if {$best eq "" || $cost < $best_cost} {
              set best [list $x $level $orient]
              set best_cost $cost
            }
          }
        }
        if {$best eq ""} {
          error "spare_cells: no room for $kind of group $group near ([format %.2f [spare_cells::um $target_x]],\
            [format %.2f [spare_cells::um $target_y]]) um"
        }
        set largest_shift [expr {max($largest_shift, [spare_cells::um $best_cost])}]
        lassign $best x level orient

        if {$kind eq "tie"} {
          set inst $tie
        } else {
          set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_${index}"]

          # The flip-flop's clock is tied low like its other inputs. A leaf
          # of the tree would change that leaf's latency, and with it the
          # release's hold and port timing; the ECO that uses the
          # flip-flop wires its clock to the leaf that its logic needs.
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $low
            }
          }
          $inst setDoNotTouch 1
          incr spare_count
          puts $table [join [list $group $region $kind "spare_${group}_${kind}_${index}" [$master getName] \
            [format %.3f [spare_cells::um $x]] [format %.3f [spare_cells::um $level]]] \t]
        }
        $inst setOrient $orient
        $inst setLocation $x $level
        $inst setPlacementStatus PLACED
        if {$in_band} {
          $band_group addInst $inst
        }
        dict with spare_cells::levels $level {
          lappend taken [list $x [expr {$x + $width}]]
        }
      }

      # The net is held only once every input is on it, as the database
      # refuses connections to a dont_touch net.
      $low setDoNotTouch 1
      incr group_count
    }
  }
}
close $table

global_connect
global_route -end_incremental
detailed_route {*}$::all_args
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spare_cells: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
puts [format "spare_cells: %d groups, %d spare cells and %d tie cells on a %.1f um grid, at most %.2f um from their aim" \
  $group_count $spare_count $group_count $pitch $largest_shift]
