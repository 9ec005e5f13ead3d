# ============================================================================
# baeza_bms_fast.toml
# Sign-off configuration of the baeza_bms level, 1.20 GHz speed grade
# ============================================================================

# The same block as the 1.06 GHz part (signoff/baeza_bms.toml), with the
# grade's limits, clocks and build. Only the clocks and the files differ.
include = "signoff/baeza_bms_fast.limits.toml"
design  = "designs/baeza_bms_fast.json"

# aclk is clk divided by two at the SoC, in phase, so the two are one domain
related_clocks = [["clk", "aclk"]]

# The grade's build; -D build=... judges another layout with these limits
[vars]
build = "build/baeza_bms_fast"

[files]
synth = "$build/synth/baeza_bms.v"
def   = "$build/flow/results/6_final.def"
gds   = "$build/flow/results/6_final.gds"

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Modes: functional first, then scan shift
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Each reset pin passes its two-flop synchronizer on assertion and release.
# In shift the synchronizers are bypassed and the pins are timed as inputs.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "outside reset pins, each asserted and released through its two-flop synchronizer"

# Scan flops and chains come from the layout flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched after placement"

# AXI4-Lite responses are always OKAY
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access completes, so both responses are OKAY (0) by specification"

# Registers are word-aligned and the writable fields lie in byte 0
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "byte addresses are word-aligned and every writable field lies in byte 0, as the register map specifies"

# The pins and outline of the released layout
[frozen]
start  = "signoff/frozen/baeza_bms_1.1.def"
keep   = ["pins", "pin_order", "outline"]
reason = "revision D is an all-layer respin in the outline and pins of release 1.3, whose pins-and-outline DEF the flow places them from, so that the SoC's floorplans and the abstract LEF stay as released"
