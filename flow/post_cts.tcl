# ============================================================================
# post_cts.tcl
# Constraints again behind the tree, then timing repair
# ============================================================================

# The port budgets refer to the mean clock arrival, which the SDC reads
# from the built tree, so it is sourced again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
