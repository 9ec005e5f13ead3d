# ============================================================================
# func.sdc
# Functional mode constraints of baeza_bms
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# One source for both speed grades: CLK_PERIOD_PS, a Tcl variable or else
# one of the environment, gives the core clock of the grade (833 for the 1.20 GHz
# grade); without it the file is the 1.06 GHz part's, at 943 ps.
if {[info exists ::CLK_PERIOD_PS]} {
  set clk_period $::CLK_PERIOD_PS
} elseif {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
} else {
  set clk_period 943
}
set aclk_period [expr {2 * $clk_period}]

# Port budgets keep the 1.06 GHz part's share of the period (615, 425 and
# 750 ps of 943 and 1,886), rounded up to the picosecond
proc bms_budget { share period base } {
  return [expr {int(ceil(double($share) * $period / $base))}]
}
set fill_budget [bms_budget 615 $clk_period 943]
set west_budget [bms_budget 425 $clk_period 943]
set axi_budget  [bms_budget 750 $aclk_period 1886]
set scan_budget [bms_budget 425 $clk_period 943]

# aclk is clk divided by two at the SoC, rising edges aligned, so both start
# at 0 and every path between them is timed as synchronous
create_clock -name clk  -period $clk_period  -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name aclk -period $aclk_period -waveform [list 0 $clk_period] [get_ports aclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The SoC delivers aclk apart from clk, with up to 25 ps between their rising
# edges at the pins (integration notes). Paths between the two clocks carry
# that skew on top of their own uncertainty.
set pin_skew 25
foreach {launch capture} {clk aclk aclk clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {28 + $pin_skew}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold  [expr {8 + $pin_skew}]
}

# ============================================================================
# Mode
# ============================================================================

# The layout flow reads this file with SCAN_ENABLE_FREE set, so that repair
# also sees the scan enable tree and the shift paths
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  # Functional mode: no shift
  set_case_analysis 0 [get_ports scan_en]
}

# Functional mode: reset synchronizers in use. Held in the flow too, since
# scan_mode is constant in both modes and, left free, would reach the
# handshake outputs through the reset bypass within one cycle.
set_case_analysis 0 [get_ports scan_mode]

# ============================================================================
# Environment
# ============================================================================

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so it gets 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge  [at_mean_arrival aclk]

# Texel cache, south edge
set fill_in  [get_ports -filter "direction == input"  fill_*]
set fill_out [get_ports -filter "direction == output" fill_*]
set_input_delay  {*}$core_edge -max $fill_budget $fill_in
set_input_delay  {*}$core_edge -min 0   $fill_in
set_output_delay {*}$core_edge -max $fill_budget $fill_out
set_output_delay {*}$core_edge -min 0   $fill_out

# Command and result, west edge
set west_in  [get_ports -filter "direction == input"  {cmd_* res_*}]
set west_out [get_ports -filter "direction == output" {cmd_* res_*}]
set_input_delay  {*}$core_edge -max $west_budget $west_in
set_input_delay  {*}$core_edge -min 0   $west_in
set_output_delay {*}$core_edge -max $west_budget $west_out
set_output_delay {*}$core_edge -min 0   $west_out

# AXI4-Lite and interrupt, north edge
set axi_in  [get_ports -filter "direction == input"  s_axi_*]
set axi_out [get_ports -filter "direction == output" {s_axi_* irq}]
set_input_delay  {*}$axi_edge -max $axi_budget $axi_in
set_input_delay  {*}$axi_edge -min 0   $axi_in
set_output_delay {*}$axi_edge -max $axi_budget $axi_out
set_output_delay {*}$axi_edge -min 0   $axi_out

# Scan. The stitching gives the aclk registers the last chain, so its
# ports count from aclk and the rest from clk.
set test_in  [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max $scan_budget $test_in
set_input_delay  {*}$core_edge -min 0   $test_in
set_output_delay {*}$core_edge -max $scan_budget $test_out
set_output_delay {*}$core_edge -min 0   $test_out

set_input_delay  {*}$axi_edge -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$axi_edge -min 0   [get_ports {scan_in[7]}]
set_output_delay {*}$axi_edge -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$axi_edge -min 0   [get_ports {scan_out[7]}]

# A grade's layout flow may time the free scan enable from the clock edge.
# It switches only in shift, where it has 2 ns of 5, so the functional
# budget would only steer repair at a target that no mode has.
if {[info exists ::env(SCAN_ENABLE_FREE)] && [info exists ::env(SCAN_ENABLE_INPUT_PS)]} {
  set_input_delay {*}$core_edge -max $::env(SCAN_ENABLE_INPUT_PS) [get_ports scan_en]
}

# ============================================================================
# Resets
# ============================================================================

# rst_n is asynchronous and reaches only the first flip-flop of its
# synchronizer. Everything behind the second flip-flop (register resets, tag
# clears, handshake masks) is timed on clk as ordinary paths.
# The input delay of 0 only makes that D pin a constrained endpoint, whose
# setup check the bound below replaces.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous pin has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# aresetn likewise, on aclk
set_input_delay {*}$axi_edge 0 [get_ports aresetn]
set_max_delay $aclk_period -ignore_clock_latency -from [get_ports aresetn]
# An asynchronous pin has no hold relation to aclk
set_false_path -hold -from [get_ports aresetn]
