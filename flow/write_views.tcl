# ============================================================================
# write_views.tcl
# Liberty view of one corner, and the abstract LEF
# ============================================================================

source $::env(FLOW_VARS)
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# One corner a session: with both loaded, the fast view took the slow
# clock-to-output times. The SDC has no driving cells, which the model
# would otherwise count into every arc. The views are of functional mode,
# with scan_en held at 0 as the SoC holds it there.
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_ENABLE_FREE)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# The SoC balances its tree to the latency that the model gives
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)

if { [info exists ::env(VIEW_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
