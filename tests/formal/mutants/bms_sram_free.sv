// ============================================================================
// bms_sram_free.sv
// SRAM macros with free read data, for miters
// ============================================================================

// The read data is a free word each cycle. A miter drives read_word of the
// two copies of one macro from the same input, which is sound because it
// also proves that both copies drive the macro's pins alike.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] read_word;

  assign rd_out = read_word;

endmodule

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] read_word;

  assign rd_out = read_word;

endmodule
