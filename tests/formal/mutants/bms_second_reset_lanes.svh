// ============================================================================
// bms_second_reset_lanes.svh
// Pin and lane lemmas of the read reset miter
// ============================================================================

// Included in the miter's module. The sums part of the proof takes these
// assertions as assumptions, because the lanes part proves them.

  // reference SRAM pins
  always_comb begin
    if (compare) begin
      assert (u_ref_mutant.ram_enable == u_ref_design.ram_enable);
      assert (u_ref_mutant.sram_write == u_ref_design.sram_write);
      assert (u_ref_mutant.address_even == u_ref_design.address_even);
      assert (u_ref_mutant.address_odd == u_ref_design.address_odd);
      assert (u_ref_mutant.write_bank == u_ref_design.write_bank);
    end
  end

  // passes and marks
  always_comb begin
    if (compare) begin
      assert (u_ref_design.access_valid == (stage_valid[2] && !bubble[2]));
      assert (u_ref_design.output_valid == (stage_valid[3] && !bubble[3]));
      assert (!(fresh && stage_valid[4] && !bubble[4]));
      for (int k = 5; k <= 9; k++) begin
        assert (!taint[k] || bubble[k]);
      end
      for (int k = 2; k <= 10; k++) begin
        assert (!bubble[k] || (u_ctrl.stage_error[k] && u_ctrl.stage_last[k]));
      end
      for (int k = 2; k <= 9; k++) begin
        assert (!bubble[k] || u_ctrl.stage_first[k]);
      end
      assert (!u_ctrl.bubble_q || u_ctrl.error_q);
      assert (!(u_ctrl.active_q && u_ctrl.bubble_q) || (u_ctrl.row_q == 4'd0 && u_ctrl.pass_q == 2'd0));
    end
  end

  // A pass after a last pass is a first pass. A stage that holds no pass
  // keeps the fields of the pass that left it, as does the next stage.
  always_comb begin
    if (compare) begin
      assert (!(u_ctrl.active_q && u_ctrl.stage_last[2]) || (u_ctrl.row_q == 4'd0 && u_ctrl.pass_q == 2'd0));
      for (int k = 2; k <= 9; k++) begin
        assert (!(stage_valid[k] && u_ctrl.stage_last[k+1]) || u_ctrl.stage_first[k]);
        assert (stage_valid[k] || u_ctrl.stage_last[k] == u_ctrl.stage_last[k+1]);
      end
    end
  end

  // reference buffer and gather
  always_comb begin
    if (compare) begin
      assert (u_ref_mutant.sram_enable == u_ref_design.sram_enable);
      assert (u_ref_mutant.access_valid == u_ref_design.access_valid);
      assert (u_ref_mutant.access_half == u_ref_design.access_half);
      assert (u_ref_mutant.access_first_odd == u_ref_design.access_first_odd);
      assert (u_ref_mutant.output_valid == u_ref_design.output_valid);
      assert (u_ref_mutant.output_half == u_ref_design.output_half);
      assert (u_ref_mutant.output_first_odd == u_ref_design.output_first_odd);
      assert (mutant_ref_first == design_ref_first);
      assert (mutant_ref_second == design_ref_second || fresh);
      assert (mutant_ref_rotated == design_ref_rotated || taint[5]);
    end
  end

  // lanes
  for (genvar l = 0; l < 32; l++) begin : g_lane_check
    always_comb begin
      if (compare) begin
        assert (u_datapath_mutant.g_lane[l].u_lane.difference == u_datapath_design.g_lane[l].u_lane.difference
                || taint[6]);
        assert (u_datapath_mutant.g_lane[l].u_lane.square == u_datapath_design.g_lane[l].u_lane.square
                || taint[7]);
      end
    end
  end
