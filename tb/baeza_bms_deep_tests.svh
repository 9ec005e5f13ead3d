// ============================================================================
// baeza_bms_deep_tests.svh
// Test sequences of eight footprint slots a half
// ============================================================================

  // ==========================================================================
  // Footprint groups
  // ==========================================================================
  // Footprint n of a group lies in the buffer under test, and the other
  // buffer gets one footprint for the whole group, so that only the buffer
  // under test allocates. Groups use y from 0xE000 up, which no other
  // sequence of the bench reaches, and take at most 32 footprints each.
  function automatic logic [15:0] group_x(int index);
    return 16'h2000 + 16'(index * 48) + 16'(index % 8);
  endfunction

  function automatic logic [15:0] group_y(int group, int index);
    return 16'hE000 + 16'(group * 128) + 16'(index * 4);
  endfunction

  function automatic command_t group_command(int group, int buffer, int index, int size, logic [15:0] tag);
    logic [15:0] other_x;
    logic [15:0] other_y;
    other_x = 16'h3800 + 16'(group * 32) + 16'(group % 8);
    other_y = 16'hF000 + 16'(group * 16);
    if (buffer == 0) return make_command(group_x(index), group_y(group, index), other_x, other_y, size, size, index % 2, tag);
    return make_command(other_x, other_y, group_x(index), group_y(group, index), size, size, index % 2, tag);
  endfunction

  // Footprint n of a group in both buffers
  function automatic command_t pair_command(int group, int index, int size, logic [15:0] tag);
    return make_command(group_x(index), group_y(group, index), group_x(index) + 16'h1003, group_y(group, index) + 16'h0080,
                        size, size, index % 2, tag);
  endfunction

  // The same footprint from another texel offset within its first group
  function automatic command_t shifted(command_t command, int buffer, int offset, logic [15:0] tag);
    if (buffer == 0) command.ref_x[2:0] = 3'(offset);
    else             command.tgt_x[2:0] = 3'(offset);
    command.tag = tag;
    return command;
  endfunction

  function automatic int footprint_words(int size);
    return size * size / 8;
  endfunction

  function automatic string buffer_name(int buffer);
    return choose(buffer == 0, "reference", "target");
  endfunction

  // ==========================================================================
  // Helpers
  // ==========================================================================
  // Every tag is cleared at the start, so that the outcome of each command
  // follows from the sequence alone. The allocation pointers stay where
  // they are, which no port can tell apart while every tag is clear.
  task automatic deep_start(input int budget);
    wait_idle();
    step(4);
    watchdog_limit     = cycle + budget;
    cache_latency_min  = 8;
    cache_latency_max  = 8;
    res_ready_mode     = MODE_ON;
    request_ready_mode = MODE_ON;
    return_mode        = MODE_ON;
    write_register(REG_CONTROL, CONTROL_INVALIDATE);
    step(4);
  endtask

  // One command into an idle block. Where the deep-buffer part gives a
  // fixed number of fill requests it is checked, else the model alone
  // judges the requests.
  task automatic deep_alone(input command_t command, input int deep_fills, input string what);
    int unsigned fills;
    wait_idle();
    fills = counts[COUNT_FILL];
    send(command);
    wait_idle();
    if (DEEP_PART) expect_fills(fills, deep_fills, what);
  endtask

  task automatic deep_group(input int group, input int buffer, input int first, input int last, input int size,
                            input logic [15:0] tag, input int deep_fills, input string what);
    int unsigned fills;
    wait_idle();
    fills = counts[COUNT_FILL];
    for (int n = first; n <= last; n++) send(group_command(group, buffer, n, size, tag + 16'(n)));
    wait_idle();
    if (DEEP_PART) expect_fills(fills, deep_fills, what);
  endtask

  task automatic deep_pairs(input int group, input int first, input int last, input logic [15:0] tag,
                            input int deep_fills, input string what);
    int unsigned fills;
    wait_idle();
    fills = counts[COUNT_FILL];
    for (int n = first; n <= last; n++) send(pair_command(group, n, 8, tag + 16'(n)));
    wait_idle();
    if (DEEP_PART) expect_fills(fills, deep_fills, what);
  endtask

  // Sixteen 8x8 footprints in each buffer, then each again, so that every
  // slot of both buffers is valid
  task automatic deep_fill_pairs(input int group, input logic [15:0] tag);
    int unsigned hits;
    int unsigned hits_after;
    deep_pairs(group, 0, 15, tag, 16 * 16, "sixteen new footprints in each buffer");
    read_hit_count(hits);
    deep_pairs(group, 0, 15, tag + 16'h0020, 0, "sixteen footprints in each buffer again");
    read_hit_count(hits_after);
    if (DEEP_PART && hits_after - hits != 32) begin
      fail($sformatf("sixteen footprints in each buffer again: HIT_COUNT rose by %0d, expected 32", hits_after - hits));
    end
  endtask

  // The commands of the last send must have been accepted at consecutive
  // clk edges, or the back-to-back case was not made.
  function automatic void expect_back_to_back(int count, string what);
    int first;
    first = expected_results.size() - count;
    if (first < 0) begin
      fail($sformatf("bench timing: %s: results left before the check", what));
      return;
    end
    for (int i = 1; i < count; i++) begin
      if (expected_results[first + i].accept_cycle != expected_results[first].accept_cycle + i) begin
        fail($sformatf("bench timing: %s: command %0d accepted %0d edges after the first, planned %0d",
                       what, i, expected_results[first + i].accept_cycle - expected_results[first].accept_cycle, i));
      end
    end
  endfunction

  // ==========================================================================
  // Sixteen resident, and the seventeenth
  // ==========================================================================
  // Footprints alternate halves when every command misses, so footprint n
  // lies in half h xor (n mod 2), and each half fills its eight slots in
  // order. Footprint 16 goes to half h, whose pointer has come round to
  // footprint 0, the oldest allocation of that half.
  task automatic deep_resident(input int buffer, input int size, input int group);
    int          words;
    int unsigned hits;
    int unsigned hits_after;
    string       name;
    logic [15:0] tag;
    words = footprint_words(size);
    name  = $sformatf("%0dx%0d %ss", size, size, buffer_name(buffer));
    tag   = 16'hD000 + 16'(group * 256);
    deep_start(40000);

    deep_group(group, buffer, 0, 15, size, tag, 17 * words, $sformatf("sixteen new %s", name));
    read_hit_count(hits);
    deep_group(group, buffer, 0, 15, size, tag + 16'h0020, 0, $sformatf("sixteen %s again", name));
    read_hit_count(hits_after);
    $display("sixteen %s: HIT_COUNT rose by %0d on the second round", name, hits_after - hits);
    if (DEEP_PART && hits_after - hits != 32) begin
      fail($sformatf("sixteen %s again: HIT_COUNT rose by %0d, expected 32", name, hits_after - hits));
    end

    deep_alone(group_command(group, buffer, 16, size, tag + 16'h0040), words, $sformatf("seventeenth new of the %s", name));
    deep_group(group, buffer, 1, 15, size, tag + 16'h0060, 0, $sformatf("%s 1 to 15 after the seventeenth", name));
    deep_alone(group_command(group, buffer, 0, size, tag + 16'h0080), words,
               $sformatf("%s 0, the oldest of its half, after the seventeenth", name));
    deep_alone(group_command(group, buffer, 16, size, tag + 16'h0081), 0, $sformatf("seventeenth of the %s again", name));
    deep_alone(group_command(group, buffer, 2, size, tag + 16'h0082), words,
               $sformatf("%s 2, which the fetch of footprint 0 replaced in pointer order", name));
  endtask

  // ==========================================================================
  // Replacement of a slot that an earlier command still reads
  // ==========================================================================
  // W hits footprint 14 and fetches a new footprint in the other buffer,
  // so X, which hits footprint 0, waits behind W's fill and reads. X2 hits
  // footprint 1 in the other half, so Y's new footprint 16 goes to the
  // half of footprint 0 and replaces it. X must read footprint 0 and Y
  // footprint 16: the golden sums of each tell them apart. Where Y's fill
  // fails on its first return, which is captured and then waits for X's
  // reads, X must still end without the error and Y with it.
  task automatic deep_replace(input int buffer, input int group, input bit failing);
    command_t    commands [4];
    logic [15:0] tag;
    int          replaced;
    int          new_fill;
    int          first_request;
    int          waited;
    int          held;
    string       where;
    tag   = 16'hD000 + 16'(group * 256);
    where = $sformatf("%s slot replaced while an earlier command still read it%s", buffer_name(buffer),
                      choose(failing, ", the new fill failing", ""));
    deep_start(40000);

    deep_group(group, buffer, 0, 15, 16, tag, 17 * 32, $sformatf("sixteen new 16x16 %ss", buffer_name(buffer)));

    commands[0] = group_command(group, buffer, 14, 16, tag + 16'h0040);
    if (buffer == 0) begin
      commands[0].tgt_x = 16'h0C05 + 16'(group * 40);
      commands[0].tgt_y = 16'hDC00 + 16'(group);
    end else begin
      commands[0].ref_x = 16'h0C03 + 16'(group * 40);
      commands[0].ref_y = 16'hDC00 + 16'(group);
    end
    commands[1] = group_command(group, buffer, 0, 16, tag + 16'h0041);
    commands[2] = group_command(group, buffer, 1, 16, tag + 16'h0042);
    commands[3] = group_command(group, buffer, 16, 16, tag + 16'h0043);
    replaced = replacements_while_read;
    result_log.delete();
    collect_results = 1;
    foreach (commands[i]) send(commands[i]);
    wait_accepted();
    expect_back_to_back(4, where);
    new_fill = -1;
    foreach (expected_results[i]) begin
      if (expected_results[i].command.tag == commands[3].tag) new_fill = (buffer == 0) ? expected_results[i].ref_fill : expected_results[i].tgt_fill;
    end

    // The new fill's first request is still to come, behind W's fill
    if (failing) begin
      first_request = -1;
      for (int i = expected_requests.size() - 1; i >= 0; i--) begin
        if (expected_requests[i].fill == new_fill) first_request = i;
      end
      if (first_request <= 0) fatal($sformatf("%s: bench timing: the new fill is not behind W's", where));
      inject_error(request_serial + first_request);
    end

    // The new footprint's first return waits while X still reads its slot
    waited = 0;
    held   = 0;
    while (!bench_idle()) begin
      step();
      waited++;
      if (fill_rsp_valid === 1'b1 && fill_rsp_ready !== 1'b1 && cache_queue.size() > 0 && cache_queue[0].fill == new_fill) held++;
      if (waited > 5000) fatal($sformatf("%s: the commands never finished", where));
    end
    collect_results = 0;
    if (DEEP_PART) begin
      $display("%s: the new fill's return waited %0d cycles", where, held);
      if (replacements_while_read != replaced + 1) begin
        fail($sformatf("bench timing: %s: %0d replacements of a slot still to be read, planned 1",
                       where, replacements_while_read - replaced));
      end
    end
    if (result_log.size() != 4) begin
      fail($sformatf("%s: %0d results, expected 4", where, result_log.size()));
    end else begin
      if (result_log[1][144] !== 1'b0) fail($sformatf("%s: the command reading the old footprint ended with the error", where));
      if (result_log[3][144] !== failing) fail($sformatf("%s: the command reading the new footprint ended with error %b", where, result_log[3][144]));
    end
    if (failing) begin
      axi_write(REG_STATUS, {30'b0, STATUS_FILL_ERROR});
      deep_alone(group_command(group, buffer, 16, 16, tag + 16'h0060), 32, "footprint 16 after its fill failed");
    end else begin
      deep_alone(group_command(group, buffer, 16, 16, tag + 16'h0060), 0, "footprint 16 after it replaced footprint 0");
    end
    deep_alone(group_command(group, buffer, 0, 16, tag + 16'h0061), 32, "footprint 0 after footprint 16 replaced it");
  endtask

  // ==========================================================================
  // Back-to-back commands on one footprint
  // ==========================================================================
  // Residency is decided at C+1 against every tag written before, the one
  // that the command just ahead writes included.
  task automatic deep_back_to_back(input int buffer, input int group);
    command_t    command;
    command_t    replacing;
    command_t    second;
    logic [15:0] tag;
    int unsigned fills;
    int unsigned hits;
    int unsigned hits_after;
    tag = 16'hD000 + 16'(group * 256);
    deep_start(40000);

    // Four commands on one new footprint in each buffer, each fetched once
    read_hit_count(hits);
    fills   = counts[COUNT_FILL];
    command = group_command(group, buffer, 20, 8, tag);
    for (int i = 0; i < 4; i++) begin
      second     = shifted(command, 0, i + 1, tag + 16'(i));
      second     = shifted(second, 1, 7 - i, tag + 16'(i));
      second.ssd = i % 2;
      send(second);
    end
    wait_accepted();
    expect_back_to_back(4, "four commands on one new footprint in each buffer");
    wait_idle();
    read_hit_count(hits_after);
    expect_fills(fills, 16, "four commands back to back on one new footprint in each buffer");
    if (hits_after - hits != 6) begin
      fail($sformatf("four commands back to back on one new footprint in each buffer: HIT_COUNT rose by %0d, expected 6",
                     hits_after - hits));
    end

    // Every slot valid. The command that replaces footprint 0 is followed
    // at once by one for footprint 0, which must fetch it again, and by
    // one for the new footprint, which is resident.
    deep_group(group, buffer, 0, 15, 8, tag + 16'h0010, 16 * 8, $sformatf("sixteen new %ss", buffer_name(buffer)));
    fills     = counts[COUNT_FILL];
    replacing = group_command(group, buffer, 16, 8, tag + 16'h0040);
    send(replacing);
    send(group_command(group, buffer, 0, 8, tag + 16'h0041));
    send(shifted(replacing, buffer, 6, tag + 16'h0042));
    wait_accepted();
    expect_back_to_back(3, "replacement followed by its old and its new footprint");
    wait_idle();
    if (DEEP_PART) expect_fills(fills, 16, "replacement followed at once by its old and its new footprint");

    // A new footprint replacing a valid slot, then the same footprint at
    // once
    fills     = counts[COUNT_FILL];
    replacing = group_command(group, buffer, 17, 8, tag + 16'h0050);
    send(replacing);
    send(shifted(replacing, buffer, 3, tag + 16'h0051));
    wait_accepted();
    expect_back_to_back(2, "replacement followed by its new footprint");
    wait_idle();
    if (DEEP_PART) expect_fills(fills, 8, "replacement followed at once by its new footprint");

    // The two misses above took the slots of footprints 1 and 3, and the
    // others stay
    deep_group(group, buffer, 4, 15, 8, tag + 16'h0070, 0, "footprints 4 to 15 after the replacements");
    deep_alone(group_command(group, buffer, 1, 8, tag + 16'h0060), 8, "footprint 1, replaced by the fetch of footprint 0");
    deep_alone(group_command(group, buffer, 3, 8, tag + 16'h0061), 8, "footprint 3, replaced by footprint 17");
  endtask

  // ==========================================================================
  // Fill error with commands queued on the failing slot
  // ==========================================================================
  // A takes footprint 16 into the slot of footprint 0, and B and C find it
  // resident while its fill is held in the cache. D hits footprint 5 in
  // the other half. A, B and C end with the error and zero sums, D does
  // not, and only the failed slot's tag is cleared.
  task automatic deep_fill_error(input int buffer, input int group, input bit last_return);
    command_t    commands [4];
    logic [15:0] tag;
    int unsigned hits;
    int          words;
    string       where;
    tag   = 16'hD000 + 16'(group * 256);
    words = footprint_words(8);
    where = $sformatf("%s fill failing on its %s return with two commands queued on its slot", buffer_name(buffer),
                      choose(last_return, "last", "first"));
    deep_start(40000);
    axi_write(REG_IRQ_ENABLE, 32'h1);

    deep_group(group, buffer, 0, 15, 8, tag, 17 * words, $sformatf("sixteen new %ss", buffer_name(buffer)));

    commands[0] = group_command(group, buffer, 16, 8, tag + 16'h0040);
    commands[1] = shifted(commands[0], buffer, 3, tag + 16'h0041);
    commands[2] = shifted(commands[0], buffer, 6, tag + 16'h0042);
    commands[3] = group_command(group, buffer, 5, 8, tag + 16'h0043);
    inject_error(request_serial + (last_return ? words - 1 : 0));
    hits       = counts[COUNT_HIT];
    cache_hold = 1;
    result_log.delete();
    collect_results = 1;
    foreach (commands[i]) send(commands[i]);
    wait_accepted();
    wait_requests(words);
    if (DEEP_PART && counts[COUNT_HIT] - hits != 7) fail($sformatf("%s: %0d footprints found resident, expected 7", where, counts[COUNT_HIT] - hits));
    step(4);
    cache_hold = 0;
    wait_idle();
    collect_results = 0;
    if (result_log.size() != 4) begin
      fail($sformatf("%s: %0d results, expected 4", where, result_log.size()));
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (result_log[i][144] !== 1'b1 || result_log[i][127:0] !== '0 || result_log[i][143:128] !== commands[i].tag) begin
          fail($sformatf("%s: command %0d returned tag 0x%04h error %b sums %h, expected tag 0x%04h with the error and zero sums",
                         where, i, result_log[i][143:128], result_log[i][144], result_log[i][127:0], commands[i].tag));
        end
      end
      if (result_log[3][144] !== 1'b0 || result_log[3][143:128] !== commands[3].tag) begin
        fail($sformatf("%s: the command on another slot returned tag 0x%04h error %b", where, result_log[3][143:128], result_log[3][144]));
      end
    end
    check_status(STATUS_FILL_ERROR, where);
    check_irq(1'b1, where);
    axi_write(REG_STATUS, {30'b0, STATUS_FILL_ERROR});
    axi_write(REG_IRQ_ENABLE, 32'h0);

    // The other tags stay, and the failed footprint takes the slot that the
    // pointer names, footprint 2's
    deep_group(group, buffer, 1, 15, 8, tag + 16'h0060, 0, $sformatf("%s: footprints 1 to 15 afterwards", where));
    deep_alone(commands[0], words, $sformatf("%s: the failed footprint again", where));
    if (last_result_error !== 1'b0) fail($sformatf("%s: the failed footprint fetched again still reports the error", where));
    deep_alone(group_command(group, buffer, 0, 8, tag + 16'h0080), words, $sformatf("%s: footprint 0, which the failed one replaced", where));
    deep_alone(group_command(group, buffer, 2, 8, tag + 16'h0081), words, $sformatf("%s: footprint 2, which the fetch again replaced", where));
  endtask

  // ==========================================================================
  // Tag clears with every slot valid
  // ==========================================================================
  task automatic deep_clears();
    logic [15:0] tag;
    longint      edge_mark;
    tag = 16'hE000;

    // A failed fill clears its own slot alone. Pair 15 fails while the
    // other fifteen slots of each buffer are valid, and its fetch again
    // takes the slot of pair 1's reference, as the pointer names.
    deep_start(60000);
    deep_pairs(8, 0, 14, tag, 15 * 16, "fifteen new footprints in each buffer");
    inject_error(request_serial);
    deep_pairs(8, 15, 15, tag + 16'h0010, 16, "sixteenth footprint in each buffer, reference failing");
    if (last_result_error !== 1'b1) fail("command whose reference fill failed with every slot valid did not report the error");
    axi_write(REG_STATUS, {30'b0, STATUS_FILL_ERROR});
    deep_pairs(8, 0, 14, tag + 16'h0020, 0, "fifteen footprints in each buffer after a failed fill");
    deep_pairs(8, 15, 15, tag + 16'h0030, 8, "failed reference fetched again");
    deep_pairs(8, 1, 1, tag + 16'h0031, 8, "pair 1, whose reference the fetch again replaced");

    // INVALIDATE clears both buffers
    deep_start(60000);
    deep_fill_pairs(9, tag + 16'h0100);
    write_register(REG_CONTROL, CONTROL_INVALIDATE);
    deep_pairs(9, 0, 15, tag + 16'h0140, 256, "every slot after INVALIDATE");

    // A surface write clears its own buffer, a rewrite of the same value too
    deep_start(60000);
    deep_fill_pairs(10, tag + 16'h0200);
    write_register(REG_REF_SURFACE, 32'h33);
    deep_pairs(10, 0, 15, tag + 16'h0240, 128, "every slot after a REF_SURFACE write");
    write_register(REG_TGT_SURFACE, 32'h01);
    deep_pairs(10, 0, 15, tag + 16'h0260, 128, "every slot after TGT_SURFACE was rewritten with its own value");
    deep_pairs(10, 0, 15, tag + 16'h0280, 0, "every slot after the fetches again");
    write_register(REG_REF_SURFACE, 32'h00);

    // An AXI reset alone clears both buffers
    deep_start(60000);
    deep_fill_pairs(11, tag + 16'h0300);
    axi_reset_pin(1'b0, 0.3, edge_mark);
    astep(4);
    axi_reset_pin(1'b1, 0.6, edge_mark);
    astep(4);
    deep_pairs(11, 0, 15, tag + 16'h0340, 256, "every slot after an AXI reset alone");

    // A core reset alone clears both buffers
    deep_start(60000);
    deep_fill_pairs(12, tag + 16'h0400);
    core_reset_pin(1'b0, 0.4, edge_mark);
    step(4);
    core_reset_pin(1'b1, 0.6, edge_mark);
    step(4);
    deep_pairs(12, 0, 15, tag + 16'h0440, 256, "every slot after a core reset alone");
  endtask

  // ==========================================================================
  // Resets alone in mid-traffic
  // ==========================================================================
  // Every slot is valid and commands hit and miss with fills and results
  // in flight. After a core reset a command waiting across the release is
  // accepted at R3 and fetches again. After an AXI reset a read is
  // accepted at R3 and a write at R4, while short commands run across the
  // release. Those whose tags are written after R2 stay resident, which
  // the model checks when they are repeated.
  task automatic deep_resets();
    command_t    waiting;
    command_t    stream [$];
    command_t    command;
    longint      first_edge;
    longint      release_edge;
    logic [31:0] value;
    int          waited;
    logic [15:0] tag;
    tag = 16'hE800;

    // Core reset
    deep_start(60000);
    deep_fill_pairs(13, tag);
    start_background_reads();
    res_ready_mode     = MODE_RANDOM;
    request_ready_mode = MODE_RANDOM;
    return_mode        = MODE_RANDOM;
    for (int n = 0; n < 12; n++) begin
      send(pair_command(13, n, 8, tag + 16'h0040 + 16'(n)));
      if (n % 3 == 2) send(fresh_command(16, 8, n % 2));
    end
    waited = 0;
    while (!(res_valid === 1'b1 && cache_queue.size() > 0 && expected_results.size() >= 3)) begin
      step();
      waited++;
      if (waited > 3000) fatal("deep resets: traffic never reached a result with fills outstanding");
    end
    core_reset_pin(1'b0, 0.4, first_edge);
    step(2);
    command_queue.delete();
    command_flush      = 1;
    res_ready_mode     = MODE_ON;
    request_ready_mode = MODE_ON;
    return_mode        = MODE_ON;
    waiting = pair_command(13, 0, 8, tag + 16'h0060);
    send(waiting);
    step(3);
    core_reset_pin(1'b1, 0.6, release_edge);
    wait_accepted();
    $display("core reset alone with every slot valid: command waiting across the release accepted at R%0d",
             last_cmd_accept_cycle - release_edge + 1);
    if (last_cmd_accept_cycle != release_edge + 2) fail("command waiting across a core reset release with every slot valid not accepted at R3");
    wait_idle();
    stop_background_reads();
    if (DEEP_PART) expect_fills(0, 16, "first command after a core reset with every slot valid");
    deep_pairs(13, 1, 15, tag + 16'h0080, 15 * 16, "every other slot after a core reset in mid-traffic");
    check_counters("deep resets: after the core reset");

    // AXI reset
    deep_start(60000);
    deep_fill_pairs(14, tag + 16'h0100);
    request_ready_mode = MODE_RANDOM;
    return_mode        = MODE_RANDOM;
    for (int n = 0; n < 8; n++) begin
      send(pair_command(14, n, 8, tag + 16'h0140 + 16'(n)));
      if (n % 2 == 1) send(fresh_command(8, 8, n % 4 == 1));
    end
    waited = 0;
    while (!(counts[COUNT_CMD] >= 2 && cache_queue.size() > 0 && expected_results.size() > 0)) begin
      step();
      waited++;
      if (waited > 3000) fatal("deep resets: core traffic never started before the AXI reset");
    end
    axi_reset_pin(1'b0, 0.3, first_edge);
    for (int i = 0; i < 48; i++) begin
      command = fresh_command(8, 1, i % 2);
      stream.push_back(command);
      send(command);
    end
    astep(3);
    axi_access_at_release(REG_IRQ_ENABLE, 32'h2, REG_TGT_SURFACE, 0.6, value);
    if (value !== 32'h01) fail($sformatf("TGT_SURFACE reads 0x%08h at R3 of an AXI reset with every slot valid", value));
    if (command_queue.size() == 0) fail("bench timing: the short commands ended before the AXI reset was released");
    request_ready_mode = MODE_ON;
    return_mode        = MODE_ON;
    wait_idle();
    $display("AXI reset alone with every slot valid: E1 at clk edge %0d, last short command accepted at %0d",
             first_edge, last_cmd_accept_cycle);
    foreach (stream[i]) begin
      command     = stream[i];
      command.tag = command.tag + 16'h0100;
      send(command);
    end
    wait_idle();
    deep_pairs(14, 0, 15, tag + 16'h0180, 256, "every slot after an AXI reset in mid-traffic");
    check_counters("deep resets: after the AXI reset");
    axi_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // ==========================================================================
  // Latency from every slot
  // ==========================================================================
  task automatic deep_latency();
    longint shortest;
    longint longest;
    bit     phase_seen [2];
    shortest   = 1000;
    longest    = 0;
    phase_seen = '{0, 0};
    deep_start(40000);
    deep_fill_pairs(15, 16'hEC00);
    for (int n = 0; n < 16; n++) begin
      wait_idle();
      step(24 + n % 2);
      send(pair_command(15, n, 8, 16'hEC40 + 16'(n)));
      wait_idle();
      phase_seen[last_cmd_accept_phase] = 1;
      if (last_result_latency < shortest) shortest = last_result_latency;
      if (last_result_latency > longest)  longest  = last_result_latency;
      if (DEEP_PART && last_result_latency != 19) begin
        fail($sformatf("resident 8x8 in slot pair %0d: res_valid after %0d cycles, the specification gives 19", n, last_result_latency));
      end
    end
    if (!phase_seen[0] || !phase_seen[1]) fail("bench timing: resident 8x8 commands not accepted on both aclk phases");
    $display("8x8 on each of the sixteen footprints of both buffers, accepted into an idle block: res_valid after %0d to %0d cycles",
             shortest, longest);
  endtask

  // ==========================================================================
  // Interleaved references
  // ==========================================================================
  // Command n takes reference n mod 16 and a target that no command has
  // used, and the figure is the mean interval between results from the
  // second round on.
  task automatic measure_interleaved(input int size, input int group, output real interval);
    command_t command;
    int       count;
    count = 16 * ((size == 8) ? 4 : 3);
    deep_start(40000);
    result_cycles.delete();
    collect_results = 1;
    for (int i = 0; i < count; i++) begin
      command       = group_command(group, 0, i % 16, size, 16'hF000 + 16'(group * 128) + 16'(i));
      command.tgt_x = 16'h0800 + 16'(i * 40) + 16'(i % 8);
      command.tgt_y = 16'hD000 + 16'(size * 64) + 16'(i * 3);
      send(command);
    end
    wait_idle();
    collect_results = 0;
    if (result_cycles.size() != count) begin
      fail($sformatf("interleaved %0dx%0d stream of %0d commands gave %0d results", size, size, count, result_cycles.size()));
      interval = 0.0;
    end else begin
      interval = real'(result_cycles[count - 1] - result_cycles[16]) / real'(count - 17);
    end
  endtask

  task automatic deep_interleaved();
    real interval_8x8;
    real interval_16x16;
    measure_interleaved(8, 16, interval_8x8);
    measure_interleaved(16, 17, interval_16x16);
    $display("FIGURE match_interval_8x8_interleaved %.2f", interval_8x8);
    $display("FIGURE match_interval_16x16_interleaved %.2f", interval_16x16);
    if (DEEP_PART && interval_8x8 > 8.0) fail($sformatf("interleaved 8x8 stream gives one result every %.2f cycles, not 8", interval_8x8));
    if (DEEP_PART && interval_16x16 > 32.0) fail($sformatf("interleaved 16x16 stream gives one result every %.2f cycles, not 32", interval_16x16));
  endtask

  // ==========================================================================
  // deep
  // ==========================================================================
  task automatic test_deep(string part);
    string parts [$];
    bit    known;
    parts = '{"", "resident", "replace", "back_to_back", "fill_error", "clears", "resets", "latency", "interleaved"};
    known = 0;
    foreach (parts[i]) if (part == parts[i]) known = 1;
    if (!known) fail($sformatf("unknown deep test %s", part));

    if (part == "" || part == "resident") begin
      deep_resident(0, 8, 0);
      deep_resident(1, 16, 1);
    end
    if (part == "" || part == "replace") begin
      deep_replace(0, 2, 0);
      deep_replace(1, 3, 0);
      deep_replace(0, 18, 1);
    end
    if (part == "" || part == "back_to_back") begin
      deep_back_to_back(0, 4);
      deep_back_to_back(1, 5);
    end
    if (part == "" || part == "fill_error") begin
      deep_fill_error(0, 6, 0);
      deep_fill_error(1, 7, 1);
    end
    if (part == "" || part == "clears") deep_clears();
    if (part == "" || part == "resets") deep_resets();
    if (part == "" || part == "latency") deep_latency();
    if (part == "" || part == "interleaved") deep_interleaved();
  endtask
