# ============================================================================
# reset_reach.tcl
# Timing endpoints that the reset pins reach
# ============================================================================

source $::env(FLOW_VARS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(REACH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(REACH_SDC)

# In functional mode each reset pin may reach only the D pin of its own
# synchronizer's first stage. A path past that flip-flop, through a clear
# pin or a gate, would let an assertion reach running logic between edges.
# The timer also ends a path at a gate input that case analysis blocks (the
# test-mode bypass); such an internal end is listed but is no reach.
set failures 0
set every_reached {}
set report [open $::env(REACH_REPORT) w]
foreach {port domain} {rst_n core aresetn axi} {
  set reached {}
  set blocked {}
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_property $path endpoint]
    set name [get_full_name $end]
    set port_end [expr {[get_cells -quiet -of_objects $end] eq ""}]
    if { [get_property $path endpoint_clock] in {"" NULL} && !$port_end } {
      lappend blocked $name
    } else {
      lappend reached $name
    }
  }
  set reached [lsort -unique $reached]
  lappend every_reached {*}$reached
  set expected [regexp "^u_${domain}_reset\\.stage1_n\[^/\]*/D\$" [lindex $reached 0]]
  if { [llength $reached] == 1 && $expected } {
    set verdict pass
  } else {
    set verdict FAIL
    incr failures
  }
  puts $report [format "%-8s %6d endpoints  %s" $port [llength $reached] $verdict]
  foreach name [lrange $reached 0 9] {
    puts $report "  reaches  $name"
  }
  foreach name [lsort -unique $blocked] {
    puts $report "  stops at $name"
  }
}

# Spares are counted for the record. A reset path into one would already
# fail above, as the only allowed end is the first synchronizer stage.
set spares [get_cells -quiet spare_*]
set spare_flops [get_cells -quiet -filter "ref_name =~ SDF*" spare_*]
set spare_ends [llength [lsearch -all -glob $every_reached spare_*]]
puts $report "spare and tie cells: [llength $spares], of which [llength $spare_flops] flip-flops; reset paths into them: $spare_ends"
close $report
if { $failures > 0 } {
  error "reset_reach: $failures reset pins reach past their synchronizer"
}
