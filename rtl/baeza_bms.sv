// ============================================================================
// baeza_bms.sv
// Block-matching sampler top level
// ============================================================================

module baeza_bms #(
  parameter int TEXELS_PER_PASS = 8
) (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // command
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [95:0]  cmd_data,

  // result
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_sum,
  output logic [15:0]  res_tag,
  output logic         res_error,

  // texel cache request
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [7:0]   fill_req_surface,
  output logic [15:0]  fill_req_x,
  output logic [15:0]  fill_req_y,

  // texel cache return
  input  logic         fill_rsp_valid,
  output logic         fill_rsp_ready,
  input  logic [511:0] fill_rsp_data,
  input  logic         fill_rsp_error,

  // AXI4-Lite
  input  logic         aclk,
  input  logic         aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
