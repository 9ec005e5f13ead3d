// ============================================================================
// bms_result.sv
// Result output register, holding register and stall
// ============================================================================

module bms_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // from the accumulators
  input  logic         push,
  input  logic [127:0] push_sum,
  input  logic [15:0]  push_tag,
  input  logic         push_error,

  // result port
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_sum,
  output logic [15:0]  res_tag,
  output logic         res_error,

  // compare pipeline hold
  output logic         stall,
  output logic         stall_next
);

  // Two places: the output register and one holding register. The pipeline
  // holds while both are full, which the holding register's valid bit tells.
  logic         out_valid_q;
  logic [127:0] out_sum_q;
  logic [15:0]  out_tag_q;
  logic         out_error_q;
  logic         hold_valid_q;
  logic [127:0] hold_sum_q;
  logic [15:0]  hold_tag_q;
  logic         hold_error_q;
  logic [127:0] push_sum_masked;
  logic         pop;
  logic         out_load;
  logic         hold_load;
  logic         out_valid_next;
  logic         out_clk;
  logic         hold_clk;

  assign res_valid = out_valid_q & rst_n;
  assign res_sum = out_sum_q;
  assign res_tag = out_tag_q;
  assign res_error = out_error_q;

  assign pop = res_valid & res_ready;
  assign push_sum_masked = push_error ? '0 : push_sum;
  assign out_load = (~out_valid_q & push) | (out_valid_q & pop & (hold_valid_q | push));
  assign hold_load = out_valid_q & ~hold_valid_q & ~pop & push;
  assign out_valid_next = push | hold_valid_q | (out_valid_q & ~pop);
  assign stall_next = (hold_valid_q & ~pop) | hold_load;
  assign stall = hold_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      hold_valid_q <= 1'b0;
    end else begin
      out_valid_q <= out_valid_next;
      hold_valid_q <= stall_next;
    end
  end

  // Both gates open on flip-flops and the push alone, and the result
  // handshake selects inside, so res_ready reaches no clock gate enable.
  logic out_window;
  logic hold_window;

  assign out_window = push | out_valid_q;
  assign hold_window = out_valid_q & ~hold_valid_q & push;

  // output register
  bms_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_window | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_sum_q <= '0;
      out_tag_q <= '0;
      out_error_q <= 1'b0;
    end else if (out_load) begin
      if (hold_valid_q) begin
        out_sum_q <= hold_sum_q;
        out_tag_q <= hold_tag_q;
        out_error_q <= hold_error_q;
      end else begin
        out_sum_q <= push_sum_masked;
        out_tag_q <= push_tag;
        out_error_q <= push_error;
      end
    end
  end

  // holding register
  bms_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_window | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      hold_sum_q <= '0;
      hold_tag_q <= '0;
      hold_error_q <= 1'b0;
    end else if (hold_load) begin
      hold_sum_q <= push_sum_masked;
      hold_tag_q <= push_tag;
      hold_error_q <= push_error;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && stall));
      assert (!(hold_valid_q && !out_valid_q));
    end
  end

endmodule
