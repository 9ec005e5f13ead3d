# ============================================================================
# routed_reset_delay.tcl
# Slower delay cells before aresetn's second synchronizer
# ============================================================================

# In shift mode aresetn is timed as an input on aclk into the first stage of
# its second synchronizer, which runs on clk, so that hold check carries
# the pin skew between the two clocks on top of the delay cells that the
# tree step puts there. Where a part's check falls short, those cells are
# swapped in place for ROUTED_RESET_DELAY_CELL, of the same footprint, and
# their nets are routed again.
set first_stage [get_cells -quiet u_axi_reset.g_response.sample1_n*]
if { [llength $first_stage] != 1 } {
  error "routed_reset_delay: expected one first stage of the response enable, found [llength $first_stage]"
}
set delays {}
set pin [get_pins -of_objects $first_stage -filter "name == D"]
while { 1 } {
  set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if { [llength $driver] != 1 || ![string match reset_delay* [get_full_name $driver]] } {
    break
  }
  lappend delays [get_full_name $driver]
  set pin [get_pins -of_objects $driver -filter "name == A"]
}
if { [llength $delays] != $::env(RESET_DELAY_CELLS) } {
  error "routed_reset_delay: found [llength $delays] delay cells before the first stage, expected $::env(RESET_DELAY_CELLS)"
}
global_route -start_incremental
foreach name $delays {
  unset_dont_touch [get_cells $name]
  if { ![replace_cell $name $::env(ROUTED_RESET_DELAY_CELL)] } {
    error "routed_reset_delay: $name kept its cell"
  }
  set_dont_touch [get_cells $name]
}
global_route -end_incremental
detailed_route {*}$::all_args
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "routed_reset_delay: [llength $delays] delay cells before the response enable's first stage are now $::env(ROUTED_RESET_DELAY_CELL)"
