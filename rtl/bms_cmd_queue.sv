// ============================================================================
// bms_cmd_queue.sv
// Command register, format check and four-entry queue
// ============================================================================

module bms_cmd_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // command port
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [95:0]  cmd_data,
  output logic         accept,
  output logic         format_event,

  // surfaces from the register file
  input  logic [7:0]   ref_surface,
  input  logic [7:0]   tgt_surface,

  // lookup stage
  output logic         lookup_valid,
  output logic [1:0]   lookup_entry,
  output logic         lookup_format_error,
  output logic [7:0]   lookup_ref_surface,
  output logic [12:0]  lookup_ref_group,
  output logic [15:0]  lookup_ref_y,
  output logic [7:0]   lookup_tgt_surface,
  output logic [12:0]  lookup_tgt_group,
  output logic [15:0]  lookup_tgt_y,
  output logic         lookup_wide,
  output logic [3:0]   lookup_height_m1,

  // footprint coordinates at the handshake
  output logic [33:0]  early_ref_coords,
  output logic [33:0]  early_tgt_coords,

  // fill request read port
  input  logic [1:0]   fill_entry,
  input  logic         fill_target,
  output logic [7:0]   fill_surface,
  output logic [12:0]  fill_group,
  output logic [15:0]  fill_y,

  // start candidate
  output logic         cand_valid,
  output logic         cand_bypass,
  output logic [1:0]   cand_entry,
  output logic         cand_format_error,
  output logic [3:0]   cand_ref_x,
  output logic [3:0]   cand_tgt_x,
  output logic         cand_wide,
  output logic [3:0]   cand_height_m1,
  output logic         cand_ssd,
  output logic [15:0]  cand_tag,

  // queue pointers
  input  logic         start,
  input  logic         release_entry
);

  localparam int ENTRIES = 4;

  // Entry word: command bits 85:0 in place, then the two latched surfaces
  localparam int WORD = 102;

  logic             ready_q;
  logic             command_valid_q;
  logic [85:0]      command_q;
  logic             command_format_q;
  logic             format_bits;
  logic             command_clk;
  logic [2:0]       tail_q;
  logic [2:0]       start_q;
  logic [2:0]       head_q;
  logic [2:0]       queued;
  logic [2:0]       occupancy;
  logic [2:0]       occupancy_next;
  logic [WORD-1:0]  entry_word [ENTRIES];
  logic             entry_format [ENTRIES];
  logic [WORD-1:0]  lookup_word;

  // --------------------------------------------------------------------------
  // Command handshake
  // --------------------------------------------------------------------------

  assign cmd_ready = ready_q & rst_n;
  assign accept = cmd_valid & cmd_ready;
  assign format_bits = |cmd_data[95:86];
  assign format_event = accept & format_bits;

  // The queue and the command register hold four commands together, so a
  // command accepted now always finds an entry at the end of its lookup.
  assign queued = tail_q - head_q;
  assign occupancy = queued + {2'b00, command_valid_q};
  assign occupancy_next = occupancy + {2'b00, accept} - {2'b00, release_entry};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= occupancy_next < 3'd4;
    end
  end

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------

  // The register loads whenever ready is 1, and command_valid_q tells a
  // command from an idle cycle. Its clock gate then sees a flip-flop, not
  // the valid port, whose budget counts from the registers' clock and not
  // from the gate's earlier one.
  bms_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (cmd_ready | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      command_q <= '0;
      command_format_q <= 1'b0;
    end else begin
      command_q <= cmd_data[85:0];
      command_format_q <= format_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid_q <= 1'b0;
    end else begin
      command_valid_q <= accept;
    end
  end

  // --------------------------------------------------------------------------
  // Lookup stage
  // --------------------------------------------------------------------------

  assign lookup_word = {tgt_surface, ref_surface, command_q};
  assign lookup_valid = command_valid_q;
  assign lookup_entry = tail_q[1:0];
  assign lookup_format_error = command_format_q;
  assign lookup_ref_surface = ref_surface;
  assign lookup_ref_group = command_q[15:3];
  assign lookup_ref_y = command_q[31:16];
  assign lookup_tgt_surface = tgt_surface;
  assign lookup_tgt_group = command_q[47:35];
  assign lookup_tgt_y = command_q[63:48];
  assign lookup_wide = command_q[64];
  assign lookup_height_m1 = command_q[68:65];

  assign early_ref_coords = {cmd_data[15:3], cmd_data[31:16], cmd_data[64], cmd_data[68:65]};
  assign early_tgt_coords = {cmd_data[47:35], cmd_data[63:48], cmd_data[64], cmd_data[68:65]};

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic            entry_clk;
    logic            entry_load;
    logic [WORD-1:0] word_q;
    logic            format_q;

    assign entry_load = command_valid_q & (tail_q[1:0] == 2'(i));

    bms_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        word_q <= '0;
        format_q <= 1'b0;
      end else begin
        word_q <= lookup_word;
        format_q <= command_format_q;
      end
    end

    assign entry_word[i] = word_q;
    assign entry_format[i] = format_q;
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
      start_q <= '0;
      head_q <= '0;
    end else begin
      if (command_valid_q) begin
        tail_q <= tail_q + 3'd1;
      end
      if (start) begin
        start_q <= start_q + 3'd1;
      end
      if (release_entry) begin
        head_q <= head_q + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill request read port
  // --------------------------------------------------------------------------

  assign fill_surface = fill_target ? entry_word[fill_entry][101:94] : entry_word[fill_entry][93:86];
  assign fill_group = fill_target ? entry_word[fill_entry][47:35] : entry_word[fill_entry][15:3];
  assign fill_y = fill_target ? entry_word[fill_entry][63:48] : entry_word[fill_entry][31:16];

  // --------------------------------------------------------------------------
  // Start candidate
  // --------------------------------------------------------------------------

  // With no looked-up command waiting, the command in its lookup cycle is
  // offered directly, which saves the cycle of the queue write.
  assign cand_bypass = start_q == tail_q;
  assign cand_valid = ~cand_bypass | command_valid_q;
  assign cand_entry = start_q[1:0];

  always_comb begin
    if (cand_bypass) begin
      cand_format_error = command_format_q;
      cand_ref_x = command_q[3:0];
      cand_tgt_x = command_q[35:32];
      cand_wide = command_q[64];
      cand_height_m1 = command_q[68:65];
      cand_ssd = command_q[69];
      cand_tag = command_q[85:70];
    end else begin
      cand_format_error = entry_format[start_q[1:0]];
      cand_ref_x = entry_word[start_q[1:0]][3:0];
      cand_tgt_x = entry_word[start_q[1:0]][35:32];
      cand_wide = entry_word[start_q[1:0]][64];
      cand_height_m1 = entry_word[start_q[1:0]][68:65];
      cand_ssd = entry_word[start_q[1:0]][69];
      cand_tag = entry_word[start_q[1:0]][85:70];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (occupancy <= 3'd4);
      assert (!start || cand_valid);
      assert (!release_entry || (head_q != start_q));
    end
  end

endmodule
