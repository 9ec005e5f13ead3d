# ============================================================================
# synth.tcl
# gatesyn script: baeza_bms at the slow corner
# ============================================================================

# Top, build folder, SDC, threads, RTL files
lassign $argv top out_dir sdc_file threads
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir/reports

# ============================================================================
# Libraries
# ============================================================================

# SYNTH_LIBS (tools.mk): SS NLDM, the SRAM last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/$env(SYNTH_SRAM).lef
flow_source $platform/setRC.tcl

# ============================================================================
# Cell choice
# ============================================================================

# The platform's own bars, as the layout flow applies them
set barred {*x1p*_ASAP7* *xp*_ASAP7*}

# Scan flops and clock gates come only from later steps or the RTL
lappend barred SDF* ICG*

# Every flop must have a scan twin with QN (DFFHQN to SDFH), so no flop
# with Q only, no falling-edge flop and no latch
lappend barred DFFHQx4* DFFL* DHL* DLL*

# Flops in RVT alone, for hold at the fast corner and one clock pin load
lappend barred DFF*_ASAP7_75t_L

set_dont_use $barred

# ============================================================================
# Design
# ============================================================================

set_thread_count $threads
set define_options {}
foreach define $env(SYNTH_DEFINES) {
  lappend define_options -define $define
}
read_rtl -top $top -ignore_assertions {*}$define_options $rtl_files

# Registers keep their names and values, as the RTL check pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so the
# registers see an ideal clock here, not the estimated tree
set_clock_latency 0 [all_clocks]

# gatesyn aims at the period with nothing to spare. A late derate 5% over
# the layout's leaves room for what placement and the tree lose.
set_timing_derate -late -cell_delay 1.10

# Every clock gate of the RTL stays, also one that is always open
set_dont_touch [get_cells -hierarchical *u_icg]

# The reset bypass stays as written, with no consensus term
set_dont_touch [get_cells -hierarchical {*u_mode_inverter *u_bypass}]

# The metal revision field's tie cells, gates, ID decode net and tie-low
# nets stay, so that a metal-only change can move a gate input from tie-low
# to tie-high. The unloaded tie-high nets keep no name.
set metal_revision_cells [get_cells -hierarchical -quiet *u_metal_revision*]
if {[llength $metal_revision_cells] > 0} {
  set_dont_touch $metal_revision_cells
  set_dont_touch [get_nets -hierarchical {*id_select *u_metal_revision*tie_low}]
}

# ============================================================================
# Synthesis
# ============================================================================

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record -flat $out_dir/reports/registers.tsv

# ============================================================================
# Reports
# ============================================================================

report_results > $out_dir/reports/results.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_design_area > $out_dir/reports/area.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
foreach clock {clk aclk} {
  set ends [all_registers -clock $clock -data_pins]
  report_checks -path_count 5 -to $ends > $out_dir/reports/paths_$clock.txt
}
report_check_types > $out_dir/reports/design_rules.txt
report_self_check > $out_dir/reports/self_check.txt
