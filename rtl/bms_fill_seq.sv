// ============================================================================
// bms_fill_seq.sv
// Footprint tags, fill requests and return writes
// ============================================================================

module bms_fill_seq #(
  parameter int FOOTPRINT_SLOTS = 1,
  parameter int ADDRESS_BITS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // lookup stage
  input  logic         lookup_valid,
  input  logic [1:0]   lookup_entry,
  input  logic         lookup_format_error,
  input  logic [7:0]   lookup_ref_surface,
  input  logic [12:0]  lookup_ref_group,
  input  logic [15:0]  lookup_ref_y,
  input  logic [7:0]   lookup_tgt_surface,
  input  logic [12:0]  lookup_tgt_group,
  input  logic [15:0]  lookup_tgt_y,
  input  logic         lookup_wide,
  input  logic [3:0]   lookup_height_m1,
  output logic [1:0]   hit_increment,

  // command handshake, for the early tag compare of eight slots a half
  input  logic         early_load,
  input  logic [33:0]  early_ref_coords,
  input  logic [33:0]  early_tgt_coords,

  // start candidate
  input  logic [1:0]   cand_entry,
  input  logic         cand_bypass,
  output logic         cand_ready,
  output logic         cand_error,
  output logic         cand_ref_half,
  output logic         cand_tgt_half,
  output logic [2:0]   cand_ref_slot,
  output logic [2:0]   cand_tgt_slot,

  // end of a command's reads
  input  logic         last_read,
  input  logic [1:0]   last_read_entry,

  // tag clears from the register file
  input  logic         invalidate,
  input  logic         ref_surface_written,
  input  logic         tgt_surface_written,
  input  logic         axi_rst_n,

  // queue read port
  output logic [1:0]   fill_entry,
  output logic         fill_target,
  input  logic [7:0]   fill_surface,
  input  logic [12:0]  fill_group,
  input  logic [15:0]  fill_y,

  // fill request
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [7:0]   fill_req_surface,
  output logic [15:0]  fill_req_x,
  output logic [15:0]  fill_req_y,
  output logic         request_sent,

  // fill return
  input  logic         fill_rsp_valid,
  output logic         fill_rsp_ready,
  input  logic         capture_error,
  output logic         fill_error_event,

  // stall
  input  logic         stall,
  input  logic         stall_next,

  // write issue
  output logic         ref_write_valid,
  output logic         tgt_write_valid,
  output logic         write_half,
  output logic [1:0]   write_banks,
  output logic [ADDRESS_BITS-1:0] write_addr
);

  localparam int SLOTS = 8;
  localparam int ENTRIES = 4;
  localparam int KEY = 42;
  localparam int COORDS = 34;

  // Footprint tags, indexed {buffer, half, footprint slot}
  localparam int FS = FOOTPRINT_SLOTS;
  localparam int TAGS = 4 * FS;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // tag state, and half state indexed {buffer, half} with buffer 0 for
  // references
  logic [KEY-1:0]  tag_key_q [TAGS];
  logic [TAGS-1:0] tag_valid_q;
  logic [TAGS-1:0] fill_busy_q;
  logic [2:0]      fill_slot_q [TAGS];
  logic [1:0]      last_user_q [4];
  logic [3:0]      last_user_live_q;
  logic [1:0]      last_half_q;

  // fill descriptors
  logic [3:0]      alloc_ptr_q;
  logic [1:0]      slot_entry_q [SLOTS];
  logic [SLOTS-1:0] slot_target_q;
  logic [SLOTS-1:0] slot_half_q;
  logic [SLOTS-1:0] slot_wide_q;
  logic [SLOTS-1:0] slot_group_odd_q;
  logic [3:0]      slot_height_m1_q [SLOTS];
  logic [1:0]      slot_block_entry_q [SLOTS];
  logic [2:0]      slot_footprint_q [SLOTS];
  logic [SLOTS-1:0] slot_blocked_q;
  logic [SLOTS-1:0] slot_blocked_next;
  logic [SLOTS-1:0] slot_still_blocked;

  // command entries
  logic [1:0]      entry_dep_valid_q [ENTRIES];
  logic [2:0]      entry_dep_slot_q [ENTRIES][2];
  logic [1:0]      entry_half_q [ENTRIES];
  logic [2:0]      entry_footprint_q [ENTRIES][2];
  logic [ENTRIES-1:0] entry_error_q;

  // requests
  logic [3:0]      request_ptr_q;
  logic [3:0]      request_row_q;
  logic            request_pair_q;

  // returns and writes
  logic [3:0]      write_ptr_q;
  logic [3:0]      write_row_q;
  logic            write_pair_q;
  logic            write_error_q;
  logic            capture_full_q;
  logic            capture_new_q;
  logic            rsp_ready_q;

  // clear levels seen last cycle
  logic            invalidate_q;
  logic            ref_written_q;
  logic            tgt_written_q;

  // ==========================================================================
  // Tag clears
  // ==========================================================================

  // The register file holds each clear for one aclk period, two clk cycles,
  // so only its first cycle counts.
  logic       invalidate_pulse;
  logic [1:0] clear_buffer;

  assign invalidate_pulse = invalidate & ~invalidate_q;
  assign clear_buffer[0] = invalidate_pulse | (ref_surface_written & ~ref_written_q) | ~axi_rst_n;
  assign clear_buffer[1] = invalidate_pulse | (tgt_surface_written & ~tgt_written_q) | ~axi_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_q <= 1'b0;
      ref_written_q <= 1'b0;
      tgt_written_q <= 1'b0;
    end else begin
      invalidate_q <= invalidate;
      ref_written_q <= ref_surface_written;
      tgt_written_q <= tgt_surface_written;
    end
  end

  // ==========================================================================
  // Write issue and fill completion
  // ==========================================================================

  logic [2:0] write_slot;
  logic [1:0] write_index;
  logic       write_ok;
  logic       write_last;
  logic       complete;
  logic       complete_error;
  logic       error_pulse;
  logic [TAGS-1:0] completing;
  logic [TAGS-1:0] error_clear;

  assign write_slot = write_ptr_q[2:0];
  assign write_index = {slot_target_q[write_slot], slot_half_q[write_slot]};
  assign write_ok = capture_full_q & ~slot_blocked_q[write_slot] & ~stall;
  assign write_last = (write_pair_q == slot_wide_q[write_slot]) & (write_row_q == slot_height_m1_q[write_slot]);
  assign complete = write_ok & write_last;

  // The return in the capture register belongs to the descriptor at the
  // write pointer, so its error is judged in the cycle after its capture.
  assign error_pulse = capture_new_q & capture_error;
  assign complete_error = write_error_q | error_pulse;
  assign fill_error_event = error_pulse;

  for (genvar i = 0; i < TAGS; i++) begin : g_half_events
    logic current;

    assign current = fill_busy_q[i] & (fill_slot_q[i] == write_slot);
    assign completing[i] = complete & current;
    assign error_clear[i] = error_pulse & current;
  end

  assign ref_write_valid = write_ok & ~write_index[1];
  assign tgt_write_valid = write_ok & write_index[1];
  assign write_half = write_index[0];

  // The second pair of a 16-wide row holds groups g0+2 and g0+3, and no
  // pass reads g0+3, so only the bank of g0+2 is written.
  always_comb begin
    if (slot_wide_q[write_slot] & write_pair_q) begin
      write_banks = slot_group_odd_q[write_slot] ? 2'b10 : 2'b01;
    end else begin
      write_banks = 2'b11;
    end
  end
  // A footprint slot takes 32 words of its half
  if (FS == 1) begin : g_write_single
    assign write_addr = {1'b0, write_row_q, write_pair_q};
  end else begin : g_write_slot
    assign write_addr = {slot_footprint_q[write_slot], write_row_q, write_pair_q};
  end

  // ==========================================================================
  // Lookup
  // ==========================================================================

  logic [KEY-1:0] lookup_key [2];
  logic [1:0]     used;
  logic [1:0]     hit;
  logic [1:0]     miss;
  logic [1:0]     half;
  logic [1:0]     index [2];
  logic [2:0]     new_slot [2];
  logic [2:0]     footprint [2];
  logic [1:0]     push_blocked;
  logic [1:0]     push_block_entry [2];
  logic [1:0]     dep_new_valid;
  logic [2:0]     dep_new_slot [2];
  logic [1:0]     dep_new_error;
  logic [3:0]     live_now;
  logic [TAGS-1:0] alloc;

  assign lookup_key[0] = {lookup_ref_surface, lookup_ref_group, lookup_ref_y, lookup_wide, lookup_height_m1};
  assign lookup_key[1] = {lookup_tgt_surface, lookup_tgt_group, lookup_tgt_y, lookup_wide, lookup_height_m1};

  assign new_slot[0] = alloc_ptr_q[2:0];
  assign new_slot[1] = alloc_ptr_q[2:0] + {2'b00, miss[0]};

  // A reader whose last read issues this cycle no longer blocks a new fill.
  for (genvar i = 0; i < 4; i++) begin : g_live
    assign live_now[i] = last_user_live_q[i] & ~(last_read & (last_user_q[i] == last_read_entry));
  end

  if (FS == 1) begin : g_lookup_single
    for (genvar b = 0; b < 2; b++) begin : g_lookup
      logic [1:0] match;

      for (genvar h = 0; h < 2; h++) begin : g_match
        assign match[h] = tag_valid_q[2*b+h] & ~error_clear[2*b+h] & (tag_key_q[2*b+h] == lookup_key[b]);
      end

      assign used[b] = lookup_valid & ~lookup_format_error;
      assign hit[b] = |match;
      assign miss[b] = used[b] & ~hit[b];
      assign half[b] = hit[b] ? match[1] : ~last_half_q[b];
      assign index[b] = {1'(b), half[b]};
      assign footprint[b] = '0;

      assign push_blocked[b] = live_now[index[b]];
      assign push_block_entry[b] = last_user_q[index[b]];

      // A hit on a fill still in flight waits for that fill and takes its error.
      assign dep_new_valid[b] = miss[b] | (used[b] & hit[b] & fill_busy_q[index[b]] & ~completing[index[b]]);
      assign dep_new_slot[b] = miss[b] ? new_slot[b] : fill_slot_q[index[b]];
      assign dep_new_error[b] = used[b] & hit[b] & completing[index[b]] & complete_error;
    end
  end else begin : g_lookup_slots
    logic [TAGS-1:0] key_match_q;
    logic [TAGS-1:0] alloc_before_q;
    logic [1:0]      same_before_q;
    logic [7:0]      surface_before_q [2];
    logic [1:0]      surface_changed;
    logic [2:0]      alloc_pointer_q [4];
    logic            early_clk;

    // The key of a command is compared with every tag in its handshake
    // cycle, and its coordinates with the command ahead of it, which may
    // write a tag at the end of that cycle. The lookup then takes the second
    // compare for a tag written in that cycle. The compares load with the
    // command register, whenever the port is ready, so that no gate enable
    // comes from the port.
    bms_clock_gate u_early_gate (
      .clk         (clk),
      .enable      (early_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (early_clk)
    );

    always_ff @(posedge early_clk) begin
      if (!rst_n) begin
        key_match_q <= '0;
        same_before_q <= '0;
      end else begin
        for (int t = 0; t < TAGS; t++) begin
          if (t < TAGS / 2) begin
            key_match_q[t] <= tag_key_q[t] == {lookup_key[0][KEY-1:COORDS], early_ref_coords};
          end else begin
            key_match_q[t] <= tag_key_q[t] == {lookup_key[1][KEY-1:COORDS], early_tgt_coords};
          end
        end
        same_before_q[0] <= early_ref_coords == lookup_key[0][COORDS-1:0];
        same_before_q[1] <= early_tgt_coords == lookup_key[1][COORDS-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        alloc_before_q <= '0;
      end else begin
        alloc_before_q <= alloc;
      end
    end

    // A surface written at the handshake edge applies to the command, while
    // the early compare saw the old one. Every valid tag of the buffer then
    // holds the old surface, which the write clears one edge later, so a
    // changed surface matches no tag.
    for (genvar b = 0; b < 2; b++) begin : g_surface
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          surface_before_q[b] <= '0;
        end else begin
          surface_before_q[b] <= lookup_key[b][KEY-1:COORDS];
        end
      end

      assign surface_changed[b] = surface_before_q[b] != lookup_key[b][KEY-1:COORDS];
    end

    for (genvar b = 0; b < 2; b++) begin : g_lookup
      logic [2*FS-1:0] match;
      logic [2*FS-1:0] match_ready;
      logic [2*FS-1:0] candidate;
      logic [2:0]      match_slot;
      logic [2:0]      match_fill;
      logic            match_done;

      for (genvar j = 0; j < 2 * FS; j++) begin : g_match
        localparam int T = 2 * FS * b + j;

        logic key_equal;

        assign key_equal = alloc_before_q[T] ? same_before_q[b] : key_match_q[T];
        // A failed return that clears this tag now does not stop the
        // match: the command then waits for that fill and takes its error,
        // which the order of a failed return and a lookup allows.
        assign match[j] = tag_valid_q[T] & ~surface_changed[b] & key_equal;
        assign match_ready[j] = match[j] & ~(fill_busy_q[T] & ~completing[T]);

        // The slot that a miss takes, from registers alone
        assign candidate[j] = (last_half_q[b] != 1'(j / FS)) & (alloc_pointer_q[2*b + j/FS] == 3'(j % FS));
      end

      // No two valid tags of a buffer are equal, so the match is one-hot.
      always_comb begin
        match_slot = '0;
        match_fill = '0;
        match_done = 1'b0;
        for (int j = 0; j < 2 * FS; j++) begin
          match_slot = match_slot | (match[j] ? 3'(j % FS) : 3'd0);
          match_fill = match_fill | (match[j] ? fill_slot_q[2*FS*b+j] : 3'd0);
          match_done = match_done | (match[j] & completing[2*FS*b+j]);
        end
      end

      assign used[b] = lookup_valid & ~lookup_format_error;
      assign hit[b] = |match;
      assign miss[b] = used[b] & ~hit[b];
      assign half[b] = hit[b] ? |match[2*FS-1:FS] : ~last_half_q[b];
      assign index[b] = {1'(b), half[b]};
      assign footprint[b] = hit[b] ? match_slot : alloc_pointer_q[index[b]];

      assign push_blocked[b] = live_now[index[b]];
      assign push_block_entry[b] = last_user_q[index[b]];

      for (genvar j = 0; j < 2 * FS; j++) begin : g_alloc
        assign alloc[2*FS*b + j] = miss[b] & candidate[j];
      end

      // A hit on a fill still in flight waits for that fill and takes its
      // error. With one match at most, a command waits unless it hits a
      // slot whose fill is done.
      assign dep_new_valid[b] = used[b] & ~|match_ready;
      assign dep_new_slot[b] = miss[b] ? new_slot[b] : match_fill;
      assign dep_new_error[b] = used[b] & match_done & complete_error;
    end

    // Each half replaces its slots in allocation order
    for (genvar i = 0; i < 4; i++) begin : g_pointer
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          alloc_pointer_q[i] <= '0;
        end else if (miss[i/2] & (half[i/2] == 1'(i % 2))) begin
          alloc_pointer_q[i] <= alloc_pointer_q[i] + 3'd1;
        end
      end
    end
  end

  assign hit_increment = {1'b0, used[0] & hit[0]} + {1'b0, used[1] & hit[1]};

  // ==========================================================================
  // Half state
  // ==========================================================================

  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    localparam int B = t / (2 * FS);
    localparam int H = (t / FS) % 2;

    logic           alloc_clk;
    logic [KEY-1:0] key_q;
    logic [2:0]     slot_q;

    if (FS == 1) begin : g_alloc_single
      assign alloc[t] = miss[B] & (half[B] == 1'(H));
    end

    bms_clock_gate u_alloc_gate (
      .clk         (clk),
      .enable      (alloc[t] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (alloc_clk)
    );

    always_ff @(posedge alloc_clk) begin
      if (!rst_n) begin
        key_q <= '0;
        slot_q <= '0;
      end else begin
        key_q <= lookup_key[B];
        slot_q <= new_slot[B];
      end
    end

    assign tag_key_q[t] = key_q;
    assign fill_slot_q[t] = slot_q;

    // A clear in the cycle of a replacement wins, because that tag may name
    // a surface that the clear has just changed.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_valid_q[t] <= 1'b0;
      end else if (alloc[t]) begin
        tag_valid_q[t] <= ~clear_buffer[B];
      end else if (clear_buffer[B] | error_clear[t]) begin
        tag_valid_q[t] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_busy_q[t] <= 1'b0;
      end else if (alloc[t]) begin
        fill_busy_q[t] <= 1'b1;
      end else if (completing[t]) begin
        fill_busy_q[t] <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_half
    localparam int B = i / 2;
    localparam int H = i % 2;

    logic       user;
    logic       user_clk;
    logic [1:0] user_q;

    assign user = used[B] & (half[B] == 1'(H));

    bms_clock_gate u_user_gate (
      .clk         (clk),
      .enable      (user | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (user_clk)
    );

    always_ff @(posedge user_clk) begin
      if (!rst_n) begin
        user_q <= '0;
      end else begin
        user_q <= lookup_entry;
      end
    end

    assign last_user_q[i] = user_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_user_live_q[i] <= 1'b0;
      end else if (user) begin
        last_user_live_q[i] <= 1'b1;
      end else if (last_read & (last_user_q[i] == last_read_entry)) begin
        last_user_live_q[i] <= 1'b0;
      end
    end
  end

  // Half 0 is taken first after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_half_q <= 2'b11;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (used[b]) begin
          last_half_q[b] <= half[b];
        end
      end
    end
  end

  // ==========================================================================
  // Fill descriptors
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr_q <= '0;
    end else begin
      alloc_ptr_q <= alloc_ptr_q + {3'b000, miss[0]} + {3'b000, miss[1]};
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic push_ref;
    logic push_tgt;
    logic push;
    logic unblock;
    logic slot_clk;
    logic [1:0] entry_q;
    logic       target_q;
    logic       half_q;
    logic       wide_q;
    logic       group_odd_q;
    logic [3:0] height_m1_q;
    logic [1:0] block_entry_q;

    assign push_ref = miss[0] & (new_slot[0] == 3'(s));
    assign push_tgt = miss[1] & (new_slot[1] == 3'(s));
    assign push = push_ref | push_tgt;
    assign unblock = last_read & (slot_block_entry_q[s] == last_read_entry);
    assign slot_still_blocked[s] = slot_blocked_q[s] & ~unblock;

    bms_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        entry_q <= '0;
        target_q <= 1'b0;
        half_q <= 1'b0;
        wide_q <= 1'b0;
        group_odd_q <= 1'b0;
        height_m1_q <= '0;
        block_entry_q <= '0;
      end else begin
        entry_q <= lookup_entry;
        target_q <= push_tgt;
        half_q <= push_tgt ? half[1] : half[0];
        wide_q <= lookup_wide;
        group_odd_q <= push_tgt ? lookup_tgt_group[0] : lookup_ref_group[0];
        height_m1_q <= lookup_height_m1;
        block_entry_q <= push_tgt ? push_block_entry[1] : push_block_entry[0];
      end
    end

    assign slot_entry_q[s] = entry_q;
    assign slot_target_q[s] = target_q;
    assign slot_half_q[s] = half_q;
    assign slot_wide_q[s] = wide_q;
    assign slot_group_odd_q[s] = group_odd_q;
    assign slot_height_m1_q[s] = height_m1_q;
    assign slot_block_entry_q[s] = block_entry_q;

    // The footprint slot that the fill writes
    if (FS == 1) begin : g_footprint_single
      assign slot_footprint_q[s] = '0;
    end else begin : g_footprint
      logic [2:0] footprint_q;

      always_ff @(posedge slot_clk) begin
        if (!rst_n) begin
          footprint_q <= '0;
        end else begin
          footprint_q <= push_tgt ? footprint[1] : footprint[0];
        end
      end

      assign slot_footprint_q[s] = footprint_q;
    end

    always_comb begin
      if (push) begin
        slot_blocked_next[s] = push_tgt ? push_blocked[1] : push_blocked[0];
      end else begin
        slot_blocked_next[s] = slot_still_blocked[s];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_blocked_q[s] <= 1'b0;
      end else begin
        slot_blocked_q[s] <= slot_blocked_next[s];
      end
    end
  end

  // ==========================================================================
  // Command entries
  // ==========================================================================

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic       write;
    logic       entry_clk;
    logic [1:0] done;
    logic [2:0] ref_slot_q;
    logic [2:0] tgt_slot_q;
    logic [1:0] half_q;

    assign write = lookup_valid & (lookup_entry == 2'(e));

    for (genvar b = 0; b < 2; b++) begin : g_done
      assign done[b] = complete & entry_dep_valid_q[e][b] & (entry_dep_slot_q[e][b] == write_slot);
    end

    bms_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        ref_slot_q <= '0;
        tgt_slot_q <= '0;
        half_q <= '0;
      end else begin
        ref_slot_q <= dep_new_slot[0];
        tgt_slot_q <= dep_new_slot[1];
        half_q <= half;
      end
    end

    assign entry_dep_slot_q[e][0] = ref_slot_q;
    assign entry_dep_slot_q[e][1] = tgt_slot_q;
    assign entry_half_q[e] = half_q;

    // The footprint slots that the command reads
    if (FS == 1) begin : g_footprint_single
      assign entry_footprint_q[e][0] = '0;
      assign entry_footprint_q[e][1] = '0;
    end else begin : g_footprint
      logic [2:0] ref_footprint_q;
      logic [2:0] tgt_footprint_q;

      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          ref_footprint_q <= '0;
          tgt_footprint_q <= '0;
        end else begin
          ref_footprint_q <= footprint[0];
          tgt_footprint_q <= footprint[1];
        end
      end

      assign entry_footprint_q[e][0] = ref_footprint_q;
      assign entry_footprint_q[e][1] = tgt_footprint_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_dep_valid_q[e] <= '0;
        entry_error_q[e] <= 1'b0;
      end else if (write) begin
        entry_dep_valid_q[e] <= dep_new_valid;
        entry_error_q[e] <= |dep_new_error;
      end else begin
        entry_dep_valid_q[e] <= entry_dep_valid_q[e] & ~done;
        entry_error_q[e] <= entry_error_q[e] | (|done & complete_error);
      end
    end
  end

  // ==========================================================================
  // Start candidate
  // ==========================================================================

  logic [1:0] cand_done;
  logic [1:0] cand_pending;

  for (genvar b = 0; b < 2; b++) begin : g_cand
    assign cand_done[b] = complete & (entry_dep_slot_q[cand_entry][b] == write_slot);
    assign cand_pending[b] = entry_dep_valid_q[cand_entry][b] & ~cand_done[b];
  end

  always_comb begin
    if (cand_bypass) begin
      cand_ready = ~|dep_new_valid;
      cand_error = |dep_new_error;
      cand_ref_half = half[0];
      cand_tgt_half = half[1];
      cand_ref_slot = footprint[0];
      cand_tgt_slot = footprint[1];
    end else begin
      cand_ready = ~|cand_pending;
      cand_error = entry_error_q[cand_entry] | (|(entry_dep_valid_q[cand_entry] & cand_done) & complete_error);
      cand_ref_half = entry_half_q[cand_entry][0];
      cand_tgt_half = entry_half_q[cand_entry][1];
      cand_ref_slot = entry_footprint_q[cand_entry][0];
      cand_tgt_slot = entry_footprint_q[cand_entry][1];
    end
  end

  // ==========================================================================
  // Fill requests
  // ==========================================================================

  logic [2:0]  request_slot;
  logic [2:0]  following_slot;
  logic        request_pending;
  logic        request_ready;
  logic        request_load;
  logic        request_row_end;
  logic        request_last;
  logic        request_advance;
  logic        request_clk;
  logic [12:0] request_group;
  logic [15:0] request_x;
  logic [15:0] request_y;
  logic [1:0]  request_entry_q;
  logic        request_target_q;
  logic        request_wide_q;
  logic [3:0]  request_height_m1_q;
  logic [1:0]  following_entry;
  logic        following_target;
  logic        following_wide;
  logic [3:0]  following_height_m1;

  assign request_slot = request_ptr_q[2:0];
  assign following_slot = request_slot + 3'd1;
  assign request_pending = request_ptr_q != alloc_ptr_q;
  assign fill_entry = request_entry_q;
  assign fill_target = request_target_q;
  assign request_load = request_pending & request_ready;
  assign request_row_end = request_pair_q == request_wide_q;
  assign request_last = request_row_end & (request_row_q == request_height_m1_q);
  assign request_advance = request_load & request_last;
  assign request_group = fill_group + {11'd0, request_pair_q, 1'b0};
  assign request_x = {request_group, 3'b000};
  assign request_y = fill_y + {12'd0, request_row_q};

  // The descriptor at the request pointer is kept in its own register, so
  // the slot select is off the path to the request registers. A slot filled
  // in this cycle is taken from the lookup.
  always_comb begin
    if (miss[0] & (new_slot[0] == following_slot)) begin
      following_entry = lookup_entry;
      following_target = 1'b0;
      following_wide = lookup_wide;
      following_height_m1 = lookup_height_m1;
    end else if (miss[1] & (new_slot[1] == following_slot)) begin
      following_entry = lookup_entry;
      following_target = 1'b1;
      following_wide = lookup_wide;
      following_height_m1 = lookup_height_m1;
    end else begin
      following_entry = slot_entry_q[following_slot];
      following_target = slot_target_q[following_slot];
      following_wide = slot_wide_q[following_slot];
      following_height_m1 = slot_height_m1_q[following_slot];
    end
  end

  // With no descriptor waiting, the first one filled lands at the pointer.
  logic first_push;

  assign first_push = ~request_pending & (miss[0] | miss[1]);

  logic descriptor_clk;

  // The gate opens on the last request of a fill whether or not it is
  // taken, and the advance selects inside. The ready of the port stage
  // comes from the south edge, so it ends at data pins and not at a gate.
  bms_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      ((request_pending & request_last) | first_push | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (!rst_n) begin
      request_entry_q <= '0;
      request_target_q <= 1'b0;
      request_wide_q <= 1'b0;
      request_height_m1_q <= '0;
    end else if (request_pending) begin
      if (request_advance) begin
        request_entry_q <= following_entry;
        request_target_q <= following_target;
        request_wide_q <= following_wide;
        request_height_m1_q <= following_height_m1;
      end
    end else begin
      request_entry_q <= lookup_entry;
      request_target_q <= ~miss[0];
      request_wide_q <= lookup_wide;
      request_height_m1_q <= lookup_height_m1;
    end
  end

  // Open while requests are pending, with the load selected inside
  bms_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_pending | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      request_ptr_q <= '0;
      request_row_q <= '0;
      request_pair_q <= 1'b0;
    end else if (request_load) begin
      if (request_last) begin
        request_ptr_q <= request_ptr_q + 4'd1;
        request_row_q <= '0;
        request_pair_q <= 1'b0;
      end else if (request_row_end) begin
        request_row_q <= request_row_q + 4'd1;
        request_pair_q <= 1'b0;
      end else begin
        request_pair_q <= 1'b1;
      end
    end
  end

  // The engine runs up to one request ahead of the port, while the skid
  // register holds a request that the cache has not yet taken.
  bms_fill_request_port u_request_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .request_valid    (request_pending),
    .request_ready    (request_ready),
    .request_surface  (fill_surface),
    .request_x        (request_x),
    .request_y        (request_y),
    .fill_req_valid   (fill_req_valid),
    .fill_req_ready   (fill_req_ready),
    .fill_req_surface (fill_req_surface),
    .fill_req_x       (fill_req_x),
    .fill_req_y       (fill_req_y),
    .request_sent     (request_sent)
  );

  // ==========================================================================
  // Returns
  // ==========================================================================

  logic       rsp_fire;
  logic       capture_full_next;
  logic [3:0] write_ptr_next;
  logic       write_clk;

  assign fill_rsp_ready = rsp_ready_q & rst_n;
  assign rsp_fire = fill_rsp_valid & fill_rsp_ready;
  assign capture_full_next = rsp_fire | (capture_full_q & ~write_ok);
  assign write_ptr_next = write_ptr_q + {3'b000, complete};

  // Ready is raised one cycle ahead of the write that frees the capture
  // register, so that returns are written back to back. A slot filled this
  // cycle has no return yet, so its new blocked bit is not needed here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_full_q <= 1'b0;
      capture_new_q <= 1'b0;
      rsp_ready_q <= 1'b1;
    end else begin
      capture_full_q <= capture_full_next;
      capture_new_q <= rsp_fire;
      rsp_ready_q <= ~capture_full_next | (~stall_next & ~slot_still_blocked[write_ptr_next[2:0]]);
    end
  end

  bms_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_ok | error_pulse | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      write_row_q <= '0;
      write_pair_q <= 1'b0;
      write_error_q <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_next;
      if (complete) begin
        write_row_q <= '0;
        write_pair_q <= 1'b0;
        write_error_q <= 1'b0;
      end else begin
        write_error_q <= complete_error;
        if (write_ok & (write_pair_q == slot_wide_q[write_slot])) begin
          write_row_q <= write_row_q + 4'd1;
          write_pair_q <= 1'b0;
        end else if (write_ok) begin
          write_pair_q <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [3:0] slots_used;

  assign slots_used = alloc_ptr_q - write_ptr_q;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fill_rsp_ready && capture_full_q && !write_ok));
      assert (!(capture_full_q && (write_ptr_q == alloc_ptr_q)));
      assert (slots_used <= 4'(SLOTS));
      assert (!request_pending || ({request_entry_q, request_target_q, request_wide_q, request_height_m1_q} == {slot_entry_q[request_slot], slot_target_q[request_slot], slot_wide_q[request_slot], slot_height_m1_q[request_slot]}));
      assert (!(lookup_valid && !lookup_format_error && (slots_used + {3'b000, miss[0]} + {3'b000, miss[1]} > 4'(SLOTS))));
    end
  end

  // Every valid tag holds its buffer's surface unless that surface has just
  // changed, which the lookup of eight slots a half relies on
  if (FS > 1) begin : g_surface_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        for (int t = 0; t < TAGS; t++) begin
          assert (!(tag_valid_q[t] && !g_lookup_slots.surface_changed[t / (2 * FS)] && (tag_key_q[t][KEY-1:COORDS] != lookup_key[t / (2 * FS)][KEY-1:COORDS])));
        end
      end
    end
  end

  // No two valid tags of a buffer are equal. With eight slots a half no tag
  // is replaced while its fill is in flight, as one slot a half allows.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int t = 0; t < TAGS; t++) begin
        assert (FS == 1 || !(alloc[t] && fill_busy_q[t]));
        for (int u = t + 1; u < TAGS; u++) begin
          if (t / (2 * FS) == u / (2 * FS)) begin
            assert (!(tag_valid_q[t] && tag_valid_q[u] && (tag_key_q[t] == tag_key_q[u])));
          end
        end
      end
    end
  end

endmodule
