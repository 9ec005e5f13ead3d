# ============================================================================
# id_register.eco
# Revision B: the ID register at 0x024 on spare gates
# ============================================================================

# Read address behind its input buffers, and the AXI side's reset
input   a2       port  s_axi_araddr[2]
input   a3       port  s_axi_araddr[3]
input   a4       port  s_axi_araddr[4]
input   a5       port  s_axi_araddr[5]
input   a6       port  s_axi_araddr[6]
input   a7       port  s_axi_araddr[7]
input   a8       port  s_axi_araddr[8]
input   a9       port  s_axi_araddr[9]
input   a10      port  s_axi_araddr[10]
input   a11      port  s_axi_araddr[11]
input   arst_n   pin   u_axi_reset.u_bypass/Y

# The reset also gates the handshake outputs, so a spare buffer takes it
# where a pin of its net lies nearest, and only a short stub loads it.
tap     reset_n  buf    arst_n

# Word 0x009 while the AXI side is out of reset. The read data register
# loads 0 in reset, so the reset joins the decode.
gate    zero34   nor2   a3 a4
gate    zero67   nor2   a6 a7
gate    zero89   nor2   a8 a9
gate    zero1011 nor2   a10 a11
gate    low_n    nand2  zero34 zero67
gate    high_n   nand2  zero89 zero1011
gate    word_n   nand2  a2 a5
gate    zeros    nor2   low_n high_n
gate    ready_n  nand2  zeros reset_n
gate    hit      nor2   ready_n word_n

# The buffer drives the long net to the bits, whose gates lie in several
# groups; the NOR2 alone gave 290 ps of slew at SS in the compact part.
gate    hit_out  buf    hit

# One gate into the data input of each read data bit that is 1. Every
# other read value is 0 at this word, so the exclusive OR adds the bit.
value   0xB0000101
bits    xor2   hit_out   u_axi_regs.rdata_q
