// ============================================================================
// bms_compare_ctrl.sv
// Pass schedule, read issue and compare stage control
// ============================================================================

module bms_compare_ctrl #(
  parameter int TEXELS_PER_PASS = 8,
  parameter int ADDRESS_BITS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,

  // start candidate
  input  logic         cand_valid,
  input  logic [1:0]   cand_entry,
  input  logic         cand_ready,
  input  logic         cand_error,
  input  logic         cand_format_error,
  input  logic         cand_ref_half,
  input  logic         cand_tgt_half,
  input  logic [2:0]   cand_ref_slot,
  input  logic [2:0]   cand_tgt_slot,
  input  logic [3:0]   cand_ref_x,
  input  logic [3:0]   cand_tgt_x,
  input  logic         cand_wide,
  input  logic [3:0]   cand_height_m1,
  input  logic         cand_ssd,
  input  logic [15:0]  cand_tag,
  output logic         start,

  // end of a command's reads
  output logic         last_read,
  output logic [1:0]   last_read_entry,

  // read issue
  output logic         read_valid,
  output logic         ref_read_half,
  output logic [ADDRESS_BITS-1:0] ref_read_addr_even,
  output logic [ADDRESS_BITS-1:0] ref_read_addr_odd,
  output logic         ref_read_first_odd,
  output logic         ref_read_first_held,
  output logic [2:0]   ref_read_shift,
  output logic         tgt_read_half,
  output logic [ADDRESS_BITS-1:0] tgt_read_addr_even,
  output logic [ADDRESS_BITS-1:0] tgt_read_addr_odd,
  output logic         tgt_read_first_odd,
  output logic         tgt_read_first_held,
  output logic [2:0]   tgt_read_shift,

  // stage loads
  output logic         gather_load,
  output logic [2:0]   ref_shift,
  output logic [2:0]   tgt_shift,
  output logic         load_difference,
  output logic         load_square,
  output logic         ssd,
  output logic         load_partial,
  output logic         load_sum,
  output logic         accumulate,
  output logic         accumulate_clear,

  // result
  output logic         result_push,
  output logic [15:0]  result_tag,
  output logic         result_error
);

  localparam int PASS_SHIFT = (TEXELS_PER_PASS == 8) ? 3 : 2;
  localparam logic [1:0] NARROW_LAST_PASS = (TEXELS_PER_PASS == 8) ? 2'd0 : 2'd1;
  localparam logic [1:0] WIDE_LAST_PASS = (TEXELS_PER_PASS == 8) ? 2'd1 : 2'd3;

  // ==========================================================================
  // Pass sequencer
  // ==========================================================================

  logic        active_q;
  logic [1:0]  entry_q;
  logic        ref_half_q;
  logic        tgt_half_q;
  logic [3:0]  ref_x_q;
  logic [3:0]  tgt_x_q;
  logic        wide_q;
  logic [3:0]  height_m1_q;
  logic        ssd_q;
  logic [15:0] tag_q;
  logic        error_q;
  logic        bubble_q;
  logic [3:0]  row_q;
  logic [1:0]  pass_q;
  logic        issue;
  logic        row_end;
  logic        at_last;
  logic        command_clk;
  logic        counter_clk;

  assign issue = active_q & ~stall;
  assign row_end = pass_q == (wide_q ? WIDE_LAST_PASS : NARROW_LAST_PASS);
  assign at_last = bubble_q | (row_end & (row_q == height_m1_q));
  assign last_read = issue & at_last;
  assign last_read_entry = entry_q;

  // The next command is loaded in the cycle of the last read ahead of it, so
  // the reads of consecutive commands are back to back.
  assign start = cand_valid & cand_ready & ~stall & (~active_q | at_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
    end else if (last_read) begin
      active_q <= 1'b0;
    end
  end

  bms_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // A command with a format error reads nothing and sends one row down the
  // pipeline to carry its result.
  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      entry_q <= '0;
      ref_half_q <= 1'b0;
      tgt_half_q <= 1'b0;
      ref_x_q <= '0;
      tgt_x_q <= '0;
      wide_q <= 1'b0;
      height_m1_q <= '0;
      ssd_q <= 1'b0;
      tag_q <= '0;
      error_q <= 1'b0;
      bubble_q <= 1'b0;
    end else begin
      entry_q <= cand_entry;
      ref_half_q <= cand_ref_half;
      tgt_half_q <= cand_tgt_half;
      ref_x_q <= cand_ref_x;
      tgt_x_q <= cand_tgt_x;
      wide_q <= cand_wide;
      height_m1_q <= cand_height_m1;
      ssd_q <= cand_ssd;
      tag_q <= cand_tag;
      error_q <= cand_error | cand_format_error;
      bubble_q <= cand_format_error;
    end
  end

  bms_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (start | issue | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      row_q <= '0;
      pass_q <= '0;
    end else if (start) begin
      row_q <= '0;
      pass_q <= '0;
    end else if (row_end) begin
      row_q <= row_q + 4'd1;
      pass_q <= '0;
    end else begin
      pass_q <= pass_q + 2'd1;
    end
  end

  // ==========================================================================
  // Read addresses
  // ==========================================================================

  // Pass p starts at texel o + T*p of the footprint: group j0 of it is the
  // first group read and the rest is the rotate amount.
  logic [4:0] pass_offset;
  logic [4:0] ref_position;
  logic [4:0] tgt_position;
  logic [2:0] ref_previous;
  logic [2:0] tgt_previous;
  logic [ADDRESS_BITS-1:0] ref_addr_first;
  logic [ADDRESS_BITS-1:0] ref_addr_second;
  logic [ADDRESS_BITS-1:0] tgt_addr_first;
  logic [ADDRESS_BITS-1:0] tgt_addr_second;

  assign pass_offset = {3'b000, pass_q} << PASS_SHIFT;
  assign ref_position = {2'b00, ref_x_q[2:0]} + pass_offset;
  assign tgt_position = {2'b00, tgt_x_q[2:0]} + pass_offset;

  // The previous pass of the row started T texels earlier. Where it read a
  // second group, that group is this pass's first, and its bank's output
  // still holds it.
  assign ref_previous = ref_position[2:0] - 3'(TEXELS_PER_PASS);
  assign tgt_previous = tgt_position[2:0] - 3'(TEXELS_PER_PASS);

  // Above the row and pair, the footprint slot, or 0 with one a half
  logic [ADDRESS_BITS-6:0] ref_base;
  logic [ADDRESS_BITS-6:0] tgt_base;

  if (ADDRESS_BITS == 6) begin : g_base_single
    assign ref_base = 1'b0;
    assign tgt_base = 1'b0;
  end else begin : g_base_slot
    logic [2:0] ref_slot_q;
    logic [2:0] tgt_slot_q;

    always_ff @(posedge command_clk) begin
      if (!rst_n) begin
        ref_slot_q <= '0;
        tgt_slot_q <= '0;
      end else begin
        ref_slot_q <= cand_ref_slot;
        tgt_slot_q <= cand_tgt_slot;
      end
    end

    assign ref_base = ref_slot_q;
    assign tgt_base = tgt_slot_q;
  end

  assign ref_addr_first = {ref_base, row_q, ref_position[4]};
  assign ref_addr_second = {ref_base, row_q, ref_position[4] | ref_position[3]};
  assign tgt_addr_first = {tgt_base, row_q, tgt_position[4]};
  assign tgt_addr_second = {tgt_base, row_q, tgt_position[4] | tgt_position[3]};

  assign read_valid = issue & ~bubble_q;
  assign ref_read_half = ref_half_q;
  assign ref_read_first_odd = ref_x_q[3] ^ ref_position[3];
  assign ref_read_addr_even = ref_read_first_odd ? ref_addr_second : ref_addr_first;
  assign ref_read_addr_odd = ref_read_first_odd ? ref_addr_first : ref_addr_second;
  assign ref_read_shift = ref_position[2:0];
  assign ref_read_first_held = (pass_q != 2'd0) && (int'(ref_previous) + TEXELS_PER_PASS > 8);
  assign tgt_read_half = tgt_half_q;
  assign tgt_read_first_odd = tgt_x_q[3] ^ tgt_position[3];
  assign tgt_read_addr_even = tgt_read_first_odd ? tgt_addr_second : tgt_addr_first;
  assign tgt_read_addr_odd = tgt_read_first_odd ? tgt_addr_first : tgt_addr_second;
  assign tgt_read_shift = tgt_position[2:0];
  assign tgt_read_first_held = (pass_q != 2'd0) && (int'(tgt_previous) + TEXELS_PER_PASS > 8);

  // ==========================================================================
  // Stage control, stage 2 (address registers) to stage 10 (accumulators)
  // ==========================================================================

  logic [10:2] stage_valid_q;
  logic [10:2] stage_load;
  logic [2:0]  stage_ref_shift [2:4];
  logic [2:0]  stage_tgt_shift [2:4];
  logic        stage_ssd [2:6];
  logic        stage_first [2:9];
  logic        stage_last [2:10];
  logic        stage_error [2:10];
  logic [15:0] stage_tag [2:10];

  assign stage_load[2] = issue;
  for (genvar k = 3; k <= 10; k++) begin : g_load
    assign stage_load[k] = stage_valid_q[k-1] & ~stall;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else if (!stall) begin
      stage_valid_q <= {stage_valid_q[9:2], issue};
    end
  end

  // stage 2, from the sequencer
  logic        entry_stage_clk;
  logic [2:0]  ref_shift_2_q;
  logic [2:0]  tgt_shift_2_q;
  logic        ssd_2_q;
  logic        first_2_q;
  logic        last_2_q;
  logic        error_2_q;
  logic [15:0] tag_2_q;

  bms_clock_gate u_entry_stage_gate (
    .clk         (clk),
    .enable      (stage_load[2] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_stage_clk)
  );

  always_ff @(posedge entry_stage_clk) begin
    if (!rst_n) begin
      ref_shift_2_q <= '0;
      tgt_shift_2_q <= '0;
      ssd_2_q <= 1'b0;
      first_2_q <= 1'b0;
      last_2_q <= 1'b0;
      error_2_q <= 1'b0;
      tag_2_q <= '0;
    end else begin
      ref_shift_2_q <= ref_position[2:0];
      tgt_shift_2_q <= tgt_position[2:0];
      ssd_2_q <= ssd_q;
      first_2_q <= (row_q == 4'd0) & (pass_q == 2'd0);
      last_2_q <= at_last;
      error_2_q <= error_q;
      tag_2_q <= tag_q;
    end
  end

  assign stage_ref_shift[2] = ref_shift_2_q;
  assign stage_tgt_shift[2] = tgt_shift_2_q;
  assign stage_ssd[2] = ssd_2_q;
  assign stage_first[2] = first_2_q;
  assign stage_last[2] = last_2_q;
  assign stage_error[2] = error_2_q;
  assign stage_tag[2] = tag_2_q;

  // stages 3 to 10, each field kept only as far as it is used
  for (genvar k = 3; k <= 10; k++) begin : g_stage
    logic        stage_clk;
    logic        last_k_q;
    logic        error_k_q;
    logic [15:0] tag_k_q;

    bms_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    if (k <= 4) begin : g_shift
      logic [2:0] ref_q;
      logic [2:0] tgt_q;

      always_ff @(posedge stage_clk) begin
        if (!rst_n) begin
          ref_q <= '0;
          tgt_q <= '0;
        end else begin
          ref_q <= stage_ref_shift[k-1];
          tgt_q <= stage_tgt_shift[k-1];
        end
      end

      assign stage_ref_shift[k] = ref_q;
      assign stage_tgt_shift[k] = tgt_q;
    end

    if (k <= 6) begin : g_ssd
      logic ssd_k_q;

      always_ff @(posedge stage_clk) begin
        if (!rst_n) begin
          ssd_k_q <= 1'b0;
        end else begin
          ssd_k_q <= stage_ssd[k-1];
        end
      end

      assign stage_ssd[k] = ssd_k_q;
    end

    if (k <= 9) begin : g_first
      logic first_q;

      always_ff @(posedge stage_clk) begin
        if (!rst_n) begin
          first_q <= 1'b0;
        end else begin
          first_q <= stage_first[k-1];
        end
      end

      assign stage_first[k] = first_q;
    end

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        last_k_q <= 1'b0;
        error_k_q <= 1'b0;
        tag_k_q <= '0;
      end else begin
        last_k_q <= stage_last[k-1];
        error_k_q <= stage_error[k-1];
        tag_k_q <= stage_tag[k-1];
      end
    end

    assign stage_last[k] = last_k_q;
    assign stage_error[k] = error_k_q;
    assign stage_tag[k] = tag_k_q;
  end

  // ==========================================================================
  // Datapath loads
  // ==========================================================================

  assign gather_load = stage_valid_q[4] & ~stall;
  assign ref_shift = stage_ref_shift[4];
  assign tgt_shift = stage_tgt_shift[4];
  assign load_difference = stage_valid_q[5] & ~stall;
  assign load_square = stage_valid_q[6] & ~stall;
  assign ssd = stage_ssd[6];
  assign load_partial = stage_valid_q[7] & ~stall;
  assign load_sum = stage_valid_q[8] & ~stall;
  assign accumulate = stage_valid_q[9] & ~stall;
  assign accumulate_clear = stage_first[9];
  assign result_push = stage_valid_q[10] & stage_last[10] & ~stall;
  assign result_tag = stage_tag[10];
  assign result_error = stage_error[10];

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && stall));
      assert (!(stall && issue));
    end
  end

endmodule
