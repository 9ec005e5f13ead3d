// ============================================================================
// bms_reset_sync.sv
// Reset synchronizer for assertion and release
// ============================================================================

module bms_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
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

endmodule
