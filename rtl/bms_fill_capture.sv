// ============================================================================
// bms_fill_capture.sv
// Fill return capture register at the south edge
// ============================================================================

module bms_fill_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // fill return port
  input  logic         fill_rsp_valid,
  input  logic         fill_rsp_ready,
  input  logic [511:0] fill_rsp_data,
  input  logic         fill_rsp_error,

  // captured return
  output logic [511:0] data,
  output logic         error
);

  logic capture_clk;

  // The register loads whenever ready is 1, valid or not, because ready is
  // only 1 when the register is empty or written out in this cycle. Its
  // clock gate then sees a flip-flop, not the valid port, whose budget
  // counts from the registers' clock and not from the gate's earlier one.
  bms_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (fill_rsp_ready | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      data <= '0;
      error <= 1'b0;
    end else begin
      data <= fill_rsp_data;
      error <= fill_rsp_error;
    end
  end

endmodule
