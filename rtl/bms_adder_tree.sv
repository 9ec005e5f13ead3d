// ============================================================================
// bms_adder_tree.sv
// Two-stage sum of one channel's lanes
// ============================================================================

module bms_adder_tree #(
  parameter int TEXELS_PER_PASS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         load_partial,
  input  logic                         load_sum,
  input  logic [16*TEXELS_PER_PASS-1:0] terms,
  output logic [18:0]                  sum
);

  localparam int HALF = TEXELS_PER_PASS / 2;

  // ==========================================================================
  // Partial sums
  // ==========================================================================

  logic [17:0] low_next;
  logic [17:0] high_next;

  always_comb begin
    low_next = '0;
    high_next = '0;
    for (int i = 0; i < HALF; i++) begin
      low_next = low_next + 18'(terms[16*i +: 16]);
      high_next = high_next + 18'(terms[16*(HALF+i) +: 16]);
    end
  end

  logic        partial_clk;
  logic [17:0] low_partial;
  logic [17:0] high_partial;

  bms_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (load_partial || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (!rst_n) begin
      low_partial <= '0;
      high_partial <= '0;
    end else begin
      low_partial <= low_next;
      high_partial <= high_next;
    end
  end

  // ==========================================================================
  // Channel sum
  // ==========================================================================

  logic sum_clk;

  bms_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (load_sum || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= 19'(low_partial) + 19'(high_partial);
    end
  end

endmodule
