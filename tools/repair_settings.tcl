# ============================================================================
# repair_settings.tcl
# Settings of laypnr's timing repairs
# ============================================================================

# The core is half empty, so repairs may spend area on slack: 1% of the
# period is priced at 20% of area instead of 1.2%. Where the worst path
# still misses, the repair goes on to close every other end within reach.
set_opt_config -area_per_period 20 -close_reachable 1
