// ============================================================================
// bms_second_reset_miter.sv
// Compare datapath against its copy with a changed read reset
// ============================================================================

`ifdef BMS_DEEP_BUFFER
`define MITER_ADDRESS_BITS 8
`else
`define MITER_ADDRESS_BITS 6
`endif

// The unit is the compare datapath of the top: compare control, both
// footprint buffers, the gathers, lanes, adder trees, accumulators and the
// result stage. The mutant is in the reference buffer, so the design and
// mutant copies run from the reference buffer to the result. Compare
// control, the target buffer and its gather see nothing of that path but
// the stall, so one instance of each drives both copies from the design's
// stall, and the mutant's stall must equal it. Commands, fill writes and
// res_ready are free, so the proof holds for whatever the rest of the
// block drives. Every register starts from any value.
module bms_second_reset_miter #(
  parameter int ADDRESS_BITS    = `MITER_ADDRESS_BITS,
  parameter int MIN_RESET_EDGES = 2
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    scan_mode,

  // start candidate
  input logic                    cand_valid,
  input logic [1:0]              cand_entry,
  input logic                    cand_ready,
  input logic                    cand_error,
  input logic                    cand_format_error,
  input logic                    cand_ref_half,
  input logic                    cand_tgt_half,
  input logic [2:0]              cand_ref_slot,
  input logic [2:0]              cand_tgt_slot,
  input logic [3:0]              cand_ref_x,
  input logic [3:0]              cand_tgt_x,
  input logic                    cand_wide,
  input logic [3:0]              cand_height_m1,
  input logic                    cand_ssd,
  input logic [15:0]             cand_tag,

  // fill writes
  input logic                    ref_write_valid,
  input logic                    tgt_write_valid,
  input logic                    write_half,
  input logic [1:0]              write_banks,
  input logic [ADDRESS_BITS-1:0] write_addr,
  input logic [511:0]            capture_data,

  // result
  input logic                    res_ready,

  // reference SRAM read data
  input logic [3:0][255:0]       ref_ram_data
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic core_rst_n;
  logic first_reset_edge;
  logic compare;

  bms_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  bms_miter_reset #(
    .MIN_RESET_EDGES (MIN_RESET_EDGES)
  ) u_reset_rule (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .core_rst_n       (core_rst_n),
    .first_reset_edge (first_reset_edge),
    .compare          (compare)
  );

  // ==========================================================================
  // Compare control
  // ==========================================================================

  logic                    stall;
  logic                    read_valid;
  logic                    ref_read_half;
  logic [ADDRESS_BITS-1:0] ref_read_addr_even;
  logic [ADDRESS_BITS-1:0] ref_read_addr_odd;
  logic                    ref_read_first_odd;
  logic                    ref_read_first_held;
  logic [2:0]              ref_read_shift;
  logic                    tgt_read_half;
  logic [ADDRESS_BITS-1:0] tgt_read_addr_even;
  logic [ADDRESS_BITS-1:0] tgt_read_addr_odd;
  logic                    tgt_read_first_odd;
  logic                    tgt_read_first_held;
  logic [2:0]              tgt_read_shift;
  logic                    gather_load;
  logic [2:0]              ref_shift;
  logic [2:0]              tgt_shift;
  logic                    load_difference;
  logic                    load_square;
  logic                    ssd;
  logic                    load_partial;
  logic                    load_sum;
  logic                    accumulate;
  logic                    accumulate_clear;
  logic                    result_push;
  logic [15:0]             result_tag;
  logic                    result_error;

  bms_compare_ctrl #(
    .TEXELS_PER_PASS (8),
    .ADDRESS_BITS    (ADDRESS_BITS)
  ) u_ctrl (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (1'b0),
    .stall               (stall),
    .cand_valid          (cand_valid),
    .cand_entry          (cand_entry),
    .cand_ready          (cand_ready),
    .cand_error          (cand_error),
    .cand_format_error   (cand_format_error),
    .cand_ref_half       (cand_ref_half),
    .cand_tgt_half       (cand_tgt_half),
    .cand_ref_slot       (cand_ref_slot),
    .cand_tgt_slot       (cand_tgt_slot),
    .cand_ref_x          (cand_ref_x),
    .cand_tgt_x          (cand_tgt_x),
    .cand_wide           (cand_wide),
    .cand_height_m1      (cand_height_m1),
    .cand_ssd            (cand_ssd),
    .cand_tag            (cand_tag),
    .start               (),
    .last_read           (),
    .last_read_entry     (),
    .read_valid          (read_valid),
    .ref_read_half       (ref_read_half),
    .ref_read_addr_even  (ref_read_addr_even),
    .ref_read_addr_odd   (ref_read_addr_odd),
    .ref_read_first_odd  (ref_read_first_odd),
    .ref_read_first_held (ref_read_first_held),
    .ref_read_shift      (ref_read_shift),
    .tgt_read_half       (tgt_read_half),
    .tgt_read_addr_even  (tgt_read_addr_even),
    .tgt_read_addr_odd   (tgt_read_addr_odd),
    .tgt_read_first_odd  (tgt_read_first_odd),
    .tgt_read_first_held (tgt_read_first_held),
    .tgt_read_shift      (tgt_read_shift),
    .gather_load         (gather_load),
    .ref_shift           (ref_shift),
    .tgt_shift           (tgt_shift),
    .load_difference     (load_difference),
    .load_square         (load_square),
    .ssd                 (ssd),
    .load_partial        (load_partial),
    .load_sum            (load_sum),
    .accumulate          (accumulate),
    .accumulate_clear    (accumulate_clear),
    .result_push         (result_push),
    .result_tag          (result_tag),
    .result_error        (result_error)
  );

  // ==========================================================================
  // Target buffer and gather
  // ==========================================================================

  logic [255:0] tgt_first;
  logic [223:0] tgt_second;
  logic [255:0] tgt_rotated;

  bms_footprint #(
    .TEXELS_PER_PASS (8),
    .ADDRESS_BITS    (ADDRESS_BITS)
  ) u_tgt_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .stall           (stall),
    .read_valid      (read_valid),
    .read_half       (tgt_read_half),
    .read_addr_even  (tgt_read_addr_even),
    .read_addr_odd   (tgt_read_addr_odd),
    .read_first_odd  (tgt_read_first_odd),
    .read_first_held (tgt_read_first_held),
    .read_shift      (tgt_read_shift),
    .write_valid     (tgt_write_valid),
    .write_half      (write_half),
    .write_banks     (write_banks),
    .write_addr      (write_addr),
    .write_data      (capture_data),
    .read_first      (tgt_first),
    .read_second     (tgt_second)
  );

  bms_gather #(
    .TEXELS_PER_PASS (8)
  ) u_tgt_gather (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (1'b0),
    .load    (gather_load),
    .shift   (tgt_shift),
    .first   (tgt_first),
    .second  (tgt_second),
    .rotated (tgt_rotated)
  );

  // ==========================================================================
  // Reference buffer and gather, design and mutant
  // ==========================================================================

  logic [255:0] design_ref_first;
  logic [223:0] design_ref_second;
  logic [255:0] design_ref_rotated;
  logic [255:0] mutant_ref_first;
  logic [223:0] mutant_ref_second;
  logic [255:0] mutant_ref_rotated;

  bms_footprint #(
    .TEXELS_PER_PASS (8),
    .ADDRESS_BITS    (ADDRESS_BITS)
  ) u_ref_design (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .stall           (stall),
    .read_valid      (read_valid),
    .read_half       (ref_read_half),
    .read_addr_even  (ref_read_addr_even),
    .read_addr_odd   (ref_read_addr_odd),
    .read_first_odd  (ref_read_first_odd),
    .read_first_held (ref_read_first_held),
    .read_shift      (ref_read_shift),
    .write_valid     (ref_write_valid),
    .write_half      (write_half),
    .write_banks     (write_banks),
    .write_addr      (write_addr),
    .write_data      (capture_data),
    .read_first      (design_ref_first),
    .read_second     (design_ref_second)
  );

  bms_footprint_mutant #(
    .TEXELS_PER_PASS (8),
    .ADDRESS_BITS    (ADDRESS_BITS)
  ) u_ref_mutant (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .stall           (stall),
    .read_valid      (read_valid),
    .read_half       (ref_read_half),
    .read_addr_even  (ref_read_addr_even),
    .read_addr_odd   (ref_read_addr_odd),
    .read_first_odd  (ref_read_first_odd),
    .read_first_held (ref_read_first_held),
    .read_shift      (ref_read_shift),
    .write_valid     (ref_write_valid),
    .write_half      (write_half),
    .write_banks     (write_banks),
    .write_addr      (write_addr),
    .write_data      (capture_data),
    .read_first      (mutant_ref_first),
    .read_second     (mutant_ref_second)
  );

  // shared read data
  assign u_ref_design.u_half0_even.u_ram.read_word = ref_ram_data[0];
  assign u_ref_design.u_half0_odd.u_ram.read_word = ref_ram_data[1];
  assign u_ref_design.u_half1_even.u_ram.read_word = ref_ram_data[2];
  assign u_ref_design.u_half1_odd.u_ram.read_word = ref_ram_data[3];
  assign u_ref_mutant.u_half0_even.u_ram.read_word = ref_ram_data[0];
  assign u_ref_mutant.u_half0_odd.u_ram.read_word = ref_ram_data[1];
  assign u_ref_mutant.u_half1_even.u_ram.read_word = ref_ram_data[2];
  assign u_ref_mutant.u_half1_odd.u_ram.read_word = ref_ram_data[3];

  bms_gather #(
    .TEXELS_PER_PASS (8)
  ) u_ref_gather_design (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (1'b0),
    .load    (gather_load),
    .shift   (ref_shift),
    .first   (design_ref_first),
    .second  (design_ref_second),
    .rotated (design_ref_rotated)
  );

  bms_gather #(
    .TEXELS_PER_PASS (8)
  ) u_ref_gather_mutant (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (1'b0),
    .load    (gather_load),
    .shift   (ref_shift),
    .first   (mutant_ref_first),
    .second  (mutant_ref_second),
    .rotated (mutant_ref_rotated)
  );

  // ==========================================================================
  // Lanes to result, design and mutant
  // ==========================================================================

  logic         design_res_valid;
  logic [127:0] design_res_sum;
  logic [15:0]  design_res_tag;
  logic         design_res_error;
  logic         design_stall_next;
  logic         mutant_res_valid;
  logic [127:0] mutant_res_sum;
  logic [15:0]  mutant_res_tag;
  logic         mutant_res_error;
  logic         mutant_stall;
  logic         mutant_stall_next;

  bms_miter_datapath u_datapath_design (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ref_rotated      (design_ref_rotated),
    .tgt_rotated      (tgt_rotated),
    .load_difference  (load_difference),
    .load_square      (load_square),
    .ssd              (ssd),
    .load_partial     (load_partial),
    .load_sum         (load_sum),
    .accumulate       (accumulate),
    .accumulate_clear (accumulate_clear),
    .result_push      (result_push),
    .result_tag       (result_tag),
    .result_error     (result_error),
    .res_valid        (design_res_valid),
    .res_ready        (res_ready),
    .res_sum          (design_res_sum),
    .res_tag          (design_res_tag),
    .res_error        (design_res_error),
    .stall            (stall),
    .stall_next       (design_stall_next)
  );

  bms_miter_datapath u_datapath_mutant (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ref_rotated      (mutant_ref_rotated),
    .tgt_rotated      (tgt_rotated),
    .load_difference  (load_difference),
    .load_square      (load_square),
    .ssd              (ssd),
    .load_partial     (load_partial),
    .load_sum         (load_sum),
    .accumulate       (accumulate),
    .accumulate_clear (accumulate_clear),
    .result_push      (result_push),
    .result_tag       (result_tag),
    .result_error     (result_error),
    .res_valid        (mutant_res_valid),
    .res_ready        (res_ready),
    .res_sum          (mutant_res_sum),
    .res_tag          (mutant_res_tag),
    .res_error        (mutant_res_error),
    .stall            (mutant_stall),
    .stall_next       (mutant_stall_next)
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================

`ifndef MITER_LANES
  // result port and stall
  always_comb begin
    if (compare) begin
      assert (mutant_res_valid == design_res_valid);
      assert (mutant_res_sum == design_res_sum);
      assert (mutant_res_tag == design_res_tag);
      assert (mutant_res_error == design_res_error);
      assert (mutant_stall == stall);
      assert (mutant_stall_next == design_stall_next);
    end
  end
`endif

`ifndef MITER_NO_LEMMAS
  // ==========================================================================
  // Lemmas
  // ==========================================================================

  // The read registers differ only while they hold their reset values
  // (fresh). A pass gathers them then only if it reads nothing, which is a
  // command with a format error. Its data is marked (taint) down to the
  // accumulators, and its result is an error with zero sums. The shadow
  // flags follow the loads of the compare stages, and bubble marks the
  // passes of such commands.
  logic [10:2] bubble = '0;
  logic [9:5]  taint = '0;
  logic        taint_total = 1'b0;
  logic        fresh = 1'b1;
  logic [10:2] stage_valid;
  logic [10:2] stage_load;

  assign stage_valid = u_ctrl.stage_valid_q;
  assign stage_load = u_ctrl.stage_load;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bubble <= '0;
      taint <= '0;
      taint_total <= 1'b0;
      fresh <= 1'b1;
    end else begin
      if (stage_load[2]) begin
        bubble[2] <= u_ctrl.bubble_q;
      end
      for (int k = 3; k <= 10; k++) begin
        if (stage_load[k]) begin
          bubble[k] <= bubble[k-1];
        end
      end

      if (u_ref_design.load_read) begin
        fresh <= 1'b0;
      end

      if (stage_load[5]) begin
        taint[5] <= fresh;
      end
      for (int k = 6; k <= 9; k++) begin
        if (stage_load[k]) begin
          taint[k] <= taint[k-1];
        end
      end

      if (stage_load[10]) begin
        taint_total <= accumulate_clear ? taint[9] : taint_total | taint[9];
      end
    end
  end

  // SRAM pins, pass order and the path to the lanes
`include "bms_second_reset_lanes.svh"

`ifndef MITER_LANES
  // adder trees and accumulators
  for (genvar c = 0; c < 4; c++) begin : g_channel_check
    always_comb begin
      if (compare) begin
        assert (u_datapath_mutant.g_channel[c].u_tree.low_partial == u_datapath_design.g_channel[c].u_tree.low_partial
                || taint[8]);
        assert (u_datapath_mutant.g_channel[c].u_tree.high_partial == u_datapath_design.g_channel[c].u_tree.high_partial
                || taint[8]);
        assert (u_datapath_mutant.g_channel[c].u_tree.sum == u_datapath_design.g_channel[c].u_tree.sum
                || taint[9]);
        assert (u_datapath_mutant.g_channel[c].u_accumulator.total == u_datapath_design.g_channel[c].u_accumulator.total
                || taint_total);
      end
    end
  end

  // result stage
  always_comb begin
    if (compare) begin
      assert (!taint_total || bubble[10]);
      assert (u_datapath_mutant.u_result.out_valid_q == u_datapath_design.u_result.out_valid_q);
      assert (u_datapath_mutant.u_result.hold_valid_q == u_datapath_design.u_result.hold_valid_q);
      assert (u_datapath_mutant.u_result.out_sum_q == u_datapath_design.u_result.out_sum_q);
      assert (u_datapath_mutant.u_result.out_tag_q == u_datapath_design.u_result.out_tag_q);
      assert (u_datapath_mutant.u_result.out_error_q == u_datapath_design.u_result.out_error_q);
      assert (u_datapath_mutant.u_result.hold_sum_q == u_datapath_design.u_result.hold_sum_q);
      assert (u_datapath_mutant.u_result.hold_tag_q == u_datapath_design.u_result.hold_tag_q);
      assert (u_datapath_mutant.u_result.hold_error_q == u_datapath_design.u_result.hold_error_q);
    end
  end
`endif
`endif

endmodule

`undef MITER_ADDRESS_BITS
