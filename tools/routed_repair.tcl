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

repair_routed_timing \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -all_gains \
  -more_rounds \
  -extract_args "-ext_model_file $::env(RCX_RULES)" \
  -route_args $::all_args
