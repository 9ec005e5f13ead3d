// ============================================================================
// bms_sram_stub.sv
// SRAM macro without contents, for proofs
// ============================================================================

// The proofs that use it follow SRAM clocks and words at the pins, so the
// read data is a constant and the 16,384 bits of contents are left out.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  assign rd_out = '0;

endmodule
