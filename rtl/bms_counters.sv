// ============================================================================
// bms_counters.sv
// Event counters and sticky error status
// ============================================================================

module bms_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // events, and the flip-flop outputs that open their windows
  input  logic         command_event,
  input  logic         result_event,
  input  logic         request_event,
  input  logic         command_window,
  input  logic         result_window,
  input  logic         request_window,
  input  logic [1:0]   hit_increment,
  input  logic         fill_error_event,
  input  logic         format_error_event,

  // clears from the register file, one aclk period long
  input  logic [1:0]   status_clear,
  input  logic         counters_clear,

  // levels read by the register file
  output logic [1:0]   status,
  output logic [31:0]  command_count,
  output logic [31:0]  result_count,
  output logic [31:0]  request_count,
  output logic [31:0]  hit_count
);

  logic [1:0] status_clear_q;
  logic       counters_clear_q;
  logic [1:0] status_clear_pulse;
  logic       clear_pulse;
  logic [1:0] error_event;

  // ==========================================================================
  // Clear edges
  // ==========================================================================

  // Each clear is applied at the first clk edge of its aclk period only.
  assign status_clear_pulse = status_clear & ~status_clear_q;
  assign clear_pulse = counters_clear & ~counters_clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_clear_q <= '0;
      counters_clear_q <= 1'b0;
    end else begin
      status_clear_q <= status_clear;
      counters_clear_q <= counters_clear;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // A new error in the cycle of a clear keeps its bit set.
  assign error_event = {format_error_event, fill_error_event};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= error_event | (status & ~status_clear_pulse);
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [1:0] increment [4];
  logic       window [4];
  logic [31:0] count_q [4];

  assign increment[0] = {1'b0, command_event};
  assign increment[1] = {1'b0, result_event};
  assign increment[2] = {1'b0, request_event};
  assign increment[3] = hit_increment;

  // A handshake counter's clock gate opens on the ready or valid flip-flop
  // of its port, and the handshake itself selects inside. The request
  // counter takes the handshake as registered at the south edge, as both
  // event and window. A port never reaches a clock gate enable, whose clock
  // arrives ahead of the registers that the port budgets count from.
  assign window[0] = command_window;
  assign window[1] = result_window;
  assign window[2] = request_window;
  assign window[3] = |hit_increment;

  for (genvar i = 0; i < 4; i++) begin : g_counter
    logic        count_clk;
    logic [31:0] value_next;
    logic [31:0] value_q;

    // The event selects after the carry, so a port reaches only the last
    // select of a single-step counter.
    if (i < 3) begin : g_step
      logic [31:0] plus_one;

      assign plus_one = value_q + 32'd1;
      assign value_next = clear_pulse ? {30'd0, increment[i]} : (increment[i][0] ? plus_one : value_q);
    end else begin : g_sum
      logic [31:0] plus_one;
      logic [31:0] plus_two;

      // Both sums are formed ahead of the lookup, which only selects.
      assign plus_one = value_q + 32'd1;
      assign plus_two = value_q + 32'd2;
      assign value_next = clear_pulse ? {30'd0, increment[i]} : (increment[i][1] ? plus_two : plus_one);
    end

    bms_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (window[i] | clear_pulse | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= value_next;
      end
    end

    assign count_q[i] = value_q;
  end

  assign command_count = count_q[0];
  assign result_count = count_q[1];
  assign request_count = count_q[2];
  assign hit_count = count_q[3];

endmodule
