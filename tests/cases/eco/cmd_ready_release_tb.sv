// ============================================================================
// cmd_ready_release_tb.sv
// First command edge after a core reset
// ============================================================================

`timescale 1ns/1ps

module cmd_ready_release_tb;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n;
  logic         aresetn;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [95:0]  cmd_data;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_sum;
  logic [15:0]  res_tag;
  logic         res_error;
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [7:0]   fill_req_surface;
  logic [15:0]  fill_req_x;
  logic [15:0]  fill_req_y;
  logic         fill_rsp_valid;
  logic         fill_rsp_ready;
  logic [511:0] fill_rsp_data;
  logic         fill_rsp_error;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  localparam int FIRST_EDGE = 4;
  localparam int EDGES      = 8;

  int unsigned failures = 0;
  int unsigned accepted = 0;

  baeza_bms dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // aclk is clk divided by two, both edges from one process
  initial begin
    forever begin
      #0.4715;
      clk = 1'b1;
      aclk = ~aclk;
      #0.4715;
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      accepted++;
    end
  end

  // ==========================================================================
  // Release check
  // ==========================================================================

  // rst_n rises just after a falling edge, so the next rising edge is R1.
  // cmd_valid is held at 1 throughout, and cmd_ready is sampled half a
  // cycle before each edge R1 to R(EDGES).
  task automatic check_release(string when);
    int unsigned earlier;
    int          first;

    earlier = accepted;
    first = 0;
    rst_n = 1'b1;
    for (int edge_index = 1; edge_index <= EDGES; edge_index++) begin
      #0.1;
      if (cmd_ready === 1'b1 && first == 0) begin
        first = edge_index;
      end
      if (edge_index < FIRST_EDGE && cmd_ready !== 1'b0) begin
        failures++;
        $error("%s: cmd_ready is %b before R%0d", when, cmd_ready, edge_index);
      end
      @(negedge clk);
    end

    if (first != FIRST_EDGE) begin
      failures++;
      $error("%s: first command edge R%0d, expected R%0d", when, first, FIRST_EDGE);
    end else if (accepted == earlier) begin
      failures++;
      $error("%s: no command accepted by R%0d", when, EDGES);
    end else begin
      $display("%s: first command accepted at R%0d", when, first);
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    cmd_valid      = 1'b0;
    cmd_data       = '0;
    res_ready      = 1'b1;
    fill_req_ready = 1'b0;
    fill_rsp_valid = 1'b0;
    fill_rsp_data  = '0;
    fill_rsp_error = 1'b0;
    s_axi_awvalid  = 1'b0;
    s_axi_awaddr   = '0;
    s_axi_wvalid   = 1'b0;
    s_axi_wdata    = '0;
    s_axi_wstrb    = '0;
    s_axi_bready   = 1'b1;
    s_axi_arvalid  = 1'b0;
    s_axi_araddr   = '0;
    s_axi_rready   = 1'b1;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = '0;

    // an 8x8 SAD command with tag 1, offered from reset on
    cmd_data[68:65] = 4'd7;
    cmd_data[85:70] = 16'd1;
    cmd_valid       = 1'b1;

    // power-on reset of both domains
    rst_n   = 1'b0;
    aresetn = 1'b0;
    repeat (6) @(posedge aclk);
    aresetn = 1'b1;
    repeat (4) @(posedge aclk);
    @(negedge clk);
    check_release("power-on reset");

    // Core reset in mid-traffic. No fill is served, so the queue fills and
    // cmd_ready falls before the reset, which must empty the queue again.
    repeat (20) @(posedge clk);
    @(negedge clk);
    if (cmd_ready !== 1'b0 || accepted != 4) begin
      failures++;
      $error("queue not full before the core reset: cmd_ready %b, %0d accepted", cmd_ready, accepted);
    end
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    check_release("core reset in mid-traffic");

    if (failures == 0) begin
      $display("ECO CASE PASS");
    end else begin
      $display("ECO CASE FAIL: %0d", failures);
    end
    $finish;
  end

endmodule
