// ============================================================================
// bms_reset_x_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module bms_reset_x_tb;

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

  int unsigned  failures = 0;
  bit           break_check;

  baeza_bms dut (.*);

  // clocks from one process, so both edges land before any register acts
  initial begin
    forever begin
      #0.4715;
      clk = 1'b1;
      aclk = ~aclk;
      #0.4715;
      clk = 1'b0;
    end
  end

  // control outputs
  function automatic logic [11:0] controls();
    return {cmd_ready, res_valid, res_error, fill_req_valid, fill_rsp_ready,
            s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
            s_axi_rvalid, irq, scan_out[0]};
  endfunction

  task automatic check_known(string when);
    logic [11:0] sampled;
    sampled = controls();
    if (break_check) begin
      sampled[0] = 1'bx;
    end
    if ($isunknown(sampled)) begin
      failures++;
      $error("control output unknown %s: %b", when, sampled);
    end
  endtask

  initial begin
    break_check = $test$plusargs("break_check");

    // inputs idle, data inputs unknown
    cmd_valid      = 1'b0;
    cmd_data       = 'x;
    res_ready      = 1'b0;
    fill_req_ready = 1'b0;
    fill_rsp_valid = 1'b0;
    fill_rsp_data  = 'x;
    fill_rsp_error = 1'bx;
    s_axi_awvalid  = 1'b0;
    s_axi_awaddr   = 'x;
    s_axi_wvalid   = 1'b0;
    s_axi_wdata    = 'x;
    s_axi_wstrb    = 'x;
    s_axi_bready   = 1'b0;
    s_axi_arvalid  = 1'b0;
    s_axi_araddr   = 'x;
    s_axi_rready   = 1'b0;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = 'x;

    // both resets asserted from time zero
    rst_n   = 1'b0;
    aresetn = 1'b0;
    repeat (4) @(posedge aclk);
    #0.2;
    check_known("during reset");

    // release and run idle
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (8) @(posedge aclk);
    #0.2;
    check_known("after reset");

    repeat (16) begin
      @(posedge clk);
      #0.2;
      check_known("idle after reset");
    end

    if (failures == 0) begin
      $display("RESET X CHECK PASS");
    end else begin
      $display("RESET X CHECK FAIL: %0d", failures);
    end
    $finish;
  end

endmodule
