// ============================================================================
// bms_reset_sync.sv
// Reset synchronizer, with an optional response enable
// ============================================================================

module bms_reset_sync #(
  parameter bit RESPONSE_ENABLE = 1'b0
) (
  input  logic clk,
  input  logic sample_clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n,
  output logic response_enable
);

  logic stage1_n;
  logic stage2_n;

  // Assertion passes both flip-flops too, so the registers, tag clears and
  // handshake masks behind rst_out_n see it only at a clock edge, where it
  // is timed. Only the first flip-flop's D input is asynchronous.
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  // Test mode takes the reset straight from the pin, because these two
  // flip-flops hold chain data there. The bypass is built from kit cells
  // so that synthesis adds no consensus term, which would let the raw pin
  // reach the registers with scan_mode at 0.
  logic functional;

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (scan_mode),
    .Y (functional)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_in_n),
    .B1 (functional),
    .B2 (stage2_n),
    .Y  (rst_out_n)
  );

  // Response enable
  // Outputs that the standard holds low during reset take this enable. It
  // is 0 from the moment the pin falls, with no clock edge, until rst_out_n
  // rises. The pin covers its own low time. A second synchronizer covers
  // the time from the pin's rise to the fall of rst_out_n, which a pin held
  // low for two edges and sampled one edge late leaves open. Its first
  // stage samples on sample_clk, at twice the rate of clk and in phase with
  // it, so a pin low at two edges of clk is caught at the edge of
  // sample_clk between them, and sample2_n has fallen at the second edge
  // of clk, before the pin can rise. It rises no earlier than the edge of
  // clk at which rst_out_n falls. In test mode the pin alone acts.
  if (RESPONSE_ENABLE) begin : g_response
    logic sample1_n;
    logic sample2_n;
    logic sample_or_test;

    always_ff @(posedge sample_clk) begin
      sample1_n <= rst_in_n;
    end

    always_ff @(posedge clk) begin
      sample2_n <= sample1_n;
    end

    assign sample_or_test = sample2_n | scan_mode;
    assign response_enable = rst_in_n & sample_or_test & rst_out_n;
  end else begin : g_no_response
    assign response_enable = rst_out_n;
  end

endmodule
