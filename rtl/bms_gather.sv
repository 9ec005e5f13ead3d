// ============================================================================
// bms_gather.sv
// Texel rotate of a 16-texel span, with rotate registers
// ============================================================================

module bms_gather #(
  parameter int TEXELS_PER_PASS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         load,
  input  logic [2:0]                   shift,
  input  logic [255:0]                 first,
  input  logic [32*TEXELS_PER_PASS-33:0] second,
  output logic [32*TEXELS_PER_PASS-1:0] rotated
);

  // ==========================================================================
  // Rotate
  // ==========================================================================

  logic [255+32*TEXELS_PER_PASS-32:0] span;
  logic [32*TEXELS_PER_PASS-1:0] rotated_next;

  assign span = {second, first};

  // Output texel i is span texel shift + i, an 8:1 select per texel.
  for (genvar i = 0; i < TEXELS_PER_PASS; i++) begin : g_texel
    logic [3:0] index;

    assign index = {1'b0, shift} + 4'(i);
    assign rotated_next[32*i +: 32] = span[32*index +: 32];
  end

  // ==========================================================================
  // Rotate register
  // ==========================================================================

  logic rotate_clk;

  bms_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    if (!rst_n) begin
      rotated <= '0;
    end else begin
      rotated <= rotated_next;
    end
  end

endmodule
