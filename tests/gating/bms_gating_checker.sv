// ============================================================================
// bms_gating_checker.sv
// Bound checks that gated SRAMs and registers lose no data
// ============================================================================

// Bound into baeza_bms beside the locked testbench. The checker keeps its
// own copy of every SRAM word written (data, allocation and group), follows
// every pass from its read issue to its gather load and every fill write
// from its issue to the SRAM edge. Names below the top are reached by
// hierarchical reference.
module bms_gating_checker #(
  parameter int TEXELS_PER_PASS = 8
) (
  input logic         clk,
  input logic         rst_n,
  input logic         axi_rst_n,
  input logic         read_valid,
  input logic [2:0]   ref_read_shift,
  input logic [2:0]   tgt_read_shift,
  input logic         ref_read_first_odd,
  input logic         tgt_read_first_odd,
  input logic         ref_read_first_held,
  input logic         tgt_read_first_held,
  input logic         ref_read_half,
  input logic         tgt_read_half,
  input logic         gather_load,
  input logic [2:0]   ref_shift,
  input logic [2:0]   tgt_shift,
  input logic         ref_write_valid,
  input logic         tgt_write_valid,
  input logic         write_half,
  input logic [1:0]   write_banks,
  input logic [5:0]   write_addr,
  input logic [511:0] capture_data
);

  localparam int T = TEXELS_PER_PASS;
  localparam int PASS_SHIFT = (T == 8) ? 3 : 2;
  localparam int MESSAGES = 20;

  typedef struct {
    bit           valid;
    int           gen;
    int           rel;
    logic [255:0] data;
  } word_t;

  typedef struct {
    bit           valid;
    bit           read;
    bit           stalled;
    bit           wide;
    longint       id;
    longint       command;
    longint       access_edge;
    int           row;
    int           pass;
    int           shift [2];
    int           half [2];
    int           first_odd [2];
    int           rel_first [2];
    bit           second_used [2];
    bit           held [2];
    int           gen [2];
    logic [31:0]  expected [2][T];
  } pass_t;

  typedef struct {
    bit           valid;
    int           half;
    int           gen;
    int           g0_odd;
    int           pair;
    int           row;
    int           addr;
    logic [1:0]   banks;
    logic [511:0] data;
  } write_t;

  typedef struct {
    bit     read;
    int     addr;
    longint edge_count;
  } sram_t;

  // ==========================================================================
  // Design signals
  // ==========================================================================

  logic stall;
  logic scan_en;

  assign stall = u_compare_ctrl.stall;
  assign scan_en = u_compare_ctrl.scan_en;

  // read registers, footprint 0 for references
  logic [1:0]         output_valid;
  logic [1:0]         output_half;
  logic [1:0]         output_first_odd;
  logic [1:0]         load_read;
  logic [1:0][255:0]  first_next;
  logic [1:0][255:0]  second_next;
  logic [1:0][32*T-1:0] rotated_next;

  assign output_valid = {u_tgt_buffer.output_valid, u_ref_buffer.output_valid};
  assign output_half = {u_tgt_buffer.output_half, u_ref_buffer.output_half};
  assign output_first_odd = {u_tgt_buffer.output_first_odd, u_ref_buffer.output_first_odd};
  assign load_read = {u_tgt_buffer.load_read, u_ref_buffer.load_read};
  assign first_next = {u_tgt_buffer.first_next, u_ref_buffer.first_next};
  assign second_next[0] = 256'(u_ref_buffer.second_next);
  assign second_next[1] = 256'(u_tgt_buffer.second_next);
  assign rotated_next = {u_tgt_gather.rotated_next, u_ref_gather.rotated_next};

  // SRAM pins, indexed footprint, half, bank
  logic [1:0][1:0][1:0]        sram_enable;
  logic [1:0][1:0][1:0]        sram_write;
  logic [1:0][1:0][1:0][5:0]   sram_address;
  logic [1:0][1:0][1:0][255:0] sram_data;

  assign sram_enable[0][0][0] = u_ref_buffer.u_half0_even.enable | scan_en;
  assign sram_enable[0][0][1] = u_ref_buffer.u_half0_odd.enable | scan_en;
  assign sram_enable[0][1][0] = u_ref_buffer.u_half1_even.enable | scan_en;
  assign sram_enable[0][1][1] = u_ref_buffer.u_half1_odd.enable | scan_en;
  assign sram_enable[1][0][0] = u_tgt_buffer.u_half0_even.enable | scan_en;
  assign sram_enable[1][0][1] = u_tgt_buffer.u_half0_odd.enable | scan_en;
  assign sram_enable[1][1][0] = u_tgt_buffer.u_half1_even.enable | scan_en;
  assign sram_enable[1][1][1] = u_tgt_buffer.u_half1_odd.enable | scan_en;

  assign sram_write[0][0][0] = u_ref_buffer.u_half0_even.write;
  assign sram_write[0][0][1] = u_ref_buffer.u_half0_odd.write;
  assign sram_write[0][1][0] = u_ref_buffer.u_half1_even.write;
  assign sram_write[0][1][1] = u_ref_buffer.u_half1_odd.write;
  assign sram_write[1][0][0] = u_tgt_buffer.u_half0_even.write;
  assign sram_write[1][0][1] = u_tgt_buffer.u_half0_odd.write;
  assign sram_write[1][1][0] = u_tgt_buffer.u_half1_even.write;
  assign sram_write[1][1][1] = u_tgt_buffer.u_half1_odd.write;

  assign sram_address[0][0][0] = u_ref_buffer.u_half0_even.address;
  assign sram_address[0][0][1] = u_ref_buffer.u_half0_odd.address;
  assign sram_address[0][1][0] = u_ref_buffer.u_half1_even.address;
  assign sram_address[0][1][1] = u_ref_buffer.u_half1_odd.address;
  assign sram_address[1][0][0] = u_tgt_buffer.u_half0_even.address;
  assign sram_address[1][0][1] = u_tgt_buffer.u_half0_odd.address;
  assign sram_address[1][1][0] = u_tgt_buffer.u_half1_even.address;
  assign sram_address[1][1][1] = u_tgt_buffer.u_half1_odd.address;

  assign sram_data[0][0][0] = u_ref_buffer.u_half0_even.write_data;
  assign sram_data[0][0][1] = u_ref_buffer.u_half0_odd.write_data;
  assign sram_data[0][1][0] = u_ref_buffer.u_half1_even.write_data;
  assign sram_data[0][1][1] = u_ref_buffer.u_half1_odd.write_data;
  assign sram_data[1][0][0] = u_tgt_buffer.u_half0_even.write_data;
  assign sram_data[1][0][1] = u_tgt_buffer.u_half0_odd.write_data;
  assign sram_data[1][1][0] = u_tgt_buffer.u_half1_even.write_data;
  assign sram_data[1][1][1] = u_tgt_buffer.u_half1_odd.write_data;

  // pass control
  logic [1:0][3:0] command_x;
  logic [1:0]      command_half;
  logic [1:0][2:0] issue_shift;
  logic [1:0]      issue_first_odd;
  logic [1:0]      issue_first_held;
  logic [1:0]      issue_half;
  logic [1:0][2:0] gather_shift;

  assign command_x = {u_compare_ctrl.tgt_x_q, u_compare_ctrl.ref_x_q};
  assign command_half = {u_compare_ctrl.tgt_half_q, u_compare_ctrl.ref_half_q};
  assign issue_shift = {tgt_read_shift, ref_read_shift};
  assign issue_first_odd = {tgt_read_first_odd, ref_read_first_odd};
  assign issue_first_held = {tgt_read_first_held, ref_read_first_held};
  assign issue_half = {tgt_read_half, ref_read_half};
  assign gather_shift = {tgt_shift, ref_shift};

  // lookups and fills
  logic [1:0] write_issue;
  logic [1:0] group_odd;

  assign write_issue = {tgt_write_valid, ref_write_valid};
  assign group_odd = {u_fill_seq.lookup_tgt_group[0], u_fill_seq.lookup_ref_group[0]};

  // ==========================================================================
  // Checker state
  // ==========================================================================

  word_t  shadow [2][2][2][64];
  sram_t  sram [2][2][2];
  int     alloc_gen [2][2];
  int     slot_gen [8];
  int     slot_half [8];
  int     slot_g0_odd [8];
  bit     slot_target [8];
  bit     slot_wide [8];
  int     entry_gen [4][2];
  int     entry_half [4][2];
  int     command_gen [2];
  int     command_gen_half [2];
  longint command_count;
  pass_t  previous;
  pass_t  stage2;
  pass_t  stage3;
  pass_t  stage4;
  write_t pending [2];
  longint pass_count;
  longint edge_count;
  int     errors;
  int     kind_errors [string];
  bit     rst_q;
  bit     axi_rst_q;

  // coverage
  longint passes [2][2][8];
  longint held_passes [2];
  longint held_stalled [2];
  longint clocked_sources [2];
  longint held_sources [2];
  longint stale_second [2];
  longint bubbles;
  longint stalled_passes;
  longint texel_checks;
  longint rotate_checks;
  longint writes [2];
  longint wide_second_writes [2][2];
  longint core_resets;
  longint resets_in_flight;
  longint axi_resets;
  longint stall_cycles;

  task automatic fail(input string kind, input string text);
    errors++;
    if (kind_errors.exists(kind)) begin
      kind_errors[kind]++;
    end else begin
      kind_errors[kind] = 1;
    end
    if (errors <= MESSAGES) begin
      $error("GATING %s %s", kind, text);
    end
  endtask

  function automatic string footprint_name(input int f);
    return (f == 0) ? "ref" : "tgt";
  endfunction

  initial begin
    for (int f = 0; f < 2; f++) begin
      for (int h = 0; h < 2; h++) begin
        alloc_gen[f][h] = 0;
      end
      held_passes[f] = 0;
      held_stalled[f] = 0;
      clocked_sources[f] = 0;
      held_sources[f] = 0;
      stale_second[f] = 0;
      writes[f] = 0;
      wide_second_writes[f][0] = 0;
      wide_second_writes[f][1] = 0;
      for (int w = 0; w < 2; w++) begin
        for (int o = 0; o < 8; o++) begin
          passes[f][w][o] = 0;
        end
      end
    end
    command_count = 0;
    pass_count = 0;
    edge_count = 0;
    errors = 0;
    rst_q = 1'b0;
    axi_rst_q = 1'b0;
    bubbles = 0;
    stalled_passes = 0;
    texel_checks = 0;
    rotate_checks = 0;
    core_resets = 0;
    resets_in_flight = 0;
    axi_resets = 0;
    stall_cycles = 0;
    clear_state();
  end

  // Everything but the allocation counters, which keep counting so that a
  // word written before a reset never matches a later allocation.
  function automatic void clear_state();
    for (int f = 0; f < 2; f++) begin
      for (int h = 0; h < 2; h++) begin
        for (int b = 0; b < 2; b++) begin
          for (int w = 0; w < 64; w++) begin
            shadow[f][h][b][w] = '{valid: 1'b0, gen: -1, rel: -1, data: 'x};
          end
          sram[f][h][b] = '{read: 1'b0, addr: -1, edge_count: -1};
        end
      end
      pending[f].valid = 1'b0;
      command_gen[f] = -1;
      command_gen_half[f] = -1;
    end
    for (int s = 0; s < 8; s++) begin
      slot_gen[s] = -1;
    end
    for (int e = 0; e < 4; e++) begin
      entry_gen[e][0] = -1;
      entry_gen[e][1] = -1;
    end
    previous.valid = 1'b0;
    stage2.valid = 1'b0;
    stage3.valid = 1'b0;
    stage4.valid = 1'b0;
  endfunction

  // ==========================================================================
  // Pass checks
  // ==========================================================================

  // A used texel's SRAM must have been clocked for this pass's read of its
  // word, or last clocked by a read of that same word. The word must hold
  // the group of the allocation that the pass expects.
  task automatic check_source(input int f, inout pass_t pass, input int bank, input int rel, input string role);
    int    word;
    sram_t source;
    word_t content;

    word = 2 * pass.row + rel / 2;
    source = sram[f][pass.half[f]][bank];
    content = shadow[f][pass.half[f]][bank][word];
    if (source.edge_count < 0 || !source.read || source.addr != word) begin
      fail("SOURCE", $sformatf("%s pass %0d (offset %0d, pass %0d) takes its %s group from half %0d bank %0d, last clocked %s word %0d, not a read of word %0d",
                               footprint_name(f), pass.id, pass.shift[f], pass.pass, role, pass.half[f], bank,
                               source.read ? "by a read of" : "by a write or never, at", source.addr, word));
    end else if (source.edge_count == pass.access_edge) begin
      clocked_sources[f]++;
    end else begin
      held_sources[f]++;
      if (role == "first") begin
        held_passes[f]++;
        if (pass.stalled) begin
          held_stalled[f]++;
        end
      end
    end
    if (!content.valid || content.gen != pass.gen[f] || content.rel != rel) begin
      fail("TAG", $sformatf("%s pass %0d takes half %0d bank %0d word %0d holding group g0+%0d of allocation %0d, expected g0+%0d of allocation %0d",
                            footprint_name(f), pass.id, pass.half[f], bank, word, content.rel, content.gen, rel, pass.gen[f]));
    end
  endtask

  // At the read register load, every texel that the rotate will take must
  // equal the word's content. Span texel s is first texel s below 8 and
  // second texel s-8 above.
  task automatic check_load(input int f, inout pass_t pass);
    int    shift;
    int    first_bank;
    int    second_bank;
    int    first_word;
    int    second_word;
    int    s;
    logic [31:0] value;
    logic [31:0] content;

    shift = pass.shift[f];
    first_bank = pass.first_odd[f];
    second_bank = 1 - first_bank;
    first_word = 2 * pass.row + pass.rel_first[f] / 2;
    second_word = 2 * pass.row + (pass.rel_first[f] + 1) / 2;
    if (output_valid[f] !== 1'b1 || int'(output_half[f]) != pass.half[f] || int'(output_first_odd[f]) != pass.first_odd[f]) begin
      fail("STEP", $sformatf("%s pass %0d: read stage out of step (valid %b half %b first_odd %b)", footprint_name(f), pass.id,
                             output_valid[f], output_half[f], output_first_odd[f]));
    end

    check_source(f, pass, first_bank, pass.rel_first[f], "first");
    if (pass.second_used[f]) begin
      check_source(f, pass, second_bank, pass.rel_first[f] + 1, "second");
    end

    for (int i = 0; i < T; i++) begin
      s = shift + i;
      if (s < 8) begin
        value = first_next[f][32*s +: 32];
        content = shadow[f][pass.half[f]][first_bank][first_word].data[32*s +: 32];
      end else begin
        value = second_next[f][32*(s-8) +: 32];
        content = shadow[f][pass.half[f]][second_bank][second_word].data[32*(s-8) +: 32];
      end
      pass.expected[f][i] = content;
      texel_checks++;
      if (value !== content) begin
        fail("DATA", $sformatf("%s pass %0d (offset %0d, pass %0d) loads span texel %0d as %h, the word holds %h",
                               footprint_name(f), pass.id, shift, pass.pass, s, value, content));
      end
    end

    // an unclocked second bank holding some other word, loaded and unused
    if (!pass.second_used[f] && T == 8) begin
      if (second_next[f][32*(T-1)-1:0] !== shadow[f][pass.half[f]][second_bank][second_word].data[32*(T-1)-1:0]) begin
        stale_second[f]++;
      end
    end
  endtask

  task automatic check_gather(input int f, input pass_t pass);
    if (int'(gather_shift[f]) != pass.shift[f]) begin
      fail("STEP", $sformatf("%s pass %0d gathers with shift %0d, issued with %0d", footprint_name(f), pass.id, gather_shift[f], pass.shift[f]));
    end
    for (int i = 0; i < T; i++) begin
      rotate_checks++;
      if (rotated_next[f][32*i +: 32] !== pass.expected[f][i]) begin
        fail("ROTATE", $sformatf("%s pass %0d rotate texel %0d is %h, expected %h", footprint_name(f), pass.id, i,
                                 rotated_next[f][32*i +: 32], pass.expected[f][i]));
      end
    end
  endtask

  // ==========================================================================
  // Main loop
  // ==========================================================================

  pass_t issued;
  int    s;
  int    h;

  always @(posedge clk) begin
    edge_count++;

    if (axi_rst_n !== 1'b1 && axi_rst_q) begin
      axi_resets++;
    end
    axi_rst_q = (axi_rst_n === 1'b1);

    if (rst_n !== 1'b1) begin
      if (rst_q) begin
        core_resets++;
        if (stage2.valid || stage3.valid || stage4.valid || pending[0].valid || pending[1].valid) begin
          resets_in_flight++;
        end
      end
      clear_state();
      rst_q = 1'b0;
    end else begin
      rst_q = 1'b1;

      // ----------------------------------------------------------------------
      // Pipeline stages, each moving on an edge without stall
      // ----------------------------------------------------------------------

      if (stall) begin
        stall_cycles++;
        if (stage2.valid) stage2.stalled = 1'b1;
        if (stage3.valid) stage3.stalled = 1'b1;
        if (stage4.valid) stage4.stalled = 1'b1;
        if (load_read !== 2'b00) begin
          fail("STEP", "read registers load during a stall");
        end
      end else begin
        if (gather_load !== stage4.valid) begin
          fail("STEP", $sformatf("gather load %b where the checker expects %b", gather_load, stage4.valid));
        end
        if (stage4.valid && stage4.read) begin
          for (int f = 0; f < 2; f++) begin
            check_gather(f, stage4);
          end
          if (stage4.stalled) begin
            stalled_passes++;
          end
        end

        for (int f = 0; f < 2; f++) begin
          if (stage3.valid && stage3.read) begin
            check_load(f, stage3);
          end else if (load_read[f] !== 1'b0) begin
            fail("STEP", $sformatf("%s read registers load with no pass", footprint_name(f)));
          end
        end

        stage4 = stage3;
        stage3 = stage2;
        stage3.access_edge = edge_count;
        stage2.valid = 1'b0;
      end

      // ----------------------------------------------------------------------
      // SRAM edges: reads note the word, writes update the copy
      // ----------------------------------------------------------------------

      for (int f = 0; f < 2; f++) begin
        for (int hh = 0; hh < 2; hh++) begin
          for (int b = 0; b < 2; b++) begin
            int addr;
            bit write_edge;
            bit read_edge;

            write_edge = !stall && pending[f].valid && pending[f].half == hh && pending[f].banks[b];
            read_edge = !stall && stage3.valid && stage3.read && stage3.access_edge == edge_count && stage3.half[f] == hh &&
                        ((b == stage3.first_odd[f] && !stage3.held[f]) || (b != stage3.first_odd[f] && stage3.second_used[f]));
            if (sram_enable[f][hh][b] !== (write_edge || read_edge)) begin
              fail("ENABLE", $sformatf("%s half %0d bank %0d enable %b where the checker expects a %s", footprint_name(f), hh, b,
                                       sram_enable[f][hh][b], write_edge ? "write" : (read_edge ? "read" : "idle bank")));
            end
            if (sram_enable[f][hh][b] !== 1'b1) begin
              continue;
            end
            addr = int'(sram_address[f][hh][b]);
            if (sram_write[f][hh][b]) begin
              if (!pending[f].valid || pending[f].half != hh || pending[f].addr != addr) begin
                fail("WRITE", $sformatf("%s half %0d bank %0d written at word %0d with no such write pending", footprint_name(f), hh, b, addr));
                shadow[f][hh][b][addr] = '{valid: 1'b0, gen: -1, rel: -1, data: 'x};
              end else begin
                if (sram_data[f][hh][b] !== pending[f].data[256*b +: 256]) begin
                  fail("WRITE", $sformatf("%s half %0d bank %0d word %0d written with data other than the return's", footprint_name(f), hh, b, addr));
                end
                shadow[f][hh][b][addr] = '{valid: 1'b1, gen: pending[f].gen, rel: 2 * pending[f].pair + (b ^ pending[f].g0_odd),
                                           data: sram_data[f][hh][b]};
              end
              sram[f][hh][b] = '{read: 1'b0, addr: addr, edge_count: edge_count};
            end else begin
              sram[f][hh][b] = '{read: 1'b1, addr: addr, edge_count: edge_count};
            end
          end
        end
        if (pending[f].valid && !stall) begin
          pending[f].valid = 1'b0;
        end
      end

      // ----------------------------------------------------------------------
      // Allocations, fill descriptors and command entries
      // ----------------------------------------------------------------------

      if (u_fill_seq.lookup_valid) begin
        for (int b = 0; b < 2; b++) begin
          h = int'(u_fill_seq.half[b]);
          if (u_fill_seq.miss[b]) begin
            alloc_gen[b][h]++;
            s = int'(u_fill_seq.new_slot[b]);
            slot_gen[s] = alloc_gen[b][h];
            slot_half[s] = h;
            slot_target[s] = 1'(b);
            slot_g0_odd[s] = int'(group_odd[b]);
            slot_wide[s] = u_fill_seq.lookup_wide;
          end
          if (u_fill_seq.used[b]) begin
            entry_gen[u_fill_seq.lookup_entry][b] = alloc_gen[b][h];
            entry_half[u_fill_seq.lookup_entry][b] = h;
          end
        end
      end

      // ----------------------------------------------------------------------
      // Write issue
      // ----------------------------------------------------------------------

      for (int f = 0; f < 2; f++) begin
        if (write_issue[f]) begin
          s = int'(u_fill_seq.write_slot);
          if (slot_gen[s] < 0 || slot_target[s] != 1'(f) || slot_half[s] != int'(write_half)) begin
            fail("WRITE", $sformatf("%s write from slot %0d that the checker does not know", footprint_name(f), s));
          end
          pending[f].valid = 1'b1;
          pending[f].half = int'(write_half);
          pending[f].gen = slot_gen[s];
          pending[f].g0_odd = slot_g0_odd[s];
          pending[f].pair = int'(write_addr[0]);
          pending[f].row = int'(write_addr[4:1]);
          pending[f].addr = int'(write_addr);
          pending[f].data = capture_data;
          // the second pair of a wide row stores g0+2 alone
          if (slot_wide[s] && write_addr[0]) begin
            pending[f].banks = slot_g0_odd[s] ? 2'b10 : 2'b01;
            wide_second_writes[f][slot_g0_odd[s]]++;
          end else begin
            pending[f].banks = 2'b11;
          end
          if (write_banks !== pending[f].banks) begin
            fail("ISSUE", $sformatf("%s write of row %0d pair %0d names banks %b, expected %b", footprint_name(f), pending[f].row,
                                    pending[f].pair, write_banks, pending[f].banks));
          end
          writes[f]++;
        end
      end

      // ----------------------------------------------------------------------
      // Pass issue, then the next command's start
      // ----------------------------------------------------------------------

      if (u_compare_ctrl.issue) begin
        issued.valid = 1'b1;
        issued.read = read_valid;
        issued.stalled = 1'b0;
        issued.wide = u_compare_ctrl.wide_q;
        issued.id = ++pass_count;
        issued.command = command_count;
        issued.access_edge = -1;
        issued.row = int'(u_compare_ctrl.row_q);
        issued.pass = int'(u_compare_ctrl.pass_q);
        for (int f = 0; f < 2; f++) begin
          int position;

          position = int'(command_x[f][2:0]) + (issued.pass << PASS_SHIFT);
          issued.shift[f] = position % 8;
          issued.rel_first[f] = position / 8;
          issued.first_odd[f] = int'(command_x[f][3]) ^ (issued.rel_first[f] % 2);
          issued.second_used[f] = issued.shift[f] + T > 8;
          issued.half[f] = int'(command_half[f]);
          issued.gen[f] = command_gen[f];

          // the previous read of this row took this pass's first group as
          // its second, so its bank still holds the word
          issued.held[f] = previous.valid && previous.read && previous.command == issued.command && previous.row == issued.row &&
                           previous.pass + 1 == issued.pass && previous.second_used[f] &&
                           previous.rel_first[f] + 1 == issued.rel_first[f] && previous.half[f] == issued.half[f];
          if (read_valid) begin
            passes[f][issued.wide][issued.shift[f]]++;
            if (int'(issue_shift[f]) != issued.shift[f] || int'(issue_first_odd[f]) != issued.first_odd[f] ||
                int'(issue_half[f]) != issued.half[f] || issue_first_held[f] !== issued.held[f]) begin
              fail("ISSUE", $sformatf("%s pass %0d issued with shift %0d first_odd %0d half %0d held %0d, expected %0d %0d %0d %0d",
                                      footprint_name(f), issued.id, issue_shift[f], issue_first_odd[f], issue_half[f], issue_first_held[f],
                                      issued.shift[f], issued.first_odd[f], issued.half[f], issued.held[f]));
            end
            if (issued.half[f] != command_gen_half[f]) begin
              fail("ISSUE", $sformatf("%s pass %0d reads half %0d, the command looked up half %0d", footprint_name(f), issued.id,
                                      issued.half[f], command_gen_half[f]));
            end
          end
        end
        if (!read_valid) begin
          bubbles++;
        end
        stage2 = issued;
        previous = issued;
      end

      if (u_compare_ctrl.start) begin
        command_count++;
        for (int f = 0; f < 2; f++) begin
          int e;

          e = int'(u_compare_ctrl.cand_entry);
          command_gen[f] = entry_gen[e][f];
          command_gen_half[f] = entry_half[e][f];
        end
      end
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  final begin
    for (int f = 0; f < 2; f++) begin
      for (int w = 0; w < 2; w++) begin
        $display("GATING COVERAGE %s width %0d passes by offset %0d %0d %0d %0d %0d %0d %0d %0d", footprint_name(f), w ? 16 : 8,
                 passes[f][w][0], passes[f][w][1], passes[f][w][2], passes[f][w][3],
                 passes[f][w][4], passes[f][w][5], passes[f][w][6], passes[f][w][7]);
      end
      $display("GATING COVERAGE %s writes %0d wide_second_pair g0_even %0d g0_odd %0d", footprint_name(f), writes[f],
               wide_second_writes[f][0], wide_second_writes[f][1]);
      $display("GATING COVERAGE %s sources clocked %0d held %0d held_first_passes %0d held_after_stall %0d stale_second_unused %0d",
               footprint_name(f), clocked_sources[f], held_sources[f], held_passes[f], held_stalled[f], stale_second[f]);
    end
    $display("GATING COVERAGE passes %0d bubbles %0d stalled_passes %0d stall_cycles %0d core_resets %0d resets_in_flight %0d axi_resets %0d",
             pass_count, bubbles, stalled_passes, stall_cycles, core_resets, resets_in_flight, axi_resets);
    $display("GATING COVERAGE texel_checks %0d rotate_checks %0d", texel_checks, rotate_checks);
    if (errors == 0) begin
      $display("GATING CHECK PASS");
    end else begin
      foreach (kind_errors[kind]) begin
        $display("GATING ERRORS %s %0d", kind, kind_errors[kind]);
      end
      $display("GATING CHECK FAIL %0d errors", errors);
    end
  end

endmodule

bind baeza_bms bms_gating_checker #(
  .TEXELS_PER_PASS (T)
) u_gating_checker (
  .clk                 (clk),
  .rst_n               (core_rst_n),
  .axi_rst_n           (u_fill_seq.axi_rst_n),
  .read_valid          (read_valid),
  .ref_read_shift      (ref_read_shift),
  .tgt_read_shift      (tgt_read_shift),
  .ref_read_first_odd  (ref_read_first_odd),
  .tgt_read_first_odd  (tgt_read_first_odd),
  .ref_read_first_held (ref_read_first_held),
  .tgt_read_first_held (tgt_read_first_held),
  .ref_read_half       (ref_read_half),
  .tgt_read_half       (tgt_read_half),
  .gather_load         (gather_load),
  .ref_shift           (ref_shift),
  .tgt_shift           (tgt_shift),
  .ref_write_valid     (ref_write_valid),
  .tgt_write_valid     (tgt_write_valid),
  .write_half          (write_half),
  .write_banks         (write_banks),
  .write_addr          (write_addr),
  .capture_data        (capture_data)
);
