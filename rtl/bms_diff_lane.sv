// ============================================================================
// bms_diff_lane.sv
// Absolute difference and square of one channel
// ============================================================================

module bms_diff_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_difference,
  input  logic        load_square,
  input  logic        ssd,
  // verilator lint_off SYMRSVDWORD
  input  logic [7:0]  reference,
  // verilator lint_on SYMRSVDWORD
  input  logic [7:0]  target,
  output logic [15:0] square
);

  // ==========================================================================
  // Absolute difference
  // ==========================================================================

  logic [7:0] difference_next;

  assign difference_next = (reference > target) ? reference - target : target - reference;

  logic       difference_clk;
  logic [7:0] difference;

  bms_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (load_difference || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    if (!rst_n) begin
      difference <= '0;
    end else begin
      difference <= difference_next;
    end
  end

  // ==========================================================================
  // Square
  // ==========================================================================

  logic [15:0] square_next;

  assign square_next = ssd ? 16'(difference) * 16'(difference) : 16'(difference);

  logic square_clk;

  bms_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (load_square || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    if (!rst_n) begin
      square <= '0;
    end else begin
      square <= square_next;
    end
  end

endmodule
