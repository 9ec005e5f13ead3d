// ============================================================================
// bms_accumulator.sv
// Per-channel 32-bit sum with pass clear
// ============================================================================

module bms_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic        clear,
  input  logic [18:0] sum,
  output logic [31:0] total
);

  // ==========================================================================
  // Add and select
  // ==========================================================================

  logic [31:0] total_next;

  assign total_next = clear ? 32'(sum) : total + 32'(sum);

  // ==========================================================================
  // Total register
  // ==========================================================================

  logic total_clk;

  bms_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= total_next;
    end
  end

endmodule
