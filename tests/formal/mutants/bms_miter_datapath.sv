// ============================================================================
// bms_miter_datapath.sv
// Lanes, adder trees, accumulators and result, as in the top
// ============================================================================

module bms_miter_datapath (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] ref_rotated,
  input  logic [255:0] tgt_rotated,
  input  logic         load_difference,
  input  logic         load_square,
  input  logic         ssd,
  input  logic         load_partial,
  input  logic         load_sum,
  input  logic         accumulate,
  input  logic         accumulate_clear,
  input  logic         result_push,
  input  logic [15:0]  result_tag,
  input  logic         result_error,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_sum,
  output logic [15:0]  res_tag,
  output logic         res_error,
  output logic         stall,
  output logic         stall_next
);

  localparam int T = 8;
  localparam int LANES = 4 * T;

  logic [16*LANES-1:0] squares;
  logic [18:0]         channel_sum [4];
  logic [127:0]        totals;

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    bms_diff_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .load_difference (load_difference),
      .load_square     (load_square),
      .ssd             (ssd),
      .reference       (ref_rotated[8*l +: 8]),
      .target          (tgt_rotated[8*l +: 8]),
      .square          (squares[16*l +: 16])
    );
  end

  // adder trees and accumulators
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [16*T-1:0] terms;

    for (genvar i = 0; i < T; i++) begin : g_term
      assign terms[16*i +: 16] = squares[16*(4*i+c) +: 16];
    end

    bms_adder_tree #(
      .TEXELS_PER_PASS (T)
    ) u_tree (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .load_partial (load_partial),
      .load_sum     (load_sum),
      .terms        (terms),
      .sum          (channel_sum[c])
    );

    bms_accumulator u_accumulator (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (1'b0),
      .load    (accumulate),
      .clear   (accumulate_clear),
      .sum     (channel_sum[c]),
      .total   (totals[32*c +: 32])
    );
  end

  // result
  bms_result u_result (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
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

endmodule
