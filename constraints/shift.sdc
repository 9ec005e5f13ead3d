# ============================================================================
# shift.sdc
# Scan shift mode constraints of baeza_bms
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# Both clocks shift at 200 MHz, in phase
create_clock -name clk  -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name aclk -period 5000 -waveform {0 2500} [get_ports aclk]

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

# Shift: every flop loads its scan input
set_case_analysis 1 [get_ports scan_en]
# Test mode: reset synchronizers bypassed, resets taken from the pins
set_case_analysis 1 [get_ports scan_mode]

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

# Core domain, resets and the clk chains; 40% of the period each way
set core_in  [concat [get_ports -filter "direction == input" {rst_n cmd_* res_* fill_* scan_en scan_mode}] \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]]
set core_out [concat [get_ports -filter "direction == output" {cmd_* res_* fill_*}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]]
set_input_delay  {*}$core_edge -max 2000 $core_in
set_input_delay  {*}$core_edge -min 0    $core_in
set_output_delay {*}$core_edge -max 2000 $core_out
set_output_delay {*}$core_edge -min 0    $core_out

# AXI domain and the aclk chain, which the stitching puts last
set axi_in  [get_ports -filter "direction == input" {aresetn s_axi_* scan_in[7]}]
set axi_out [get_ports -filter "direction == output" {s_axi_* irq scan_out[7]}]
set_input_delay  {*}$axi_edge -max 2000 $axi_in
set_input_delay  {*}$axi_edge -min 0    $axi_in
set_output_delay {*}$axi_edge -max 2000 $axi_out
set_output_delay {*}$axi_edge -min 0    $axi_out
