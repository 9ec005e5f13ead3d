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
# aresetn also reaches the first stage of its response enable's second
# synchronizer, on clk, and s_axi_rvalid and s_axi_bvalid through that
# enable, which the AXI standard holds at 0 from the pin's fall. Each
# pattern must match exactly one endpoint, and every endpoint one pattern.
# The timer also ends a path at a gate input that case analysis blocks (the
# test-mode bypass); such an internal end is listed but is no reach.
set allowed {
  rst_n   {{^u_core_reset\.stage1_n[^/]*/D$}}
  aresetn {{^u_axi_reset\.stage1_n[^/]*/D$} {^u_axi_reset\.g_response\.sample1_n[^/]*/D$}
           {^s_axi_rvalid$} {^s_axi_bvalid$}}
}
set failures 0
set every_reached {}
set report [open $::env(REACH_REPORT) w]
foreach {port patterns} $allowed {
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

  # Endpoints against the allowed patterns
  set unexpected {}
  foreach name $reached {
    set matches 0
    foreach pattern $patterns {
      incr matches [regexp $pattern $name]
    }
    if { $matches != 1 } {
      lappend unexpected $name
    }
  }
  set missing {}
  foreach pattern $patterns {
    if { [llength [lsearch -all -regexp $reached $pattern]] != 1 } {
      lappend missing $pattern
    }
  }
  if { [llength $unexpected] == 0 && [llength $missing] == 0 } {
    set verdict pass
  } else {
    set verdict FAIL
    incr failures
  }
  puts $report [format "%-8s %6d endpoints of %d allowed  %s" $port [llength $reached] [llength $patterns] $verdict]
  foreach name [lrange $reached 0 9] {
    puts $report "  reaches  $name"
  }
  foreach name [lrange $unexpected 0 9] {
    puts $report "  not allowed  $name"
  }
  foreach pattern $missing {
    puts $report "  not reached once  $pattern"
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
  error "reset_reach: $failures reset pins reach past what they may reach"
}
