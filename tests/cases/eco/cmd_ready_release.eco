# ============================================================================
# cmd_ready_release.eco
# cmd_ready held low until R3 after a core reset
# ============================================================================

# Spares nearest to the ready register
spare   released   sdfh   near  u_cmd_queue.ready_q$_SDFF_PP1_
spare   either     nor2   near  u_cmd_queue.ready_q$_SDFF_PP1_
spare   ready      inv    near  u_cmd_queue.ready_q$_SDFF_PP1_

# Spare flip-flops have their clock tied low; released_q takes the leaf of
# the clock tree that clocks ready_q
connect released/CLK  u_cmd_queue.ready_q$_SDFF_PP1_/CLK

# released_q loads 1 out of reset, so its D input is the synchronized core
# reset, taken from the copy of its tree nearest the spare
connect released/D    u_core_reset.u_bypass/Y   nearest

# ready_q & released_q, from the two inverted outputs
connect either/A      u_cmd_queue.ready_q$_SDFF_PP1_/QN
connect either/B      released/QN
connect ready/A       either/Y

# The functional loads of ready_q take the gated value
move    u_cmd_queue.ready_q$_SDFF_PP1_/QN   ready/Y
