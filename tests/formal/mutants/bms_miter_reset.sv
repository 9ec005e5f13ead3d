// ============================================================================
// bms_miter_reset.sv
// Reset pin rule and comparison start of the miters
// ============================================================================

// The pin is low at the first edge, and each time it goes low it stays low
// for at least MIN_RESET_EDGES rising edges (two at the block's pins).
// scan_mode holds one value, so either the synchronizer or the test-mode
// bypass drives the core reset. The miters compare from the second
// consecutive core reset edge on, when every register of both copies
// holds its reset value.
module bms_miter_reset #(
  parameter int MIN_RESET_EDGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic core_rst_n,
  output logic first_reset_edge,
  output logic compare
);

  logic       started = 1'b0;
  logic       mode_q;
  logic [1:0] pin_low_edges = 2'd0;
  logic       core_low = 1'b0;
  logic       core_low_before = 1'b0;
  logic       compare_q = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    mode_q <= scan_mode;
    pin_low_edges <= rst_n ? 2'd0 : (pin_low_edges == 2'd3) ? 2'd3 : pin_low_edges + 2'd1;
    core_low <= !core_rst_n;
    core_low_before <= core_low;
    if (!core_rst_n && core_low) begin
      compare_q <= 1'b1;
    end
  end

  assign first_reset_edge = core_low && !core_low_before;
  assign compare = compare_q;

  // pin rule
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (pin_low_edges != 2'd0 && int'(pin_low_edges) < MIN_RESET_EDGES) begin
      assume (!rst_n);
    end
    if (started) begin
      assume (scan_mode == mode_q);
    end
  end

endmodule
