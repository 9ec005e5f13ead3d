# ============================================================================
# eco_timing.tcl
# Setup and hold through an ECO's spares at one corner
# ============================================================================

source $::env(FLOW_VARS)
set corner $::env(FLOW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)

# The project's SDC, since the flow writes its own with driving cells of
# the slow library
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
read_spef $::env(FLOW_SPEF)

# Spares of the change list: the gates of the logic, and those into the
# registers, whose roles are named bit<N>. Rewired pins are the changed
# endpoints.
set groups [dict create logic {} bits {}]
set endpoints {}
set stream [open $::env(ECO_CHANGES)]
foreach line [split [read $stream] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    spare {
      dict lappend groups [expr {[string match bit* [lindex $words 1]] ? "bits" : "logic"}] [lindex $words 3]
    }
    rewire {
      lappend endpoints [string map {\\ {}} [lindex $words 1]]
    }
  }
}
close $stream

# Worst slack at the changed endpoints, which also reads the base layout
# where ECO_TIMING_BASE is set
set lines {}
foreach {check delay} {setup max hold min} {
  set worst {}
  foreach endpoint $endpoints {
    foreach path [find_timing_paths -to [get_pins $endpoint] -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if { $worst eq "" || $slack < [lindex $worst 0] } {
        set worst [list $slack [get_full_name [get_property $path startpoint]] $endpoint]
      }
    }
  }
  if { $worst eq "" } {
    error "eco_timing: no $check path to the changed endpoints"
  }
  lappend lines [format "%-4s ends  %-5s %8.1f ps  from %s to %s" $corner $check {*}$worst]
}
if { [info exists ::env(ECO_TIMING_BASE)] } {
  set groups {}
}

# Worst path through any spare of each group, each way
dict for {group spares} $groups {
  if { [llength $spares] == 0 } {
    continue
  }
  foreach {check delay} {setup max hold min} {
    set worst {}
    foreach spare $spares {
      set paths [find_timing_paths -through [get_pins $spare/Y] -path_delay $delay -group_path_count 1]
      foreach path $paths {
        set slack [get_property $path slack]
        if { $worst eq "" || $slack < [lindex $worst 0] } {
          set worst [list $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] $spare]
        }
      }
    }
    if { $worst eq "" } {
      error "eco_timing: no $check path through the $group spares"
    }
    lassign $worst slack from to spare
    lappend lines [format "%-4s %-5s %-5s %8.1f ps  from %s to %s through %s" $corner $group $check $slack $from $to $spare]
  }
}
if { [llength $endpoints] == 0 || ([dict size $groups] == 0 && ![info exists ::env(ECO_TIMING_BASE)]) } {
  error "eco_timing: no spare or endpoint in $::env(ECO_CHANGES)"
}

# Slowest edge on the nets that the spares drive
set worst {}
dict for {group spares} $groups {
  foreach spare $spares {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $spare/Y]]] {
      set slew [get_property $pin slew_max]
      if { $worst eq "" || $slew > [lindex $worst 0] } {
        set worst [list $slew [get_full_name $pin]]
      }
    }
  }
}
if { $worst ne "" } {
  lappend lines [format "%-4s slew %8.1f ps  at %s, the slowest pin on the spares' output nets" $corner {*}$worst]
}

set stream [open $::env(FLOW_REPORT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
