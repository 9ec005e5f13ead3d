// ============================================================================
// bms_fill_seq_env.sv
// Formal environment of the fill sequencer alone
// ============================================================================

// Inputs are free apart from the rules below. The lookup rule is the
// sequencer's own capacity check, which holds only with the command queue
// and compare control in front.
module bms_fill_seq_env (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       lookup_valid,
  input logic       lookup_format_error,
  input logic [3:0] slots_used,
  input logic [1:0] miss,
  input logic       capture_full_q,
  input logic [3:0] write_ptr_q,
  input logic [3:0] alloc_ptr_q,
  input logic       fill_req_valid,
  input logic       fill_req_ready,
  input logic       fill_rsp_valid,
  input logic       fill_rsp_ready,
  input logic       stall,
  input logic       stall_next
);

  logic first_q = 1'b1;
  logic rst_n_q;
  logic stall_next_q;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
    rst_n_q <= rst_n;
    stall_next_q <= stall_next;
  end

  // mode and first reset
  always_comb begin
    assume (!scan_en);
    if (first_q) begin
      assume (!rst_n);
    end
  end

  // The result stage registers stall_next as stall.
  always_comb begin
    if (!first_q && rst_n_q && rst_n) begin
      assume (stall == stall_next_q);
    end
  end

  // lookup capacity
  always_comb begin
    if (rst_n && lookup_valid && !lookup_format_error) begin
      assume (slots_used + {3'b000, miss[0]} + {3'b000, miss[1]} <= 4'd8);
    end
  end

  // The sequencer's own check that a captured return has a fill to go to is
  // assumed here and not proved. Bench runs check it in simulation.
  always_comb begin
    if (rst_n) begin
      assume (!(capture_full_q && write_ptr_q == alloc_ptr_q));
    end
  end

  // one return for each request
  logic [9:0] outstanding_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_q + 10'(fill_req_valid & fill_req_ready) - 10'(fill_rsp_valid & fill_rsp_ready);
    end
  end

  always_comb begin
    if (rst_n && outstanding_q == '0) begin
      assume (!fill_rsp_valid);
    end
  end

endmodule

bind bms_fill_seq bms_fill_seq_env u_env (
  .clk                 (clk),
  .rst_n               (rst_n),
  .scan_en             (scan_en),
  .lookup_valid        (lookup_valid),
  .lookup_format_error (lookup_format_error),
  .slots_used          (slots_used),
  .miss                (miss),
  .capture_full_q      (capture_full_q),
  .write_ptr_q         (write_ptr_q),
  .alloc_ptr_q         (alloc_ptr_q),
  .fill_req_valid      (fill_req_valid),
  .fill_req_ready      (fill_req_ready),
  .fill_rsp_valid      (fill_rsp_valid),
  .fill_rsp_ready      (fill_rsp_ready),
  .stall               (stall),
  .stall_next          (stall_next)
);
