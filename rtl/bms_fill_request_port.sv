// ============================================================================
// bms_fill_request_port.sv
// Fill request registers at the south edge
// ============================================================================

module bms_fill_request_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // request from the sequencer
  input  logic         request_valid,
  output logic         request_ready,
  input  logic [7:0]   request_surface,
  input  logic [15:0]  request_x,
  input  logic [15:0]  request_y,

  // fill request port
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [7:0]   fill_req_surface,
  output logic [15:0]  fill_req_x,
  output logic [15:0]  fill_req_y,

  // handshake of the last cycle, for the request counter
  output logic         request_sent
);

  logic         valid_q;
  logic [7:0]   surface_q;
  logic [15:0]  x_q;
  logic [15:0]  y_q;
  logic         skid_valid_q;
  logic [7:0]   skid_surface_q;
  logic [15:0]  skid_x_q;
  logic [15:0]  skid_y_q;
  logic         sent_q;
  logic         accept;

  // The sequencer sees the skid register's valid, not the port, so
  // fill_req_ready ends at the registers of this module.
  assign request_ready = ~skid_valid_q;
  assign accept = request_valid & ~skid_valid_q;

  // ==========================================================================
  // Skid register
  // ==========================================================================

  // The payload is taken on every accepted request and used only when the
  // valid bit is set, so the port reaches the valid bit alone.
  logic skid_clk;

  bms_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_surface_q <= '0;
      skid_x_q <= '0;
      skid_y_q <= '0;
    end else begin
      skid_surface_q <= request_surface;
      skid_x_q <= request_x;
      skid_y_q <= request_y;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= valid_q & ~fill_req_ready & (skid_valid_q | request_valid);
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= skid_valid_q | request_valid | (valid_q & ~fill_req_ready);
    end
  end

  // Open while a request waits, with the handshake selected inside, so
  // fill_req_ready reaches no clock gate enable.
  logic output_clk;

  bms_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (skid_valid_q | request_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      surface_q <= '0;
      x_q <= '0;
      y_q <= '0;
    end else if (~valid_q | fill_req_ready) begin
      if (skid_valid_q) begin
        surface_q <= skid_surface_q;
        x_q <= skid_x_q;
        y_q <= skid_y_q;
      end else begin
        surface_q <= request_surface;
        x_q <= request_x;
        y_q <= request_y;
      end
    end
  end

  assign fill_req_valid = valid_q & rst_n;
  assign fill_req_surface = surface_q;
  assign fill_req_x = x_q;
  assign fill_req_y = y_q;

  // ==========================================================================
  // Handshake flag
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
    end else begin
      sent_q <= valid_q & fill_req_ready;
    end
  end

  assign request_sent = sent_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!skid_valid_q || valid_q);
    end
  end

endmodule
