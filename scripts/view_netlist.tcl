# ============================================================================
# view_netlist.tcl
# Hand-off netlist and SPEF of one corner
# ============================================================================

source $::env(FLOW_VARS)
foreach lib $::env([string toupper $::env(VIEW_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN_NAME)

set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_ENABLE_FREE)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation -report_unannotated

# Mean register latency of each clock, which the port budgets count from
set out [open $::env(VIEW_LATENCY) w]
puts $out "# clock\tmean_latency\tregisters"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers [llength [all_registers -clock $name -edge_triggered -clock_pins]]
  puts $out [join [list $name [mean_clock_arrival $name] $registers] "\t"]
}
close $out
puts "view_netlist: [llength [get_cells *]] instances linked, parasitics of [llength [get_nets *]] nets read"
