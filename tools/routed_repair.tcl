# ============================================================================
# routed_repair.tcl
# Timing repair on the routed design, before fill
# ============================================================================

# Hook after detailed routing. The routed design is saved first, then
# laypnr's repair_routed_timing extracts, repairs setup and hold, routes the
# changed nets again and keeps a round only if it gains. The via cuts get
# the kit's resistance first, as for the final extraction.
source $::env(LAYER_RC_TCL)
source $::env(REPAIR_SETTINGS_TCL)
write_db $::env(RESULTS_DIR)/5_2_route_before_repair.odb

# The tree builder spends skew on data paths, and the delay cells that
# bring the gates of port registers up to the mean latency come in steps of
# about 40 ps. laypnr's repair_clock_tree evens the routed trees out to
# ROUTED_CLOCK_SKEW first, and reroutes and extracts them.
repair_clock_tree \
  -max_skew $::env(ROUTED_CLOCK_SKEW) \
  -judge_by skew \
  -more_rounds \
  -extract_args "-ext_model_file $::env(RCX_RULES)" \
  -route_args $::all_args

source $::env(ROUTED_CLOCK_BALANCE_TCL)
source $::env(ROUTED_HOLD_CELLS_TCL)

repair_routed_timing \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -all_gains \
  -more_rounds \
  -extract_args "-ext_model_file $::env(RCX_RULES)" \
  -route_args $::all_args

# Hold cells that a part's input port paths do not need (ROUTED_PORT_TRIM_TCL)
if { [info exists ::env(ROUTED_PORT_TRIM_TCL)] } {
  source $::env(ROUTED_PORT_TRIM_TCL)
}
if { [info exists ::env(ROUTED_RESET_DELAY_TCL)] } {
  source $::env(ROUTED_RESET_DELAY_TCL)
}

# Buffers and inverters that the repairs left without a load
source $::env(ROUTED_CLEANUP_TCL)

# Spare groups into free sites, once no repair can touch them
source $::env(SPARE_CELLS_TCL)
