// ============================================================================
// bms_read_source.sv
// Every used group read from an SRAM holding its word
// ============================================================================

// The pass schedule drives both footprint buffers from free commands, stalls
// and resets. Fill writes are free too, but never to a half that the
// command in progress reads, as the fill sequencer orders them. The harness
// keeps each SRAM's last clock (read or write, and its word) from the SRAM
// pins, and works out each pass's groups from the footprint layout. At
// every read register load the bank of each used group must have been last
// clocked by a read of that group's word, for this pass or an earlier one.
module bms_read_source #(
  parameter int TEXELS_PER_PASS = 8
) (
  input logic        clk,
  input logic        rst_n,
  input logic        stall,
  input logic        cand_valid,
  input logic [1:0]  cand_entry,
  input logic        cand_ready,
  input logic        cand_error,
  input logic        cand_format_error,
  input logic        cand_ref_half,
  input logic        cand_tgt_half,
  input logic [3:0]  cand_ref_x,
  input logic [3:0]  cand_tgt_x,
  input logic        cand_wide,
  input logic [3:0]  cand_height_m1,
  input logic        cand_ssd,
  input logic [15:0] cand_tag,
  input logic [1:0]  write_valid,
  input logic [1:0]  write_half,
  input logic [1:0][1:0] write_banks,
  input logic [1:0][5:0] write_addr
);

  localparam int T = TEXELS_PER_PASS;
  localparam int PASS_SHIFT = (T == 8) ? 3 : 2;

  // ==========================================================================
  // Environment
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ==========================================================================
  // Pass schedule and footprint buffers
  // ==========================================================================

  logic       start;
  logic       last_read;
  logic [1:0] last_read_entry;
  logic       read_valid;
  logic [1:0] read_half;
  logic [1:0][5:0] read_addr_even;
  logic [1:0][5:0] read_addr_odd;
  logic [1:0] read_first_odd;
  logic [1:0] read_first_held;
  logic [1:0][2:0] read_shift;
  logic       gather_load;
  logic [2:0] ref_shift;
  logic [2:0] tgt_shift;

  bms_compare_ctrl #(
    .TEXELS_PER_PASS (T)
  ) u_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .stall               (stall),
    .cand_valid          (cand_valid),
    .cand_entry          (cand_entry),
    .cand_ready          (cand_ready),
    .cand_error          (cand_error),
    .cand_format_error   (cand_format_error),
    .cand_ref_half       (cand_ref_half),
    .cand_tgt_half       (cand_tgt_half),
    .cand_ref_x          (cand_ref_x),
    .cand_tgt_x          (cand_tgt_x),
    .cand_wide           (cand_wide),
    .cand_height_m1      (cand_height_m1),
    .cand_ssd            (cand_ssd),
    .cand_tag            (cand_tag),
    .start               (start),
    .last_read           (last_read),
    .last_read_entry     (last_read_entry),
    .read_valid          (read_valid),
    .ref_read_half       (read_half[0]),
    .ref_read_addr_even  (read_addr_even[0]),
    .ref_read_addr_odd   (read_addr_odd[0]),
    .ref_read_first_odd  (read_first_odd[0]),
    .ref_read_first_held (read_first_held[0]),
    .ref_read_shift      (read_shift[0]),
    .tgt_read_half       (read_half[1]),
    .tgt_read_addr_even  (read_addr_even[1]),
    .tgt_read_addr_odd   (read_addr_odd[1]),
    .tgt_read_first_odd  (read_first_odd[1]),
    .tgt_read_first_held (read_first_held[1]),
    .tgt_read_shift      (read_shift[1]),
    .gather_load         (gather_load),
    .ref_shift           (ref_shift),
    .tgt_shift           (tgt_shift),
    .load_difference     (),
    .load_square         (),
    .ssd                 (),
    .load_partial        (),
    .load_sum            (),
    .accumulate          (),
    .accumulate_clear    (),
    .result_push         (),
    .result_tag          (),
    .result_error        ()
  );

  logic [1:0][3:0] command_x;
  logic [1:0]      command_half;

  assign command_x = {u_ctrl.tgt_x_q, u_ctrl.ref_x_q};
  assign command_half = {u_ctrl.tgt_half_q, u_ctrl.ref_half_q};

  for (genvar f = 0; f < 2; f++) begin : g_footprint
    logic [255:0] read_first;
    logic [32*T-33:0] read_second;

    bms_footprint #(
      .TEXELS_PER_PASS (T)
    ) u_buffer (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .stall           (stall),
      .read_valid      (read_valid),
      .read_half       (read_half[f]),
      .read_addr_even  (read_addr_even[f]),
      .read_addr_odd   (read_addr_odd[f]),
      .read_first_odd  (read_first_odd[f]),
      .read_first_held (read_first_held[f]),
      .read_shift      (read_shift[f]),
      .write_valid     (write_valid[f]),
      .write_half      (write_half[f]),
      .write_banks     (write_banks[f]),
      .write_addr      (write_addr[f]),
      .write_data      ('0),
      .read_first      (read_first),
      .read_second     (read_second)
    );

    // no fill into the half being read
    always_comb begin
      if (write_valid[f] && u_ctrl.active_q) begin
        assume (write_half[f] != command_half[f]);
      end
    end

    // ========================================================================
    // Last clock of each SRAM, from its pins
    // ========================================================================

    logic [1:0][1:0]      clocked;
    logic [1:0][1:0]      clocked_read;
    logic [1:0][1:0][5:0] clocked_word;
    logic [1:0][1:0]      enable;
    logic [1:0][1:0]      write;
    logic [1:0][1:0][5:0] address;

    assign enable = u_buffer.ram_enable;
    for (genvar h = 0; h < 2; h++) begin : g_pins
      assign write[h] = {2{u_buffer.sram_write[h]}};
      assign address[h] = {u_buffer.address_odd[h], u_buffer.address_even[h]};
    end

    initial clocked = '0;

    always_ff @(posedge clk) begin
      for (int h = 0; h < 2; h++) begin
        for (int b = 0; b < 2; b++) begin
          if (enable[h][b]) begin
            clocked[h][b] <= 1'b1;
            clocked_read[h][b] <= !write[h][b];
            clocked_word[h][b] <= address[h][b];
          end
        end
      end
    end

    // ========================================================================
    // Expected groups of each pass, from the layout
    // ========================================================================

    // Pass p of a row starts at texel x[2:0] + T*p of the footprint. Group
    // g0+k of row r lies at word 2r + k/2, in the bank of its parity.
    logic [4:0] position;
    logic [1:0] rel_first;
    logic       issue_read;
    logic       issue_bank;
    logic [5:0] issue_first_word;
    logic [5:0] issue_second_word;
    logic       issue_second_used;

    assign position = {2'b00, command_x[f][2:0]} + ({3'b000, u_ctrl.pass_q} << PASS_SHIFT);
    assign rel_first = position[4:3];
    assign issue_read = u_ctrl.issue && read_valid;
    assign issue_bank = command_x[f][3] ^ rel_first[0];
    assign issue_first_word = {1'b0, u_ctrl.row_q, 1'b0} + 6'(rel_first >> 1);
    assign issue_second_word = {1'b0, u_ctrl.row_q, 1'b0} + 6'((3'(rel_first) + 3'd1) >> 1);
    assign issue_second_used = int'(position[2:0]) + T > 8;

    // stage a: in the address registers; stage b: in the SRAM outputs
    logic       a_valid;
    logic       a_half;
    logic       a_bank;
    logic [5:0] a_first_word;
    logic [5:0] a_second_word;
    logic       a_second_used;
    logic       b_valid;
    logic       b_half;
    logic       b_bank;
    logic [5:0] b_first_word;
    logic [5:0] b_second_word;
    logic       b_second_used;
    logic       b_first_clocked;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        a_valid <= 1'b0;
        b_valid <= 1'b0;
      end else if (!stall) begin
        a_valid <= issue_read;
        a_half <= command_half[f];
        a_bank <= issue_bank;
        a_first_word <= issue_first_word;
        a_second_word <= issue_second_word;
        a_second_used <= issue_second_used;
        b_valid <= a_valid;
        b_half <= a_half;
        b_bank <= a_bank;
        b_first_word <= a_first_word;
        b_second_word <= a_second_word;
        b_second_used <= a_second_used;
        b_first_clocked <= enable[a_half][a_bank];
      end
    end

    // ========================================================================
    // Properties
    // ========================================================================

    always_comb begin
      if (started && rst_n) begin
        assert (u_buffer.load_read == (b_valid && !stall));
        if (b_valid && !stall) begin
          assert (u_buffer.output_half == b_half);
          assert (u_buffer.output_first_odd == b_bank);
          assert (clocked[b_half][b_bank] && clocked_read[b_half][b_bank] && clocked_word[b_half][b_bank] == b_first_word);
          if (b_second_used) begin
            assert (clocked[b_half][!b_bank] && clocked_read[b_half][!b_bank] && clocked_word[b_half][!b_bank] == b_second_word);
          end
        end

        // a held first bank, and a second group used
        cover (b_valid && !stall && !b_first_clocked);
        cover (b_valid && !stall && b_second_used);
        cover (b_valid && !stall && !b_first_clocked && b_half);

        // a write to the half of a pass still in flight
        cover (b_valid && !stall && !b_first_clocked && write_valid[f] && write_half[f] == b_half);
      end
    end
  end

endmodule
