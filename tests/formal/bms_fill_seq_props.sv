// ============================================================================
// bms_fill_seq_props.sv
// Error hand-over properties of the fill sequencer
// ============================================================================

module bms_fill_seq_props (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] used,
  input logic [1:0] hit,
  input logic [3:0] completing,
  input logic       complete_error,
  input logic [1:0] index [2],
  input logic       write_error_q,
  input logic [2:0] write_slot,
  input logic [3:0] tag_valid_q,
  input logic [3:0] fill_busy_q,
  input logic [2:0] fill_slot_q [4],
  input logic [3:0] slots_used,
  input logic       capture_new_q,
  input logic       capture_full_q
);

  // State is checked only after a core reset has been applied.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  // No lookup hits a fill in the cycle that it completes with an error.
  always_comb begin
    if (reset_seen_q && rst_n) begin
      for (int b = 0; b < 2; b++) begin
        assert (!(used[b] && hit[b] && completing[index[b]] && complete_error));
      end
    end
  end

  // An earlier failed return has cleared every tag of its fill, and the fill
  // keeps its slot until it completes.
  always_comb begin
    if (reset_seen_q && rst_n) begin
      for (int i = 0; i < 4; i++) begin
        assert (!(write_error_q && tag_valid_q[i] && fill_busy_q[i] && fill_slot_q[i] == write_slot));
      end
      assert (!(write_error_q && slots_used == 4'd0));
      assert (slots_used <= 4'd8);
      assert (!(capture_new_q && !capture_full_q));
    end
  end

  // Each half of the case is reachable on its own.
  always_comb begin
    if (reset_seen_q && rst_n) begin
      for (int b = 0; b < 2; b++) begin
        cover (used[b] && hit[b] && completing[index[b]]);
      end
      cover (|completing && complete_error);
    end
  end

endmodule

bind bms_fill_seq bms_fill_seq_props u_props (
  .clk            (clk),
  .rst_n          (rst_n),
  .used           (used),
  .hit            (hit),
  .completing     (completing),
  .complete_error (complete_error),
  .index          (index),
  .write_error_q  (write_error_q),
  .write_slot     (write_slot),
  .tag_valid_q    (tag_valid_q),
  .fill_busy_q    (fill_busy_q),
  .fill_slot_q    (fill_slot_q),
  .slots_used     (slots_used),
  .capture_new_q  (capture_new_q),
  .capture_full_q (capture_full_q)
);
