// ============================================================================
// baeza_bms.sv
// Block-matching sampler top level
// ============================================================================

// The scan inputs are stitched after placement and unused in the RTL.
// verilator lint_off UNUSEDSIGNAL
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
  // verilator lint_on UNUSEDSIGNAL

  localparam int T = TEXELS_PER_PASS;

  // The deep-buffer part's design file defines BMS_DEEP_BUFFER: eight
  // footprints a half in 256-word SRAMs, and its own identity
`ifdef BMS_DEEP_BUFFER
  localparam int          FOOTPRINT_SLOTS = 8;
  localparam int          ADDRESS_BITS    = 8;
  localparam logic [15:0] BLOCK_CODE      = 16'hB001;
  localparam logic [7:0]  RTL_REVISION    = 8'h02;
  localparam logic [7:0]  METAL_REVISION  = 8'h00;
`else
  localparam int          FOOTPRINT_SLOTS = 1;
  localparam int          ADDRESS_BITS    = 6;
  localparam logic [15:0] BLOCK_CODE      = 16'hB000;
  localparam logic [7:0]  RTL_REVISION    = 8'h03;
  // A metal change's design file gives the metal revision that it sets
`ifdef BMS_METAL_REVISION
  localparam logic [7:0]  METAL_REVISION  = `BMS_METAL_REVISION;
`else
  localparam logic [7:0]  METAL_REVISION  = 8'h00;
`endif
`endif
  localparam int LANES = 4 * T;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic axi_rst_n;
  logic axi_response_enable;

  bms_reset_sync u_core_reset (
    .clk             (clk),
    .sample_clk      (clk),
    .rst_in_n        (rst_n),
    .scan_mode       (scan_mode),
    .rst_out_n       (core_rst_n),
    .response_enable ()
  );

  // The AXI reset also gives RVALID and BVALID their enable, which samples
  // the pin on clk as well
  bms_reset_sync #(
    .RESPONSE_ENABLE (1'b1)
  ) u_axi_reset (
    .clk             (aclk),
    .sample_clk      (clk),
    .rst_in_n        (aresetn),
    .scan_mode       (scan_mode),
    .rst_out_n       (axi_rst_n),
    .response_enable (axi_response_enable)
  );

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // register file
  logic [7:0]   ref_surface;
  logic [7:0]   tgt_surface;
  logic         invalidate;
  logic         counters_clear;
  logic [1:0]   status_clear;
  logic         ref_surface_written;
  logic         tgt_surface_written;
  logic [1:0]   status;
  logic [31:0]  command_count;
  logic [31:0]  result_count;
  logic [31:0]  request_count;
  logic [31:0]  hit_count;

  // command queue
  logic         accept;
  logic         format_event;
  logic         lookup_valid;
  logic [1:0]   lookup_entry;
  logic         lookup_format_error;
  logic [7:0]   lookup_ref_surface;
  logic [12:0]  lookup_ref_group;
  logic [15:0]  lookup_ref_y;
  logic [7:0]   lookup_tgt_surface;
  logic [12:0]  lookup_tgt_group;
  logic [15:0]  lookup_tgt_y;
  logic         lookup_wide;
  logic [3:0]   lookup_height_m1;
  logic [1:0]   fill_entry;
  logic         fill_target;
  logic [7:0]   fill_surface;
  logic [12:0]  fill_group;
  logic [15:0]  fill_y;
  logic         cand_valid;
  logic         cand_bypass;
  logic [1:0]   cand_entry;
  logic         cand_format_error;
  logic [3:0]   cand_ref_x;
  logic [3:0]   cand_tgt_x;
  logic         cand_wide;
  logic [3:0]   cand_height_m1;
  logic         cand_ssd;
  logic [15:0]  cand_tag;

  // fill sequencer
  logic [1:0]   hit_increment;
  logic [33:0]  early_ref_coords;
  logic [33:0]  early_tgt_coords;
  logic [2:0]   cand_ref_slot;
  logic [2:0]   cand_tgt_slot;
  logic         cand_ready;
  logic         cand_error;
  logic         cand_ref_half;
  logic         cand_tgt_half;
  logic         fill_error_event;
  logic         request_sent;
  logic         ref_write_valid;
  logic         tgt_write_valid;
  logic         write_half;
  logic [1:0]   write_banks;
  logic [ADDRESS_BITS-1:0] write_addr;
  logic [511:0] capture_data;
  logic         capture_error;

  // compare control
  logic         start;
  logic         last_read;
  logic [1:0]   last_read_entry;
  logic         read_valid;
  logic         ref_read_half;
  logic [ADDRESS_BITS-1:0] ref_read_addr_even;
  logic [ADDRESS_BITS-1:0] ref_read_addr_odd;
  logic         ref_read_first_odd;
  logic         ref_read_first_held;
  logic [2:0]   ref_read_shift;
  logic         tgt_read_half;
  logic [ADDRESS_BITS-1:0] tgt_read_addr_even;
  logic [ADDRESS_BITS-1:0] tgt_read_addr_odd;
  logic         tgt_read_first_odd;
  logic         tgt_read_first_held;
  logic [2:0]   tgt_read_shift;
  logic         gather_load;
  logic [2:0]   ref_shift;
  logic [2:0]   tgt_shift;
  logic         load_difference;
  logic         load_square;
  logic         ssd;
  logic         load_partial;
  logic         load_sum;
  logic         accumulate;
  logic         accumulate_clear;
  logic         result_push;
  logic [15:0]  result_tag;
  logic         result_error;

  // result
  logic         stall;
  logic         stall_next;

  // datapath
  logic [255:0]       ref_first;
  logic [32*T-33:0]   ref_second;
  logic [255:0]       tgt_first;
  logic [32*T-33:0]   tgt_second;
  logic [32*T-1:0]    ref_rotated;
  logic [32*T-1:0]    tgt_rotated;
  logic [16*LANES-1:0] squares;
  logic [18:0]        channel_sum [4];
  logic [127:0]       totals;

  // ==========================================================================
  // Register file
  // ==========================================================================

  bms_axi_regs #(
    .BLOCK_CODE     (BLOCK_CODE),
    .RTL_REVISION   (RTL_REVISION),
    .METAL_REVISION (METAL_REVISION)
  ) u_axi_regs (
    .aclk                (aclk),
    .rst_n               (axi_rst_n),
    .response_enable     (axi_response_enable),
    .scan_en             (scan_en),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .irq                 (irq),
    .status              (status),
    .command_count       (command_count),
    .result_count        (result_count),
    .request_count       (request_count),
    .hit_count           (hit_count),
    .ref_surface         (ref_surface),
    .tgt_surface         (tgt_surface),
    .invalidate          (invalidate),
    .counters_clear      (counters_clear),
    .status_clear        (status_clear),
    .ref_surface_written (ref_surface_written),
    .tgt_surface_written (tgt_surface_written)
  );

  bms_counters u_counters (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .command_event      (accept),
    .result_event       (res_valid & res_ready),
    .request_event      (request_sent),
    .command_window     (cmd_ready),
    .result_window      (res_valid),
    .request_window     (request_sent),
    .hit_increment      (hit_increment),
    .fill_error_event   (fill_error_event),
    .format_error_event (format_event),
    .status_clear       (status_clear),
    .counters_clear     (counters_clear),
    .status             (status),
    .command_count      (command_count),
    .result_count       (result_count),
    .request_count      (request_count),
    .hit_count          (hit_count)
  );

  // ==========================================================================
  // Command queue
  // ==========================================================================

  bms_cmd_queue u_cmd_queue (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .accept              (accept),
    .format_event        (format_event),
    .ref_surface         (ref_surface),
    .tgt_surface         (tgt_surface),
    .lookup_valid        (lookup_valid),
    .lookup_entry        (lookup_entry),
    .lookup_format_error (lookup_format_error),
    .lookup_ref_surface  (lookup_ref_surface),
    .lookup_ref_group    (lookup_ref_group),
    .lookup_ref_y        (lookup_ref_y),
    .lookup_tgt_surface  (lookup_tgt_surface),
    .lookup_tgt_group    (lookup_tgt_group),
    .lookup_tgt_y        (lookup_tgt_y),
    .lookup_wide         (lookup_wide),
    .lookup_height_m1    (lookup_height_m1),
    .early_ref_coords    (early_ref_coords),
    .early_tgt_coords    (early_tgt_coords),
    .fill_entry          (fill_entry),
    .fill_target         (fill_target),
    .fill_surface        (fill_surface),
    .fill_group          (fill_group),
    .fill_y              (fill_y),
    .cand_valid          (cand_valid),
    .cand_bypass         (cand_bypass),
    .cand_entry          (cand_entry),
    .cand_format_error   (cand_format_error),
    .cand_ref_x          (cand_ref_x),
    .cand_tgt_x          (cand_tgt_x),
    .cand_wide           (cand_wide),
    .cand_height_m1      (cand_height_m1),
    .cand_ssd            (cand_ssd),
    .cand_tag            (cand_tag),
    .start               (start),
    .release_entry       (last_read)
  );

  // ==========================================================================
  // Fill sequencer and return capture
  // ==========================================================================

  bms_fill_seq #(
    .FOOTPRINT_SLOTS (FOOTPRINT_SLOTS),
    .ADDRESS_BITS    (ADDRESS_BITS)
  ) u_fill_seq (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .lookup_valid        (lookup_valid),
    .lookup_entry        (lookup_entry),
    .lookup_format_error (lookup_format_error),
    .lookup_ref_surface  (lookup_ref_surface),
    .lookup_ref_group    (lookup_ref_group),
    .lookup_ref_y        (lookup_ref_y),
    .lookup_tgt_surface  (lookup_tgt_surface),
    .lookup_tgt_group    (lookup_tgt_group),
    .lookup_tgt_y        (lookup_tgt_y),
    .lookup_wide         (lookup_wide),
    .lookup_height_m1    (lookup_height_m1),
    .hit_increment       (hit_increment),
    .early_load          (cmd_ready),
    .early_ref_coords    (early_ref_coords),
    .early_tgt_coords    (early_tgt_coords),
    .cand_entry          (cand_entry),
    .cand_bypass         (cand_bypass),
    .cand_ready          (cand_ready),
    .cand_error          (cand_error),
    .cand_ref_half       (cand_ref_half),
    .cand_tgt_half       (cand_tgt_half),
    .cand_ref_slot       (cand_ref_slot),
    .cand_tgt_slot       (cand_tgt_slot),
    .last_read           (last_read),
    .last_read_entry     (last_read_entry),
    .invalidate          (invalidate),
    .ref_surface_written (ref_surface_written),
    .tgt_surface_written (tgt_surface_written),
    .axi_rst_n           (axi_rst_n),
    .fill_entry          (fill_entry),
    .fill_target         (fill_target),
    .fill_surface        (fill_surface),
    .fill_group          (fill_group),
    .fill_y              (fill_y),
    .fill_req_valid      (fill_req_valid),
    .fill_req_ready      (fill_req_ready),
    .fill_req_surface    (fill_req_surface),
    .fill_req_x          (fill_req_x),
    .fill_req_y          (fill_req_y),
    .request_sent        (request_sent),
    .fill_rsp_valid      (fill_rsp_valid),
    .fill_rsp_ready      (fill_rsp_ready),
    .capture_error       (capture_error),
    .fill_error_event    (fill_error_event),
    .stall               (stall),
    .stall_next          (stall_next),
    .ref_write_valid     (ref_write_valid),
    .tgt_write_valid     (tgt_write_valid),
    .write_half          (write_half),
    .write_banks         (write_banks),
    .write_addr          (write_addr)
  );

  bms_fill_capture u_fill_capture (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_ready (fill_rsp_ready),
    .fill_rsp_data  (fill_rsp_data),
    .fill_rsp_error (fill_rsp_error),
    .data           (capture_data),
    .error          (capture_error)
  );

  // ==========================================================================
  // Compare control
  // ==========================================================================

  bms_compare_ctrl #(
    .TEXELS_PER_PASS (T),
    .ADDRESS_BITS    (ADDRESS_BITS)
  ) u_compare_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .stall              (stall),
    .cand_valid         (cand_valid),
    .cand_entry         (cand_entry),
    .cand_ready         (cand_ready),
    .cand_error         (cand_error),
    .cand_format_error  (cand_format_error),
    .cand_ref_half      (cand_ref_half),
    .cand_tgt_half      (cand_tgt_half),
    .cand_ref_slot      (cand_ref_slot),
    .cand_tgt_slot      (cand_tgt_slot),
    .cand_ref_x         (cand_ref_x),
    .cand_tgt_x         (cand_tgt_x),
    .cand_wide          (cand_wide),
    .cand_height_m1     (cand_height_m1),
    .cand_ssd           (cand_ssd),
    .cand_tag           (cand_tag),
    .start              (start),
    .last_read          (last_read),
    .last_read_entry    (last_read_entry),
    .read_valid         (read_valid),
    .ref_read_half      (ref_read_half),
    .ref_read_addr_even (ref_read_addr_even),
    .ref_read_addr_odd  (ref_read_addr_odd),
    .ref_read_first_odd (ref_read_first_odd),
    .ref_read_first_held (ref_read_first_held),
    .ref_read_shift     (ref_read_shift),
    .tgt_read_half      (tgt_read_half),
    .tgt_read_addr_even (tgt_read_addr_even),
    .tgt_read_addr_odd  (tgt_read_addr_odd),
    .tgt_read_first_odd (tgt_read_first_odd),
    .tgt_read_first_held (tgt_read_first_held),
    .tgt_read_shift     (tgt_read_shift),
    .gather_load        (gather_load),
    .ref_shift          (ref_shift),
    .tgt_shift          (tgt_shift),
    .load_difference    (load_difference),
    .load_square        (load_square),
    .ssd                (ssd),
    .load_partial       (load_partial),
    .load_sum           (load_sum),
    .accumulate         (accumulate),
    .accumulate_clear   (accumulate_clear),
    .result_push        (result_push),
    .result_tag         (result_tag),
    .result_error       (result_error)
  );

  // ==========================================================================
  // Footprint buffers
  // ==========================================================================

  bms_footprint #(
    .TEXELS_PER_PASS (T),
    .ADDRESS_BITS    (ADDRESS_BITS)
  ) u_ref_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .stall          (stall),
    .read_valid     (read_valid),
    .read_half      (ref_read_half),
    .read_addr_even (ref_read_addr_even),
    .read_addr_odd  (ref_read_addr_odd),
    .read_first_odd (ref_read_first_odd),
    .read_first_held (ref_read_first_held),
    .read_shift     (ref_read_shift),
    .write_valid    (ref_write_valid),
    .write_half     (write_half),
    .write_banks    (write_banks),
    .write_addr     (write_addr),
    .write_data     (capture_data),
    .read_first     (ref_first),
    .read_second    (ref_second)
  );

  bms_footprint #(
    .TEXELS_PER_PASS (T),
    .ADDRESS_BITS    (ADDRESS_BITS)
  ) u_tgt_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .stall          (stall),
    .read_valid     (read_valid),
    .read_half      (tgt_read_half),
    .read_addr_even (tgt_read_addr_even),
    .read_addr_odd  (tgt_read_addr_odd),
    .read_first_odd (tgt_read_first_odd),
    .read_first_held (tgt_read_first_held),
    .read_shift     (tgt_read_shift),
    .write_valid    (tgt_write_valid),
    .write_half     (write_half),
    .write_banks    (write_banks),
    .write_addr     (write_addr),
    .write_data     (capture_data),
    .read_first     (tgt_first),
    .read_second    (tgt_second)
  );

  // ==========================================================================
  // Gather
  // ==========================================================================

  bms_gather #(
    .TEXELS_PER_PASS (T)
  ) u_ref_gather (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .load    (gather_load),
    .shift   (ref_shift),
    .first   (ref_first),
    .second  (ref_second),
    .rotated (ref_rotated)
  );

  bms_gather #(
    .TEXELS_PER_PASS (T)
  ) u_tgt_gather (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .load    (gather_load),
    .shift   (tgt_shift),
    .first   (tgt_first),
    .second  (tgt_second),
    .rotated (tgt_rotated)
  );

  // ==========================================================================
  // Difference lanes, lane 4*texel + channel
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    bms_diff_lane u_lane (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .load_difference (load_difference),
      .load_square     (load_square),
      .ssd             (ssd),
      .reference       (ref_rotated[8*l +: 8]),
      .target          (tgt_rotated[8*l +: 8]),
      .square          (squares[16*l +: 16])
    );
  end

  // ==========================================================================
  // Adder trees and accumulators, one per channel
  // ==========================================================================

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [16*T-1:0] terms;

    for (genvar i = 0; i < T; i++) begin : g_term
      assign terms[16*i +: 16] = squares[16*(4*i+c) +: 16];
    end

    bms_adder_tree #(
      .TEXELS_PER_PASS (T)
    ) u_tree (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .load_partial (load_partial),
      .load_sum     (load_sum),
      .terms        (terms),
      .sum          (channel_sum[c])
    );

    bms_accumulator u_accumulator (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .load    (accumulate),
      .clear   (accumulate_clear),
      .sum     (channel_sum[c]),
      .total   (totals[32*c +: 32])
    );
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  bms_result u_result (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (result_push),
    .push_sum   (totals),
    .push_tag   (result_tag),
    .push_error (result_error),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_sum    (res_sum),
    .res_tag    (res_tag),
    .res_error  (res_error),
    .stall      (stall),
    .stall_next (stall_next)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(read_valid && ref_write_valid && (ref_read_half == write_half)));
      assert (!(read_valid && tgt_write_valid && (tgt_read_half == write_half)));
      assert (!(ref_write_valid && tgt_write_valid));
    end
  end

endmodule
