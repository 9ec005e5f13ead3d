# ============================================================================
# eco_map.tcl
# Maps a logic change onto the nearest free spares
# ============================================================================

source $::env(FLOW_VARS)
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ============================================================================
# Description
# ============================================================================

# Statements, one a line:
#   input NAME port PORT          the port's signal behind its input buffer
#   input NAME pin INSTANCE/PIN   the signal on an output pin, or a copy of it
#   gate  NAME KIND IN...         a spare of KIND, inputs in pin order
#   tap   NAME KIND INPUT         a one-input spare of KIND as near a pin of
#                                 the input's net as any, so that the net
#                                 gains only a short stub
#   value HEX                     the constant of the bits statement
#   bits  KIND SIGNAL REGISTER    a spare of KIND into the data input of each
#                                 REGISTER[i] whose bit i of the value is 1,
#                                 inputs: the old data and SIGNAL
set inputs [dict create]
set gates {}
set gate_kind [dict create]
set gate_inputs [dict create]
set taps [dict create]
set value ""
set bits_statement {}

set stream [open $::env(ECO_DESCRIPTION)]
set number 0
foreach line [split [read $stream] \n] {
  incr number
  set words [regexp -all -inline {\S+} $line]
  if { [llength $words] == 0 || [string index [lindex $words 0] 0] eq "#" } {
    continue
  }
  set rest [lrange $words 1 end]
  switch -- [lindex $words 0] {
    input {
      lassign $rest name how reference
      if { $how ni {port pin} || $reference eq "" } {
        error "eco_map: line $number: input NAME port|pin REFERENCE"
      }
      dict set inputs $name [list $how $reference]
    }
    gate - tap {
      lassign $rest name kind
      if { [llength $rest] < 3 || ([lindex $words 0] eq "tap" && [llength $rest] != 3) } {
        error "eco_map: line $number: gate NAME KIND INPUT... or tap NAME KIND INPUT"
      }
      if { [lindex $words 0] eq "tap" } {
        dict set taps $name 1
      }
      if { [dict exists $gate_kind $name] || [dict exists $inputs $name] } {
        error "eco_map: line $number: $name given twice"
      }
      lappend gates $name
      dict set gate_kind $name $kind
      dict set gate_inputs $name [lrange $rest 2 end]
    }
    value {
      set value [lindex $rest 0]
      if { ![string is wideinteger -strict $value] } {
        error "eco_map: line $number: $value is not a number"
      }
    }
    bits {
      if { [llength $rest] != 3 } {
        error "eco_map: line $number: bits KIND SIGNAL REGISTER"
      }
      set bits_statement $rest
    }
    default {
      error "eco_map: line $number: unknown statement [lindex $words 0]"
    }
  }
}
close $stream
if { $value eq "" || $bits_statement eq "" } {
  error "eco_map: the description needs a value and a bits statement"
}

foreach name $gates {
  foreach signal [dict get $gate_inputs $name] {
    if { ![dict exists $inputs $signal] && ![dict exists $gate_kind $signal] } {
      error "eco_map: gate $name reads $signal, which is neither an input nor a gate"
    }
  }
  if { [dict exists $taps $name] && ![dict exists $inputs [lindex [dict get $gate_inputs $name] 0]] } {
    error "eco_map: tap $name must read an input"
  }
}

# ============================================================================
# Objects by query
# ============================================================================

proc centre { inst } {
  global units
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Driver pins of a signal's copies behind the kit's buffers and pairs of
# its inverters, the start included unless it is a port's own net
set buffer_masters {^(BUFx|HB[0-9])}
set inverter_masters {^INVx}

proc copy_drivers { net keep_first } {
  global buffer_masters inverter_masters
  set drivers {}
  set queue [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  set first 1
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item current inverted
    if { !$inverted && (!$first || $keep_first) } {
      foreach iterm [$current getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend drivers $iterm
        }
      }
    }
    set first 0
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if { [regexp $buffer_masters $master] } {
        set next $inverted
      } elseif { [regexp $inverter_masters $master] } {
        set next [expr {1 - $inverted}]
      } else {
        continue
      }
      set output [output_pin [$iterm getInst]]
      if { $output eq "NULL" || [$output getNet] eq "NULL" } {
        continue
      }
      set copy [$output getNet]
      if { ![dict exists $seen [$copy getName]] } {
        dict set seen [$copy getName] 1
        lappend queue [list $copy $next]
      }
    }
  }
  return $drivers
}

set input_drivers [dict create]
dict for {name reference} $inputs {
  lassign $reference how object
  if { $how eq "port" } {
    set bterm [$block findBTerm $object]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      error "eco_map: no port $object"
    }
    set drivers [copy_drivers [$bterm getNet] 0]
  } else {
    set slash [string last / $object]
    set inst [$block findInst [string range $object 0 [expr {$slash - 1}]]]
    if { $inst eq "NULL" } {
      error "eco_map: no instance for $object"
    }
    set iterm [$inst findITerm [string range $object [expr {$slash + 1}] end]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isOutputSignal] } {
      error "eco_map: $object is not a connected output pin"
    }
    set drivers [copy_drivers [$iterm getNet] 1]
  }
  if { [llength $drivers] == 0 } {
    error "eco_map: input $name ($object) has no driver behind its port"
  }
  dict set input_drivers $name $drivers
}

# Registers of the bits that are 1
lassign $bits_statement bit_kind bit_signal register_base
if { ![dict exists $inputs $bit_signal] && ![dict exists $gate_kind $bit_signal] } {
  error "eco_map: bits read $bit_signal, which is neither an input nor a gate"
}
set pattern "^[string map {. \\.} $register_base]\\\\?\\\[(\[0-9\]+)\\\\?\\\]"
set registers [dict create]
foreach inst [$block getInsts] {
  if { [regexp $pattern [$inst getName] -> index] } {
    if { [dict exists $registers $index] } {
      error "eco_map: two registers for bit $index: [dict get $registers $index] and [$inst getName]"
    }
    dict set registers $index $inst
  }
}
set set_bits {}
for { set index 0 } { $index < 64 } { incr index } {
  if { ($value >> $index) & 1 } {
    if { ![dict exists $registers $index] } {
      error "eco_map: no register $register_base\[$index\]"
    }
    lappend set_bits $index
  }
}

# Free spares: the name gives the kind, and no output drives a net
set spare_pattern $::env(ECO_SPARE_PATTERN)
set free [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if { ![regexp "^${spare_pattern}$" [$inst getName] -> kind] } {
    continue
  }
  set output [output_pin $inst]
  if { $output ne "NULL" && [$output getNet] eq "NULL" } {
    dict lappend free $kind $inst
  }
}

proc take_nearest { kind point role } {
  global free
  if { ![dict exists $free $kind] || [llength [dict get $free $kind]] == 0 } {
    error "eco_map: no free spare of kind $kind for $role"
  }
  set best {}
  foreach inst [dict get $free $kind] {
    set gap [distance [centre $inst] $point]
    if { $best eq "" || $gap < [lindex $best 1] } {
      set best [list $inst $gap]
    }
  }
  set inst [lindex $best 0]
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
  return $inst
}

proc mean_point { points } {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# ============================================================================
# Choice of spares
# ============================================================================

# Each tap takes the free spare of its kind nearest any pin of its input's
# copies, and keeps it. Its input then joins that copy.
set chosen [dict create]
set tap_source [dict create]
set tap_gap [dict create]
dict for {name flag} $taps {
  set kind [dict get $gate_kind $name]
  set signal [lindex [dict get $gate_inputs $name] 0]
  if { ![dict exists $free $kind] } {
    error "eco_map: no free spare of kind $kind for $name"
  }
  set best {}
  foreach driver [dict get $input_drivers $signal] {
    foreach iterm [[$driver getNet] getITerms] {
      set point [centre [$iterm getInst]]
      foreach inst [dict get $free $kind] {
        set gap [distance [centre $inst] $point]
        if { $best eq "" || $gap < [lindex $best 0] } {
          set best [list $gap $inst $driver]
        }
      }
    }
  }
  lassign $best gap inst driver
  dict set tap_gap $name $gap
  dict set chosen $name $inst
  dict set tap_source $name $driver
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
}

# Each bit takes the free spare nearest its register, the closest pairs
# first, so that no bit is left with a far spare that a near one took.
set pairs {}
foreach index $set_bits {
  set anchor [centre [dict get $registers $index]]
  foreach inst [dict get $free $bit_kind] {
    lappend pairs [list [distance [centre $inst] $anchor] $index $inst]
  }
}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair gap index inst
  if { [dict exists $chosen bit$index] || [lsearch -exact [dict get $free $bit_kind] $inst] < 0 } {
    continue
  }
  dict set chosen bit$index $inst
  dict set free $bit_kind [lsearch -all -inline -not -exact [dict get $free $bit_kind] $inst]
}

# Gates from the output back: each goes nearest the mean of its loads and
# of the drivers of its inputs that are already known
set loads [dict create]
foreach index $set_bits {
  dict lappend loads $bit_signal bit$index
}
foreach name $gates {
  foreach signal [dict get $gate_inputs $name] {
    dict lappend loads $signal $name
  }
}

proc input_point { name near } {
  global input_drivers
  set best {}
  foreach iterm [dict get $input_drivers $name] {
    set point [centre [$iterm getInst]]
    if { $best eq "" || [distance $point $near] < [distance [lindex $best 0] $near] } {
      set best [list $point $iterm]
    }
  }
  return $best
}

foreach name [lreverse $gates] {
  if { [dict exists $taps $name] } {
    continue
  }
  set points {}
  if { [dict exists $loads $name] } {
    foreach load [dict get $loads $name] {
      lappend points [centre [dict get $chosen $load]]
    }
  }
  if { [llength $points] == 0 } {
    error "eco_map: gate $name drives nothing"
  }
  set load_point [mean_point $points]
  foreach signal [dict get $gate_inputs $name] {
    if { [dict exists $inputs $signal] } {
      lappend points [lindex [input_point $signal $load_point] 0]
    }
  }
  dict set chosen $name [take_nearest [dict get $gate_kind $name] [mean_point $points] $name]
}

# Then each spare in turn goes nearest the mean of all the pins that its
# new nets join, with its own spare offered again, until none moves. A
# bit's register counts twice, for its old data and its data input.
proc role_points { role } {
  global chosen gate_inputs inputs loads registers bit_signal
  set points {}
  if { [string match bit* $role] } {
    set register [centre [dict get $registers [string range $role 3 end]]]
    set signals [list $bit_signal]
    lappend points $register $register
  } else {
    set signals [dict get $gate_inputs $role]
    foreach load [dict get $loads $role] {
      lappend points [centre [dict get $chosen $load]]
    }
  }
  set here [centre [dict get $chosen $role]]
  foreach signal $signals {
    if { [dict exists $inputs $signal] } {
      lappend points [lindex [input_point $signal $here] 0]
    } else {
      lappend points [centre [dict get $chosen $signal]]
    }
  }
  return $points
}

set roles [concat $gates [lmap index $set_bits {string cat bit $index}]]
for { set pass 1 } { $pass <= 10 } { incr pass } {
  set moved 0
  foreach role $roles {
    if { [dict exists $taps $role] } {
      continue
    }
    set kind [expr {[string match bit* $role] ? $bit_kind : [dict get $gate_kind $role]}]
    set old [dict get $chosen $role]
    dict lappend free $kind $old
    set new [take_nearest $kind [mean_point [role_points $role]] $role]
    if { $new ne $old } {
      dict set chosen $role $new
      incr moved
    }
  }
  if { $moved == 0 } {
    break
  }
}
if { $moved == 0 } {
  puts "eco_map: placement settled after $pass passes"
} else {
  puts "eco_map: placement still moved $moved spares in the last of 10 passes, which stands"
}

# ============================================================================
# Change list
# ============================================================================

proc input_pins { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  return [lsort $pins]
}

proc source_of { signal spare {role ""} } {
  global inputs chosen tap_source
  if { [dict exists $tap_source $role] } {
    return [pin_name [dict get $tap_source $role]]
  }
  if { [dict exists $inputs $signal] } {
    return [pin_name [lindex [input_point $signal [centre $spare]] 1]]
  }
  return "$signal/[[[output_pin [dict get $chosen $signal]] getMTerm] getName]"
}

set lines [list "# Generated by flow/eco_map.tcl from [file tail $::env(ECO_DESCRIPTION)] for [$block getName]"]
set report {}
foreach role [concat $gates [lmap index $set_bits {string cat bit $index}]] {
  set inst [dict get $chosen $role]
  set kind [expr {[string match bit* $role] ? $bit_kind : [dict get $gate_kind $role]}]
  lappend lines "spare   $role $kind [$inst getName]"
}
foreach name $gates {
  set inst [dict get $chosen $name]
  set pins [input_pins $inst]
  set signals [dict get $gate_inputs $name]
  if { [llength $pins] != [llength $signals] } {
    error "eco_map: gate $name has [llength $signals] inputs, [$inst getName] has [llength $pins]"
  }
  foreach pin $pins signal $signals {
    lappend lines "connect $name/$pin [source_of $signal $inst $name]"
  }
}
foreach index $set_bits {
  set inst [dict get $chosen bit$index]
  set register [dict get $registers $index]
  lassign [input_pins $inst] old_pin signal_pin
  lappend lines "connect bit$index/$old_pin [$register getName]/D"
  lappend lines "connect bit$index/$signal_pin [source_of $bit_signal $inst]"
  lappend lines "rewire  [$register getName]/D bit$index/[[[output_pin $inst] getMTerm] getName]"
}

# Each spare's distance from the mean of the pins that it joins
foreach role [concat $gates [lmap index $set_bits {string cat bit $index}]] {
  set inst [dict get $chosen $role]
  lassign [centre $inst] x y
  set kind [expr {[string match bit* $role] ? $bit_kind : [dict get $gate_kind $role]}]
  if { [dict exists $taps $role] } {
    lappend report [format "%-10s %-6s %-28s %8.2f %8.2f  %6.2f um from the nearest pin of %s" $role $kind \
      [$inst getName] $x $y [dict get $tap_gap $role] [[[dict get $tap_source $role] getNet] getName]]
    continue
  }
  set target [mean_point [role_points $role]]
  lappend report [format "%-10s %-6s %-28s %8.2f %8.2f  %6.2f um from the mean of its pins" $role $kind \
    [$inst getName] $x $y [distance [list $x $y] $target]]
}
# Half perimeter of each new net, from a spare's output to its loads
set longest {}
foreach role $roles {
  set points [list [centre [dict get $chosen $role]]]
  if { [string match bit* $role] } {
    lappend points [centre [dict get $registers [string range $role 3 end]]]
  } else {
    foreach load [dict get $loads $role] {
      lappend points [centre [dict get $chosen $load]]
    }
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { $longest eq "" || $span > [lindex $longest 1] } {
    set longest [list $role $span]
  }
}
lappend report [format "longest new net: %s output, %.2f um half perimeter" {*}$longest]
set kinds [dict create]
foreach role [dict keys $chosen] {
  dict incr kinds [expr {[string match bit* $role] ? $bit_kind : [dict get $gate_kind $role]}]
}
lappend report "spares used: [dict size $chosen] ([join [lmap {kind count} $kinds {string cat $count " " $kind}] {, }])"
set left {}
dict for {kind insts} $free {
  lappend left "[llength $insts] $kind"
}
lappend report "spares free after the change: [join $left {, }]"

set stream [open $::env(ECO_CHANGES) w]
puts $stream [join $lines \n]
close $stream
set stream [open $::env(ECO_MAP_REPORT) w]
puts $stream [join $report \n]
close $stream
puts [join $report \n]
