# Baeza-BMS deep-buffer part: sign-off limits, from the specification
# The 1.06 GHz part's clocks, port budgets and targets, with eight 256x256
# SRAMs that keep eight footprints in each half.
kind = "block"
kit = "asap7"

# Planned size: twice an estimate of 33,000 placed cells, as a ceiling
cells = 66000

[limits]
ir_drop_pct = 3

# Static IR drop is judged at the slow corner with each SRAM at 2 mW
[power]
mode = "func"
corner = "SS"
macro_mw.fakeram7_256x256 = 2.0

# Signals on M1 to M7, M8 and M9 kept for the power mesh
[routing]
top_layer = "M7"

# Clocks: core 1.06 GHz, AXI4-Lite at half of it, scan shift at 200 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Texel cache port, south edge
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.615]
output_ns = [0.0, 0.615]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Command and result, west edge
[[timing.port]]
name = ["cmd_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# AXI4-Lite and its interrupt, north edge, against aclk
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan ports while functional
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
optional = true

# Clocks and resets while functional
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput with the reference resident, scaled to 8 texels per pass
[[goal]]
figure = "interval_8x8_at_8_texels"
value = "bench_match_interval_8x8 * bench_texels_per_pass / 8"
max = 8.0

[[goal]]
figure = "interval_16x16_at_8_texels"
value = "bench_match_interval_16x16 * bench_texels_per_pass / 8"
max = 32.0

# Throughput with sixteen references taken in turn, each target new
[[goal]]
figure = "interleaved_8x8_at_8_texels"
value = "bench_match_interval_8x8_interleaved * bench_texels_per_pass / 8"
max = 8.0

[[goal]]
figure = "interleaved_16x16_at_8_texels"
value = "bench_match_interval_16x16_interleaved * bench_texels_per_pass / 8"
max = 32.0

# Command accept to result valid, 8x8 with both footprints resident
[[goal]]
figure = "bench_latency_8x8"
max = 22

# Eight 256x256 SRAMs
[[goal]]
figure = "macro_area_um2"
min = 22343
max = 22345

# Rectangular outline at 1.3:1, long edge south
[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.29
max = 1.31

# Die at 50% starting utilization of the core: about 55,000 to 56,000 um2, at most 60,000 um2
[[goal]]
figure = "deep_die_area"
value = "die_area_um2"
max = 60000.0

# Workload power at SS at most 42.0 mW
[[goal]]
figure = "power_mw"
max = 42.0
