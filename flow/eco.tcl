# ============================================================================
# eco.tcl
# Metal-only ECO on the spare cells of the routed block
# ============================================================================

source $::env(FLOW_VARS)
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set report_lines {}

proc note { line } {
  global report_lines
  lappend report_lines $line
  puts "eco: $line"
}

proc wire_state { block } {
  set state [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      dict set state [$net getName] [list [$wire getLength] [$wire length]]
    }
  }
  return $state
}

set start_wires [wire_state $block]

# ============================================================================
# Change list
# ============================================================================

# Statements, one a line:
#   spare   ROLE KIND near INSTANCE   nearest free spare of KIND
#   spare   ROLE KIND INSTANCE        that spare
#   connect ROLE/PIN PIN              spare input onto the net of PIN
#   connect ROLE/PIN PIN nearest      or onto its copy nearest the spare
#   move    PIN ROLE/PIN              cell inputs on PIN's net onto the spare output
#   rewire  PIN ROLE/PIN              that one cell input onto the spare output
#   reconnect PIN INSTANCE/PIN        that one cell input onto the net of a
#                                     placed cell's output, with no spare
set statements {}
set stream [open $::env(ECO_CHANGES)]
set number 0
foreach line [split [read $stream] \n] {
  incr number
  set words [regexp -all -inline {\S+} $line]
  if { [llength $words] == 0 || [string index [lindex $words 0] 0] eq "#" } {
    continue
  }
  lappend statements [list $number {*}$words]
}
close $stream

# ============================================================================
# Spares
# ============================================================================

set spare_pattern $::env(ECO_SPARE_PATTERN)

proc spare_kind { name } {
  global spare_pattern
  if { ![regexp "^${spare_pattern}$" $name -> kind] } {
    return ""
  }
  return $kind
}

proc is_free { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return 0
    }
  }
  return 1
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Names may be given as the RTL writes them, with the brackets of a
# generate index unescaped
proc find_instance { block name where } {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst eq "NULL" } {
    error "eco: $where: no instance $name"
  }
  return $inst
}

set free_spares [dict create]
foreach inst [$block getInsts] {
  set kind [spare_kind [$inst getName]]
  if { $kind ne "" && [is_free $inst] } {
    dict lappend free_spares $kind $inst
  }
}

set roles [dict create]
set units [$block getDbUnitsPerMicron]
foreach statement $statements {
  lassign $statement number verb role kind how anchor
  if { $verb ne "spare" } {
    continue
  }
  set where "line $number"
  if { [dict exists $roles $role] } {
    error "eco: $where: role $role given twice"
  }
  if { ![dict exists $free_spares $kind] || [llength [dict get $free_spares $kind]] == 0 } {
    error "eco: $where: no free spare of kind $kind"
  }
  set candidates [dict get $free_spares $kind]
  if { $how eq "near" } {
    lassign [centre [find_instance $block $anchor $where]] x y
    set chosen {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $candidates] {
      lassign [centre $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if { $chosen eq "" || $distance < [lindex $chosen 1] } {
        set chosen [list $inst $distance]
      }
    }
    lassign $chosen spare distance
    set distance [format %.2f [expr {double($distance) / $units}]]
  } else {
    set spare [find_instance $block $how $where]
    if { [lsearch -exact $candidates $spare] < 0 } {
      error "eco: $where: $how is not a free spare of kind $kind"
    }
    set distance -
  }
  dict set free_spares $kind [lsearch -all -inline -not -exact $candidates $spare]
  dict set roles $role $spare
  lassign [centre $spare] sx sy
  note [format "spare  %-10s %-6s %-28s %-22s %8.2f %8.2f  %s um" $role $kind [$spare getName] \
    [[$spare getMaster] getName] [expr {double($sx) / $units}] [expr {double($sy) / $units}] $distance]
}

# ============================================================================
# Pins and nets
# ============================================================================

# A pin is INSTANCE/PIN or ROLE/PIN, split at the last slash
proc find_pin { block reference where } {
  global roles
  set slash [string last / $reference]
  if { $slash < 1 } {
    error "eco: $where: $reference is not INSTANCE/PIN"
  }
  set owner [string range $reference 0 [expr {$slash - 1}]]
  set pin [string range $reference [expr {$slash + 1}] end]
  if { [dict exists $roles $owner] } {
    set inst [dict get $roles $owner]
  } else {
    set inst [find_instance $block $owner $where]
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "eco: $where: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# The net of a spare's output is made when it is first named
proc pin_net { block iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set name "eco_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create $block $name]
    connect_pin $iterm $net
    note "net    $name made for [pin_name $iterm]"
  }
  return $net
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# dont_touch is lifted around each edit, since spares carry it
set touched_nets [dict create]
proc connect_pin { iterm net } {
  global touched_nets
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list $old $net] {
    if { $other ne "NULL" } {
      dict set touched_nets [$other getName] $other
      set net_held([$other getName]) [$other isDoNotTouch]
      $other setDoNotTouch 0
    }
  }
  if { $old ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  foreach other [list $old $net] {
    if { $other ne "NULL" } {
      $other setDoNotTouch $net_held([$other getName])
    }
  }
  $inst setDoNotTouch $held
}

# Copies of a signal behind the kit's buffers and pairs of its inverters
set buffer_masters {^(BUFx|HB[0-9])}
set inverter_masters {^INVx}

proc signal_copies { net } {
  global buffer_masters inverter_masters
  set copies [list $net]
  set queue [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item current inverted
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp $buffer_masters $master] } {
        set next $inverted
      } elseif { [regexp $inverter_masters $master] } {
        set next [expr {1 - $inverted}]
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        set copy [$output getNet]
        if { ![$output isOutputSignal] || $copy eq "NULL" || [dict exists $seen [$copy getName]] } {
          continue
        }
        dict set seen [$copy getName] 1
        lappend queue [list $copy $next]
        if { $next == 0 } {
          lappend copies $copy
        }
      }
    }
  }
  return $copies
}

proc nearest_copy { net spare } {
  lassign [centre $spare] x y
  set best {}
  foreach copy [signal_copies $net] {
    foreach iterm [$copy getITerms] {
      lassign [centre [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if { $best eq "" || $distance < [lindex $best 1] } {
        set best [list $copy $distance]
      }
    }
  }
  return [lindex $best 0]
}

proc is_taken_spare_pin { iterm } {
  global roles
  return [expr {[lsearch -exact [dict values $roles] [$iterm getInst]] >= 0}]
}

# ============================================================================
# Edits
# ============================================================================

# The flow's routing layers and reserves, as for the release's routes
source $::env(ROUTE_LAYERS_TCL)
global_route -start_incremental

foreach statement $statements {
  lassign $statement number verb first second how
  set where "line $number"
  if { $verb eq "spare" } {
    continue
  }
  switch -- $verb {
    connect {
      set iterm [find_pin $block $first $where]
      if { ![is_taken_spare_pin $iterm] || ![$iterm isInputSignal] } {
        error "eco: $where: $first is not an input of a spare"
      }
      set old [$iterm getNet]
      set net [pin_net $block [find_pin $block $second $where]]
      if { $how eq "nearest" } {
        set net [nearest_copy $net [$iterm getInst]]
      } elseif { $how ne "" } {
        error "eco: $where: unknown word $how"
      }
      connect_pin $iterm $net
      note "pin    $first ([pin_name $iterm]) from [expr {$old eq "NULL" ? "-" : [$old getName]}] to [$net getName]"
    }
    move {
      set source [find_pin $block $first $where]
      set target [find_pin $block $second $where]
      if { ![is_taken_spare_pin $target] || ![$target isOutputSignal] } {
        error "eco: $where: $second is not an output of a spare"
      }
      set old [$source getNet]
      if { $old eq "NULL" } {
        error "eco: $where: $first is on no net"
      }
      set net [pin_net $block $target]

      # Scan inputs stay, so the chains keep their order
      set moved 0
      foreach iterm [$old getITerms] {
        if { ![$iterm isInputSignal] || [is_taken_spare_pin $iterm] || [[$iterm getMTerm] getName] eq "SI" } {
          continue
        }
        connect_pin $iterm $net
        note "pin    [pin_name $iterm] from [$old getName] to [$net getName]"
        incr moved
      }
      if { $moved == 0 } {
        error "eco: $where: no load to move on [$old getName]"
      }
    }
    rewire {
      set iterm [find_pin $block $first $where]
      set target [find_pin $block $second $where]
      if { [is_taken_spare_pin $iterm] || ![$iterm isInputSignal] } {
        error "eco: $where: $first is not a cell input"
      }
      if { ![is_taken_spare_pin $target] || ![$target isOutputSignal] } {
        error "eco: $where: $second is not an output of a spare"
      }
      set old [$iterm getNet]
      set net [pin_net $block $target]
      connect_pin $iterm $net
      note "pin    [pin_name $iterm] from [expr {$old eq "NULL" ? "-" : [$old getName]}] to [$net getName]"
    }
    reconnect {
      set iterm [find_pin $block $first $where]
      set target [find_pin $block $second $where]
      if { [is_taken_spare_pin $iterm] || [spare_kind [[$iterm getInst] getName]] ne "" || ![$iterm isInputSignal] } {
        error "eco: $where: $first is not an input of a placed cell"
      }
      if { [spare_kind [[$target getInst] getName]] ne "" || ![$target isOutputSignal] } {
        error "eco: $where: $second is not an output of a placed cell"
      }
      set old [$iterm getNet]
      set net [pin_net $block $target]
      if { $old eq $net } {
        error "eco: $where: $first is already on [$net getName]"
      }
      connect_pin $iterm $net
      note "pin    [pin_name $iterm] from [expr {$old eq "NULL" ? "-" : [$old getName]}] to [$net getName]"
    }
    default {
      error "eco: $where: unknown statement $verb"
    }
  }
}

# Every spare taken must drive a load
dict for {role spare} $roles {
  foreach iterm [$spare getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    set loads 0
    if { $net ne "NULL" } {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if { $loads == 0 } {
      error "eco: spare $role ([$spare getName]) drives nothing"
    }
  }
}

# ============================================================================
# Routing
# ============================================================================

dict for {name net} $touched_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# The new wires run among registers whose outputs are weak, such as the
# scan flip-flops' QN, so they keep a wider spacing than the layers' own
# to add little coupling to the paths beside them.
if { [info exists ::env(ECO_SPACING)] && $::env(ECO_SPACING) ne "" } {
  create_ndr -name eco_spacing -spacing $::env(ECO_SPACING)
  dict for {name net} $touched_nets {
    assign_ndr -ndr eco_spacing -net $name
  }
  note "rule   spacing $::env(ECO_SPACING) on the [dict size $touched_nets] nets"
}
note "nets   [dict size $touched_nets] with changed pins, their wires taken out: [lsort [dict keys $touched_nets]]"
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Nets left with a violation lose their wires and are routed once more, as
# a pin without an access point can stop the router on an untouched net.
proc violation_nets { path } {
  set stream [open $path]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
  close $stream
  return [lmap name $names {string range $name 4 end}]
}

set failing [violation_nets $drc_report]
if { [llength $failing] > 0 } {
  note "route  [llength $failing] nets with violations routed again: $failing"
  global_route -start_incremental
  foreach name $failing {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}
set violations [file size $drc_report]
note "route  violation report $drc_report, [expr {$violations == 0 ? "empty" : "not empty"}]"

# ============================================================================
# Fill
# ============================================================================

# No cell moved, so every gap is still filled and this must place none
set cells [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
global_connect
set filled [expr {[llength [$block getInsts]] - $cells}]
note "fill   $filled cells placed"

set end_wires [wire_state $block]
set rerouted 0
dict for {name state} $end_wires {
  if { ![dict exists $start_wires $name] || [dict get $start_wires $name] ne $state } {
    incr rerouted
  }
}
dict for {name state} $start_wires {
  if { ![dict exists $end_wires $name] } {
    incr rerouted
  }
}
note "nets   $rerouted with new, changed or lost wires"

# Routed length of each net whose pins changed, longest first
set lengths {}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  lappend lengths [list $name [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $units}]]
}
foreach entry [lsort -real -decreasing -index 1 $lengths] {
  note [format "length %-40s %8.2f um" {*}$entry]
}

set stream [open $::env(REPORTS_DIR)/eco_changes.txt w]
puts $stream [join $report_lines \n]
close $stream

if { $filled > 0 } {
  error "eco: fill placed $filled cells, so a gap was opened"
}
if { $violations > 0 } {
  error "eco: routing violations remain, see $drc_report"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
