// ============================================================================
// baeza_bms_tests.svh
// Test sequences of the top-level testbench
// ============================================================================

  // ==========================================================================
  // Shared helpers
  // ==========================================================================
  int fresh_index = 0;
  bit background_reads = 0;
  bit background_writes = 0;
  bit background_reader_running = 0;
  int id_reads_in_flight = 0;

  // Every call gives footprints that no earlier call used
  function automatic command_t fresh_command(int width, int height, bit ssd);
    fresh_index++;
    return make_command(16'h4000 + 16'(fresh_index * 40) + 16'(fresh_index % 8),
                        16'h1000 + 16'(fresh_index * 17),
                        16'hC000 + 16'(fresh_index * 56) + 16'((fresh_index * 3) % 8),
                        16'h9000 + 16'(fresh_index * 19),
                        width, height, ssd, 16'hA000 + 16'(fresh_index));
  endfunction

  // String operands keep their own lengths, where literals in a ?: would
  // be padded to the longer one
  function automatic string choose(bit condition, string if_true, string if_false);
    return condition ? if_true : if_false;
  endfunction

  function automatic void inject_error(longint serial);
    error_at[serial] = 1;
  endfunction

  function automatic void expect_fills(int unsigned start_count, int unsigned expected, string what);
    if (counts[COUNT_FILL] - start_count != expected) begin
      fail($sformatf("%s: %0d fill requests, expected %0d", what, counts[COUNT_FILL] - start_count, expected));
    end
  endfunction

  task automatic wait_requests(input int count);
    int waited;
    waited = 0;
    while (cache_queue.size() < count) begin
      step();
      waited++;
      if (waited > 2000) fatal($sformatf("timed out waiting for %0d fill requests", count));
    end
  endtask

  // Commands, fills and a result in flight at once
  function automatic bit traffic_in_flight();
    return expected_results.size() > 0 && cache_queue.size() > 0 && res_valid === 1'b1;
  endfunction

  task automatic background_reader();
    logic [11:0] addresses [7];
    logic [11:0] address;
    addresses = '{REG_IRQ_ENABLE, REG_REF_SURFACE, REG_TGT_SURFACE, REG_CMD_COUNT, REG_RESULT_COUNT, REG_FILL_COUNT, REG_ID};
    background_reader_running = 1;
    while (background_reads) begin
      if (aresetn !== 1'b1 || axi_in_reset()) begin
        astep();
        continue;
      end
      if (background_writes && random_chance(STREAM_AXI, 30)) begin
        axi_write_timed(REG_IRQ_ENABLE, 32'(random_range(STREAM_AXI, 0, 3)), 4'hF,
                        random_range(STREAM_AXI, 0, 1), random_range(STREAM_AXI, 0, 1), random_range(STREAM_AXI, 0, 2));
      end else begin
        address = addresses[random_range(STREAM_AXI, 0, 6)];
        axi_read_timed(address, random_range(STREAM_AXI, 0, 1), random_range(STREAM_AXI, 0, 2));
        if (axi_read_ok && address == REG_ID && traffic_in_flight()) id_reads_in_flight++;
      end
      astep(random_range(STREAM_AXI, 0, 2));
    end
    background_reader_running = 0;
  endtask

  task automatic start_background_reads();
    background_reads = 1;
    fork
      background_reader();
    join_none
    step();
  endtask

  task automatic stop_background_reads();
    background_reads = 0;
    while (background_reader_running) step();
  endtask

  // ==========================================================================
  // workload
  // ==========================================================================
  task automatic measure_stream(
    input  int          count,
    input  int          first_width,
    input  int          second_width,
    input  logic [15:0] target_y,
    input  logic [15:0] base_tag,
    output real         interval
  );
    int          width;
    logic [15:0] ref_x;
    logic [15:0] ref_y;

    // Warm the references, then change the target every command
    send(make_command(16'h0405, 16'h0100, 16'h7001, target_y - 16'h0100, 8, 8, 0, base_tag));
    send(make_command(16'h0611, 16'h0180, 16'h7103, target_y - 16'h0200, 16, 16, 0, base_tag + 16'h1));
    wait_idle();
    step(4);

    result_cycles.delete();
    collect_results = 1;
    for (int i = 0; i < count; i++) begin
      width = (i % 2 == 0) ? first_width : second_width;
      ref_x = (width == 16) ? 16'h0611 : 16'h0405;
      ref_y = (width == 16) ? 16'h0180 : 16'h0100;
      send(make_command(ref_x, ref_y, 16'h2000 + 16'(40 * i) + 16'(i % 8), target_y + 16'(3 * i),
                        width, width, (i % 3 == 0), base_tag + 16'(2 + i)));
    end
    wait_idle();
    collect_results = 0;
    if (result_cycles.size() != count) begin
      fail($sformatf("stream of %0d commands gave %0d results", count, result_cycles.size()));
      interval = 0.0;
    end else begin
      interval = real'(result_cycles[count - 1] - result_cycles[0]) / real'(count - 1);
    end
  endtask

  task automatic test_workload();
    command_t command;
    longint   latency_8x8;
    real      interval_8x8;
    real      interval_16x16;
    real      interval_mixed;
    int       texels_per_pass;

    watchdog_limit     = 20000;
    cache_latency_min  = 8;
    cache_latency_max  = 8;
    res_ready_mode     = MODE_ON;
    request_ready_mode = MODE_ON;
    return_mode        = MODE_ON;

    // Latency of a resident 8x8 accepted into an idle block, once per aclk phase
    latency_8x8 = 0;
    for (int phase = 0; phase < 2; phase++) begin
      command = make_command(16'h0103 + 16'(phase), 16'h0040, 16'h0235, 16'h0051 + 16'(phase), 8, 8, phase, 16'h0100 + 16'(phase));
      send(command);
      wait_idle();
      step(24 + phase);
      command.tag = command.tag + 16'h0010;
      send(command);
      wait_idle();
      $display("resident 8x8 accepted with aclk %0d: res_valid after %0d cycles", last_cmd_accept_phase, last_result_latency);
      if (last_result_latency > latency_8x8) latency_8x8 = last_result_latency;
      step(20);
    end
    if (latency_8x8 > 22) fail($sformatf("8x8 latency %0d cycles exceeds the bound of 22", latency_8x8));
    if (latency_8x8 != 19) fail($sformatf("8x8 latency %0d cycles, the specification gives 19", latency_8x8));

    // Streams with the reference resident
    measure_stream(33, 8, 8, 16'h0300, 16'h1000, interval_8x8);
    measure_stream(20, 16, 16, 16'h0500, 16'h2000, interval_16x16);
    measure_stream(33, 16, 8, 16'h0700, 16'h3000, interval_mixed);
    if (interval_8x8 > 8.0) fail($sformatf("8x8 stream gives one result every %.2f cycles, not 8", interval_8x8));
    if (interval_16x16 > 32.0) fail($sformatf("16x16 stream gives one result every %.2f cycles, not 32", interval_16x16));

    // Block search around one reference, both sizes, for sustained activity
    for (int dy = -4; dy < 4; dy++) begin
      for (int dx = -4; dx < 4; dx++) begin
        send(make_command(16'h0805, 16'h0200, 16'h0845 + 16'(dx), 16'h0240 + 16'(dy), 8, 8, 0, 16'h4000 + 16'(8 * (dy + 4) + dx + 4)));
      end
    end
    for (int dy = -2; dy < 2; dy++) begin
      for (int dx = -2; dx < 2; dx++) begin
        send(make_command(16'h0A02, 16'h0300, 16'h0A42 + 16'(dx), 16'h0340 + 16'(dy), 16, 16, 1, 16'h4100 + 16'(4 * (dy + 2) + dx + 2)));
      end
    end
    wait_idle();

    // 64 texels of an 8x8 take 8 passes at 8 texels a pass and 16 at 4, so a
    // slower 8x8 stream is reported as the next lower legal setting.
    if (interval_8x8 <= 8.0)       texels_per_pass = 8;
    else if (interval_8x8 <= 16.0) texels_per_pass = 4;
    else                           texels_per_pass = int'($floor(64.0 / interval_8x8));

    $display("FIGURE texels_per_pass %0d", texels_per_pass);
    $display("FIGURE match_interval_8x8 %.2f", interval_8x8);
    $display("FIGURE match_interval_16x16 %.2f", interval_16x16);
    $display("FIGURE match_interval_mixed %.2f", interval_mixed);
    $display("FIGURE latency_8x8 %0d", latency_8x8);
  endtask

  // ==========================================================================
  // random
  // ==========================================================================
  typedef struct packed {
    logic [15:0] ref_x;
    logic [15:0] ref_y;
    logic [15:0] tgt_x;
    logic [15:0] tgt_y;
    logic        wide;
    logic [3:0]  height_m1;
  } geometry_t;

  // The deep-buffer part keeps sixteen footprints a buffer, so its pool is
  // larger than that, to replace slots that later commands still reuse.
  localparam int GEOMETRY_SLOTS = DEEP_PART ? 24 : 4;

  geometry_t geometry_pool [GEOMETRY_SLOTS];
  int        geometry_count = 0;

  function automatic logic [15:0] random_coordinate();
    logic [15:0] edges [8];
    edges = '{16'h7FF0, 16'h8000, 16'hFFF0, 16'h0000, 16'h7FF8, 16'hFFF8, 16'h8008, 16'h0008};
    if (random_chance(STREAM_COMMAND, 20)) return edges[random_range(STREAM_COMMAND, 0, 7)] + 16'(random_range(STREAM_COMMAND, 0, 15));
    return 16'(random_word(STREAM_COMMAND));
  endfunction

  function automatic logic [15:0] with_offset(logic [15:0] value);
    return {value[15:3], 3'(random_range(STREAM_COMMAND, 0, 7))};
  endfunction

  // Commands reuse earlier footprints often, so residency is exercised
  function automatic command_t random_command();
    command_t  command;
    geometry_t geometry;
    int        slot;
    command = '0;
    if (geometry_count > 0 && random_chance(STREAM_COMMAND, 70)) begin
      slot     = random_range(STREAM_COMMAND, 0, geometry_count - 1);
      geometry = geometry_pool[slot];
      if (random_chance(STREAM_COMMAND, 35)) begin
        geometry.tgt_x = random_coordinate();
        geometry.tgt_y = random_coordinate();
        if (random_chance(STREAM_COMMAND, 30)) geometry_pool[slot] = geometry;
      end
    end else begin
      geometry.ref_x     = random_coordinate();
      geometry.ref_y     = random_coordinate();
      geometry.tgt_x     = random_coordinate();
      geometry.tgt_y     = random_coordinate();
      geometry.wide      = random_word(STREAM_COMMAND) % 2;
      geometry.height_m1 = 4'(random_word(STREAM_COMMAND) % 16);
      if (geometry_count < GEOMETRY_SLOTS) begin
        geometry_pool[geometry_count] = geometry;
        geometry_count++;
      end else begin
        geometry_pool[random_range(STREAM_COMMAND, 0, GEOMETRY_SLOTS - 1)] = geometry;
      end
    end
    command.ref_x     = with_offset(geometry.ref_x);
    command.ref_y     = geometry.ref_y;
    command.tgt_x     = with_offset(geometry.tgt_x);
    command.tgt_y     = geometry.tgt_y;
    command.wide      = geometry.wide;
    command.height_m1 = geometry.height_m1;
    command.ssd       = random_word(STREAM_COMMAND) % 2;
    command.tag       = 16'(random_word(STREAM_COMMAND));
    if (random_chance(STREAM_COMMAND, 4)) command.reserved = 10'(random_range(STREAM_COMMAND, 1, 1023));
    return command;
  endfunction

  task automatic random_register_write();
    logic [7:0] surfaces [6];
    int         choice;
    surfaces = '{8'h00, 8'h01, 8'h02, 8'h80, 8'hFF, 8'hFE};
    choice   = random_range(STREAM_AXI, 0, 5);
    case (choice)
      0: write_register(REG_REF_SURFACE, {24'b0, surfaces[random_range(STREAM_AXI, 0, 5)]});
      1: write_register(REG_TGT_SURFACE, {24'b0, surfaces[random_range(STREAM_AXI, 0, 5)]});
      2: write_register(REG_CONTROL, CONTROL_INVALIDATE);
      3: begin
        stop_background_reads();
        check_counters("random traffic");
        write_register(REG_CONTROL, CONTROL_CLEAR_COUNTERS);
        start_background_reads();
      end
      4: begin
        // STATUS is cleared only at rest, because a format error may set
        // its bit some cycles after the command is accepted.
        wait_idle();
        step(10);
        axi_write(REG_STATUS, {30'b0, 2'(random_range(STREAM_AXI, 0, 3))});
      end
      default: axi_write(REG_IRQ_ENABLE, {30'b0, 2'(random_range(STREAM_AXI, 0, 3))});
    endcase
  endtask

  task automatic test_random();
    int commands;
    watchdog_limit     = 40000;
    cache_latency_min  = 0;
    cache_latency_max  = 12;
    res_ready_mode     = MODE_RANDOM;
    request_ready_mode = MODE_RANDOM;
    return_mode        = MODE_RANDOM;
    input_noise        = 1;
    commands           = 240;
    error_return_hold  = 1;
    res_ready_stretch_percent = 6;

    start_background_reads();
    for (int i = 0; i < commands; i++) begin
      if (i % 24 == 23) random_register_write();
      if (random_chance(STREAM_GAP, 5)) res_ready_percent = random_range(STREAM_GAP, 10, 100);
      if (random_chance(STREAM_GAP, 8)) inject_error(request_serial + longint'(random_range(STREAM_GAP, 0, 24)));
      send(random_command(), random_chance(STREAM_GAP, 60) ? 0 : random_range(STREAM_GAP, 1, 6));
      while (command_queue.size() > 3) step();
    end
    wait_idle();
    stop_background_reads();
    res_ready_stretch_percent = 0;
    error_return_hold         = 0;
    $display("res_ready held low for 20 to 80 cycles %0d times with results waiting", res_ready_stretches);
    if (res_ready_stretches < 10) fail($sformatf("only %0d long res_ready stalls with results waiting", res_ready_stretches));
    if (fill_errors_seen == 0) fail("random traffic saw no fill error");
    $display("%0d ID reads completed with commands, fills and a result in flight", id_reads_in_flight);
    if (id_reads_in_flight == 0) fail("no ID read completed with commands, fills and a result in flight");

    check_status(expected_status, "random traffic");
    axi_write(REG_STATUS, 32'h3);
    check_status(2'b00, "random traffic after clearing STATUS");
    check_counters("random traffic end");
  endtask

  // ==========================================================================
  // corners
  // ==========================================================================
  task automatic test_corners();
    logic [15:0] ends [12];
    int          index;
    ends = '{16'h7FF1, 16'h7FF8, 16'h7FFF, 16'h8000, 16'h8005, 16'hFFF0,
             16'hFFF9, 16'hFFFF, 16'h0000, 16'h0007, 16'h7FF7, 16'h800F};
    watchdog_limit    = 30000;
    cache_latency_min = 2;
    cache_latency_max = 10;

    // Every offset pair, every height with both widths
    for (int ref_offset = 0; ref_offset < 8; ref_offset++) begin
      for (int tgt_offset = 0; tgt_offset < 8; tgt_offset++) begin
        index = 8 * ref_offset + tgt_offset;
        send(make_command(16'h1230 + 16'(ref_offset), 16'h0020 + 16'(index % 5),
                          16'h4560 + 16'(tgt_offset) + 16'(8 * (index % 3)), 16'h0030 + 16'(index),
                          ((index / 16) % 2 == 1) ? 16 : 8, index % 16 + 1, (index % 3 == 1), 16'h0C00 + 16'(index)));
      end
    end

    // Rows that wrap from 32767 to -32768 and from -1 to 0
    send(make_command(16'h0100, 16'h7FF8, 16'h0203, 16'h7FF8, 16, 16, 1, 16'h0D00));
    send(make_command(16'h0106, 16'h7FF9, 16'h0201, 16'hFFF8, 8, 16, 0, 16'h0D01));
    send(make_command(16'h0101, 16'hFFF1, 16'h0207, 16'h7FFF, 16, 16, 0, 16'h0D02));
    send(make_command(16'h0100, 16'h7FF8, 16'h0203, 16'h7FF8, 8, 16, 1, 16'h0D03));

    // x at both ends of the 16-bit range
    for (int i = 0; i < 12; i++) begin
      send(make_command(ends[i], 16'h0044 + 16'(i), ends[11 - i], 16'h0050 + 16'(i),
                        (i % 2 == 1) ? 16 : 8, 1 + (i * 5) % 16, (i % 2 == 0), 16'h0E00 + 16'(i)));
      send(make_command(ends[i], 16'h8000 - 16'(i), ends[(i + 5) % 12], 16'hFFFF - 16'(i),
                        (i % 2 == 0) ? 16 : 8, 16 - i, (i % 3 == 0), 16'h0E80 + 16'(i)));
    end
    wait_idle();

    // Largest sums, both ways round
    if (golden_sums(make_command(0, 0, 0, 0, 16, 16, 1, 0), 8'hFF, 8'hFE) !== {4{LARGEST_SSD}}) begin
      fail("bench: golden model disagrees with the largest SSD");
    end
    for (int way = 0; way < 2; way++) begin
      write_register(REG_REF_SURFACE, (way == 0) ? 32'hFF : 32'hFE);
      write_register(REG_TGT_SURFACE, (way == 0) ? 32'hFE : 32'hFF);
      send_expecting(make_command(16'h0013, 16'h0400, 16'h0027, 16'h0410, 16, 16, 1, 16'h0F00 + 16'(way)), 1'b0, {4{LARGEST_SSD}}, -1);
      send_expecting(make_command(16'h0013, 16'h0400, 16'h0027, 16'h0410, 16, 16, 0, 16'h0F10 + 16'(way)), 1'b0, {4{LARGEST_SAD}}, -1);
      send_expecting(make_command(16'h0015, 16'h0401, 16'h0021, 16'h0411, 8, 1, 1, 16'h0F20 + 16'(way)), 1'b0, {4{32'd520_200}}, -1);
      wait_idle();
    end
    write_register(REG_REF_SURFACE, 32'h00);
    write_register(REG_TGT_SURFACE, 32'h01);
  endtask

  // ==========================================================================
  // cases
  // ==========================================================================
  localparam int CASE_RECORDS = 8192;
  logic [247:0] case_records [CASE_RECORDS];

  task automatic test_cases();
    string      files [$];
    string      file;
    int         handle;
    int         replayed;
    int         total;
    bit         ended;
    command_t   command;
    logic [7:0] ref_surface;
    logic [7:0] tgt_surface;

    watchdog_limit    = 400000;
    cache_latency_min = 1;
    cache_latency_max = 12;
    files.push_back("tests/cases/directed.hex");
    if ($value$plusargs("cases=%s", file)) begin
      files.delete();
      files.push_back(file);
    end

    total = 0;
    foreach (files[f]) begin
      handle = $fopen(files[f], "r");
      if (handle == 0) begin
        fail($sformatf("case file %s is missing", files[f]));
        continue;
      end
      $fclose(handle);

      // An all-ones word marks the end, because bits 135:129 of a record are 0
      for (int i = 0; i < CASE_RECORDS; i++) case_records[i] = '1;
      $readmemh(files[f], case_records);
      replayed = 0;
      ended    = 0;
      for (int i = 0; i < CASE_RECORDS; i++) begin
        if (case_records[i][135:129] != 7'b0) begin
          if (case_records[i] !== '1) fail($sformatf("%s: record %0d is malformed", files[f], i));
          ended = 1;
          continue;
        end
        if (ended) begin
          fail($sformatf("%s: record %0d follows a malformed record", files[f], i));
          continue;
        end
        command     = case_records[i][247:152];
        ref_surface = case_records[i][151:144];
        tgt_surface = case_records[i][143:136];
        if (ref_surface != shadow_ref_surface) write_register(REG_REF_SURFACE, {24'b0, ref_surface});
        if (tgt_surface != shadow_tgt_surface) write_register(REG_TGT_SURFACE, {24'b0, tgt_surface});
        send_expecting(command, case_records[i][128], case_records[i][127:0], i);
        while (command_queue.size() > 4) step();
        replayed++;
      end
      wait_idle();
      $display("%s: %0d records replayed", files[f], replayed);
      if (replayed == 0) fail($sformatf("%s holds no record", files[f]));
      total += replayed;
    end
    if (total == 0) fail("no case record was replayed");
  endtask

  // ==========================================================================
  // surfaces
  // ==========================================================================
  task automatic read_hit_count(output int unsigned value);
    logic [31:0] data;
    wait_idle();
    step(8);
    axi_read(REG_HIT_COUNT, data);
    value = data;
  endtask

  // Operation 0 is INVALIDATE, 1 a REF_SURFACE write of a new value and 2 a
  // TGT_SURFACE write of its own value. The command is accepted offset clk
  // edges after the write handshake, then repeated. The repeat fetches again
  // exactly the footprints whose tags the write cleared after the command.
  task automatic clear_near_command(input int operation, input int offset);
    command_t    command;
    logic [11:0] address;
    logic [31:0] data;
    longint      start;
    longint      handshake;
    int unsigned fills;
    int unsigned hits;
    int unsigned hits_after;
    int          near_fills;
    int          near_hits;
    int          repeat_fills;
    int          repeat_hits;
    string       name;

    case (operation)
      0: begin
        address = REG_CONTROL;
        data    = CONTROL_INVALIDATE;
        name    = "INVALIDATE";
      end
      1: begin
        address = REG_REF_SURFACE;
        data    = {24'b0, shadow_ref_surface ^ 8'h40};
        name    = "REF_SURFACE write";
      end
      default: begin
        address = REG_TGT_SURFACE;
        data    = {24'b0, shadow_tgt_surface};
        name    = "TGT_SURFACE rewrite";
      end
    endcase

    // Expected fill requests and hits of the command and of its repeat
    case (operation)
      0: begin
        near_fills   = (offset <= 0) ? 0 : 16;
        near_hits    = (offset <= 0) ? 2 : 0;
        repeat_fills = (offset <= 0) ? 16 : 0;
        repeat_hits  = (offset <= 0) ? 0 : 2;
      end
      1: begin
        near_fills   = 8;
        near_hits    = 1;
        repeat_fills = (offset == 0) ? 8 : 0;
        repeat_hits  = (offset == 0) ? 1 : 2;
      end
      default: begin
        near_fills   = (offset == 0) ? 0 : 8;
        near_hits    = (offset == 0) ? 2 : 1;
        repeat_fills = (offset == 0) ? 8 : 0;
        repeat_hits  = (offset == 0) ? 1 : 2;
      end
    endcase

    command = fresh_command(8, 8, offset % 2 == 0);
    send(command);
    wait_idle();
    step(3);

    // Valids at an aclk edge give the write handshake two aclk edges later
    read_hit_count(hits);
    fills = counts[COUNT_FILL];
    align_aclk();
    start     = cycle;
    handshake = start + 4;
    command.tag++;
    send_not_before(command, handshake + offset - 1);
    axi_write_timed(address, data, 4'hF, 0, 0, 0);
    if (!axi_write_ok) fail($sformatf("%s near a command did not complete", name));
    wait_idle();
    if (last_aw_fire_cycle != handshake || last_cmd_accept_cycle != handshake + offset) begin
      fail($sformatf("bench timing: %s handshake at %0d and command at %0d, planned %0d and %0d",
                     name, last_aw_fire_cycle, last_cmd_accept_cycle, handshake, handshake + offset));
    end
    read_hit_count(hits_after);
    expect_fills(fills, near_fills, $sformatf("command accepted %0d edges after %s", offset, name));
    if (hits_after - hits != near_hits) begin
      fail($sformatf("command accepted %0d edges after %s: HIT_COUNT rose by %0d, expected %0d",
                     offset, name, hits_after - hits, near_hits));
    end

    hits  = hits_after;
    fills = counts[COUNT_FILL];
    command.tag++;
    send(command);
    read_hit_count(hits_after);
    expect_fills(fills, repeat_fills, $sformatf("repeat of a command accepted %0d edges after %s", offset, name));
    if (hits_after - hits != repeat_hits) begin
      fail($sformatf("repeat of a command accepted %0d edges after %s: HIT_COUNT rose by %0d, expected %0d",
                     offset, name, hits_after - hits, repeat_hits));
    end
  endtask

  task automatic test_surfaces();
    command_t     command;
    command_t     follower;
    logic [127:0] first_sums;
    int unsigned  fills;
    int unsigned  hits;

    watchdog_limit    = 30000;
    cache_latency_min = 8;
    cache_latency_max = 8;

    // Same coordinates on two target surfaces, then two reference surfaces
    command = make_command(16'h0501, 16'h0010, 16'h0606, 16'h0020, 8, 8, 0, 16'h5000);
    write_register(REG_REF_SURFACE, 32'h02);
    write_register(REG_TGT_SURFACE, 32'h03);
    send(command);
    wait_idle();
    first_sums = last_result_sums;
    write_register(REG_TGT_SURFACE, 32'h04);
    fills = counts[COUNT_FILL];
    command.tag++;
    send(command);
    wait_idle();
    if (last_result_sums == first_sums) fail("two target surfaces gave the same sums");
    expect_fills(fills, 8, "after a TGT_SURFACE write only the target is fetched");
    first_sums = last_result_sums;
    write_register(REG_REF_SURFACE, 32'h05);
    fills = counts[COUNT_FILL];
    command.tag++;
    send(command);
    wait_idle();
    if (last_result_sums == first_sums) fail("two reference surfaces gave the same sums");
    expect_fills(fills, 8, "after a REF_SURFACE write only the reference is fetched");

    // A write of an unchanged value still clears the tags
    write_register(REG_REF_SURFACE, 32'h05);
    fills = counts[COUNT_FILL];
    command.tag++;
    send(command);
    wait_idle();
    expect_fills(fills, 8, "REF_SURFACE rewritten with its own value");
    write_register(REG_TGT_SURFACE, 32'h04);
    fills = counts[COUNT_FILL];
    command.tag++;
    send(command);
    wait_idle();
    expect_fills(fills, 8, "TGT_SURFACE rewritten with its own value");
    fills = counts[COUNT_FILL];
    command.tag++;
    send(command);
    wait_idle();
    expect_fills(fills, 0, "both footprints resident");

    // Surface write while an accepted command has sent no request yet
    request_ready_mode = MODE_OFF;
    command = make_command(16'h0A03, 16'h0100, 16'h0B05, 16'h0120, 16, 16, 1, 16'h5100);
    send(command);
    wait_accepted();
    step(4);
    write_register(REG_TGT_SURFACE, 32'h09);
    request_ready_mode = MODE_ON;
    wait_idle();
    fills = counts[COUNT_FILL];
    command.tag++;
    send(command);
    wait_idle();
    expect_fills(fills, 32, "target fetched again with the new surface");

    // Surface write while returns are held, with a follower that hit the
    // fill before the write and a command after it that must miss
    cache_hold = 1;
    command  = make_command(16'h0C02, 16'h0140, 16'h0D07, 16'h0160, 16, 16, 0, 16'h5200);
    follower = command;
    follower.ref_x = 16'h0C05;
    follower.tag   = 16'h5201;
    hits = counts[COUNT_HIT];
    send(command);
    send(follower);
    wait_accepted();
    wait_requests(64);
    if (counts[COUNT_HIT] - hits != 2) fail("a command queued behind a fill in flight did not find both footprints resident");
    write_register(REG_REF_SURFACE, 32'h0A);
    fills = counts[COUNT_FILL];
    command.tag = 16'h5202;
    send(command);
    wait_accepted();
    step(4);
    cache_hold = 0;
    wait_idle();
    expect_fills(fills, 32, "reference fetched again after a REF_SURFACE write in mid-fill");

    // INVALIDATE clears both buffers
    command = make_command(16'h0E01, 16'h0180, 16'h0F04, 16'h01A0, 8, 8, 1, 16'h5300);
    send(command);
    wait_idle();
    fills = counts[COUNT_FILL];
    hits  = counts[COUNT_HIT];
    command.tag++;
    send(command);
    wait_idle();
    expect_fills(fills, 0, "repeat of a resident command");
    if (counts[COUNT_HIT] - hits != 2) fail("a repeated command did not count two hits");
    write_register(REG_CONTROL, CONTROL_INVALIDATE);
    fills = counts[COUNT_FILL];
    command.tag++;
    send(command);
    wait_idle();
    expect_fills(fills, 16, "INVALIDATE makes both footprints fetch again");

    // INVALIDATE against a fill in flight: its commands still use it
    cache_hold = 1;
    command  = make_command(16'h1002, 16'h01C0, 16'h1106, 16'h01E0, 16, 16, 1, 16'h5400);
    follower = command;
    follower.tgt_x = 16'h1101;
    follower.tag   = 16'h5401;
    send(command);
    send(follower);
    wait_accepted();
    wait_requests(64);
    write_register(REG_CONTROL, CONTROL_INVALIDATE);
    step(4);
    cache_hold = 0;
    wait_idle();
    fills = counts[COUNT_FILL];
    command.tag = 16'h5402;
    send(command);
    wait_idle();
    expect_fills(fills, 64, "INVALIDATE during a fill clears the tags for later commands");

    // Clears against a command accepted at edges around the write handshake
    for (int offset = -1; offset <= 2; offset++) clear_near_command(0, offset);
    for (int operation = 1; operation <= 2; operation++) begin
      for (int offset = 0; offset <= 2; offset++) clear_near_command(operation, offset);
    end

    write_register(REG_REF_SURFACE, 32'h00);
    write_register(REG_TGT_SURFACE, 32'h01);
  endtask

  // ==========================================================================
  // errors
  // ==========================================================================
  task automatic error_clear_sweep();
    command_t    command;
    logic [31:0] value;
    longint      offsets [$];
    bit          kept [$];
    longint      offset;
    longint      threshold;

    axi_write(REG_IRQ_ENABLE, 32'h0);
    for (int delay = 0; delay < 14; delay++) begin
      wait_idle();
      step(3);
      cache_hold = 1;
      command = fresh_command(8, 8, 0);
      inject_error(request_serial);
      send(command);
      wait_accepted();
      wait_requests(16);
      align_aclk();
      status_unknown = 1;
      fork
        axi_write(REG_STATUS, {30'b0, STATUS_FILL_ERROR});
        begin
          step(delay);
          cache_hold = 0;
        end
      join
      wait_idle();
      step(10);
      axi_read(REG_STATUS, value);
      offset = last_error_return_cycle - last_w_fire_cycle;
      offsets.push_back(offset);
      kept.push_back(value[0]);
      if (last_error_return_cycle > last_b_fire_cycle && value[0] !== 1'b1) begin
        fail($sformatf("fill error %0d cycles after the STATUS clear, after its response, was lost", offset));
      end
      if (last_error_return_cycle + 6 < last_w_fire_cycle && value[0] !== 1'b0) begin
        fail($sformatf("STATUS clear did not clear a fill error %0d cycles before it", -offset));
      end
      axi_write(REG_STATUS, {30'b0, STATUS_FILL_ERROR});
      step(10);
      expected_status = 2'b00;
      status_unknown  = 0;
      expect_register(REG_STATUS, 32'h0, "STATUS after the sweep clear");
    end

    // The bit must stay set for every error from some offset on
    threshold = 1000;
    foreach (offsets[i]) begin
      if (kept[i] && offsets[i] < threshold) threshold = offsets[i];
    end
    foreach (offsets[i]) begin
      if (offsets[i] >= threshold && !kept[i]) begin
        fail($sformatf("fill error %0d cycles after the STATUS clear handshake was lost, one at %0d was kept", offsets[i], threshold));
      end
    end
    if (threshold == 1000) fail("no fill error in the sweep survived the STATUS clear");
    foreach (offsets[i]) $display("fill error %0d clk cycles after the STATUS clear handshake: FILL_ERROR %0d", offsets[i], kept[i]);
    $display("fill error against STATUS clear: kept when the failed return is accepted %0d or more clk cycles after the write handshake", threshold);
  endtask

  // A 16x16 command whose reference or target fill fails on its first
  // return (row 0, pair 0, which both passes of row 0 read) or on its last
  // (row 15, pair 1, which only the second pass of row 15 reads). A second
  // command for the failing footprint, accepted while the fill waits in the
  // cache, finds it resident. Both end with the error and zero sums, and
  // only the failed footprint is fetched again.
  task automatic wide_fill_error(input int buffer, input bit last_return);
    command_t    failing;
    command_t    sharing;
    command_t    again;
    int unsigned fills;
    int unsigned hits;
    int          errors;
    logic [15:0] corner_x;
    logic [15:0] corner_y;
    string       where;
    where = $sformatf("16x16 %s fill failing on its %s return", choose(buffer == 0, "reference", "target"),
                      choose(last_return, "last", "first"));

    wait_idle();
    step(4);
    failing = fresh_command(16, 16, buffer);
    sharing = fresh_command(16, 16, 1 - buffer);
    if (buffer == 0) begin
      failing.ref_x[2:0] = 3'd5;
      sharing.ref_x      = {failing.ref_x[15:3], 3'd2};
      sharing.ref_y      = failing.ref_y;
    end else begin
      failing.tgt_x[2:0] = 3'd3;
      sharing.tgt_x      = {failing.tgt_x[15:3], 3'd7};
      sharing.tgt_y      = failing.tgt_y;
    end

    // Requests go reference first, row by row, two pairs a row
    inject_error(request_serial + ((buffer == 0) ? 0 : 32) + (last_return ? 31 : 0));
    fills = counts[COUNT_FILL];
    hits  = counts[COUNT_HIT];
    cache_hold = 1;
    result_log.delete();
    collect_results = 1;
    send(failing);
    send(sharing);
    wait_accepted();
    if (counts[COUNT_HIT] - hits != 1) fail($sformatf("%s: the second command did not find the failing footprint resident", where));
    step(4);
    cache_hold = 0;
    wait_idle();
    collect_results = 0;
    expect_fills(fills, 96, where);
    corner_x = (buffer == 0) ? {failing.ref_x[15:3], 3'b000} : {failing.tgt_x[15:3], 3'b000};
    corner_y = (buffer == 0) ? failing.ref_y : failing.tgt_y;
    if (last_return) begin
      corner_x = corner_x + 16'd16;
      corner_y = corner_y + 16'd15;
    end
    if (last_error_return_x !== corner_x || last_error_return_y !== corner_y) begin
      fail($sformatf("%s: bench: the failed return was x 0x%04h y 0x%04h, planned x 0x%04h y 0x%04h",
                     where, last_error_return_x, last_error_return_y, corner_x, corner_y));
    end
    errors = 0;
    if (result_log.size() != 2) begin
      fail($sformatf("%s: %0d results, expected 2", where, result_log.size()));
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (result_log[i][144] !== 1'b1 || result_log[i][127:0] !== '0 ||
            result_log[i][143:128] !== ((i == 0) ? failing.tag : sharing.tag)) begin
          fail($sformatf("%s: result %0d has tag 0x%04h error %b sums %h, expected the error and zero sums",
                         where, i, result_log[i][143:128], result_log[i][144], result_log[i][127:0]));
        end
        errors += int'(result_log[i][144]);
      end
    end
    $display("%s: %0d of %0d results with the error", where, errors, result_log.size());
    check_status(STATUS_FILL_ERROR, where);
    check_irq(1'b1, where);
    axi_write(REG_STATUS, {30'b0, STATUS_FILL_ERROR});
    check_status(2'b00, $sformatf("%s, after the STATUS clear", where));
    check_irq(1'b0, $sformatf("%s, after the STATUS clear", where));

    // The other footprint stays resident
    again     = failing;
    again.tag = failing.tag + 16'h0800;
    fills     = counts[COUNT_FILL];
    hits      = counts[COUNT_HIT];
    send(again);
    wait_idle();
    expect_fills(fills, 32, $sformatf("%s, then the same command again", where));
    if (counts[COUNT_HIT] - hits != 1) fail($sformatf("%s: the footprint that did not fail was not found resident", where));
    if (last_result_error !== 1'b0) fail($sformatf("%s: the footprint fetched again still reports the error", where));
  endtask

  // Command 0 misses on the footprint under test, and commands 1 to 3,
  // accepted in the next cycles, find it resident while its fill is in
  // flight. The first or the last return of that fill fails, with wrong
  // texels, so all four must end with the error and zero sums.
  task automatic in_flight_error_group(input int buffer, input bit last_row);
    command_t    commands [4];
    command_t    again;
    longint      serial;
    int unsigned fills;
    int unsigned hits;
    longint      span;
    int          errors;
    string       where;
    string       footprint;
    string       row;
    footprint = (buffer == 0) ? "reference" : "target";
    row       = last_row ? "last" : "first";
    where     = $sformatf("%s return of a %s fill with three commands resident on it", row, footprint);

    wait_idle();
    step(4);
    commands[0] = fresh_command(8, 8, 0);
    for (int i = 1; i < 4; i++) begin
      commands[i] = fresh_command(8, 8, i % 2);
      if (buffer == 0) begin
        commands[i].ref_x = {commands[0].ref_x[15:3], 3'(2 * i)};
        commands[i].ref_y = commands[0].ref_y;
      end else begin
        commands[i].tgt_x = {commands[0].tgt_x[15:3], 3'(2 * i + 1)};
        commands[i].tgt_y = commands[0].tgt_y;
      end
    end
    serial = request_serial + ((buffer == 0) ? 0 : 8) + (last_row ? 7 : 0);
    inject_error(serial);
    fills = counts[COUNT_FILL];
    hits  = counts[COUNT_HIT];
    cache_hold = 1;
    result_log.delete();
    collect_results = 1;
    foreach (commands[i]) send(commands[i]);
    wait_accepted();
    span = expected_results[3].accept_cycle - expected_results[0].accept_cycle;
    for (int i = 1; i < 4; i++) begin
      if (expected_results[i].accept_cycle != expected_results[0].accept_cycle + i) begin
        fail($sformatf("%s: command %0d accepted %0d cycles after command 0, planned %0d",
                       where, i, expected_results[i].accept_cycle - expected_results[0].accept_cycle, i));
      end
    end
    if (counts[COUNT_HIT] - hits != 3) fail($sformatf("%s: %0d commands found the footprint resident, expected 3", where, counts[COUNT_HIT] - hits));
    step(4);
    cache_hold = 0;
    wait_idle();
    collect_results = 0;
    expect_fills(fills, 40, where);
    if (result_log.size() != 4) begin
      fail($sformatf("%s: %0d results, expected 4", where, result_log.size()));
    end else begin
      foreach (result_log[i]) begin
        if (result_log[i][144] !== 1'b1 || result_log[i][127:0] !== '0 || result_log[i][143:128] !== commands[i].tag) begin
          fail($sformatf("%s: command %0d returned tag 0x%04h error %b sums %h, expected tag 0x%04h with the error and zero sums",
                         where, i, result_log[i][143:128], result_log[i][144], result_log[i][127:0], commands[i].tag));
        end
      end
    end
    errors = 0;
    foreach (result_log[i]) errors += int'(result_log[i][144]);
    $display("%s: commands accepted at edges +0 to +%0d, %0d of %0d results with the error", where, span, errors, result_log.size());
    check_status(STATUS_FILL_ERROR, where);
    check_irq(1'b1, where);
    axi_write(REG_STATUS, {30'b0, STATUS_FILL_ERROR});

    // The failed footprint is fetched again, with good texels
    again = fresh_command(8, 8, 1);
    if (buffer == 0) begin
      again.ref_x = commands[0].ref_x;
      again.ref_y = commands[0].ref_y;
    end else begin
      again.tgt_x = commands[0].tgt_x;
      again.tgt_y = commands[0].tgt_y;
    end
    fills = counts[COUNT_FILL];
    send(again);
    wait_idle();
    expect_fills(fills, 16, $sformatf("%s, then a command for that footprint", where));
    if (last_result_error !== 1'b0) fail($sformatf("%s: the footprint fetched again still reports the error", where));
  endtask

  // Command 0 misses on the footprint under test and another command for it
  // is accepted offset cycles after the failed return's handshake. Before
  // that edge it is resident and takes the error. From that edge to four
  // cycles after it either outcome is allowed, and later it fetches again.
  // The bench's model checks the result in every case.
  task automatic in_flight_error_offset(input int buffer, input bit last_row, input int offset, output bit resident);
    command_t    first;
    command_t    hitting;
    longint      serial;
    longint      base;
    longint      release_cycle;
    longint      drive_cycle;
    int          waited;

    wait_idle();
    step(4);
    first   = fresh_command(8, 8, 0);
    hitting = fresh_command(8, 8, 1);
    if (buffer == 0) begin
      hitting.ref_x = {first.ref_x[15:3], 3'd5};
      hitting.ref_y = first.ref_y;
    end else begin
      hitting.tgt_x = {first.tgt_x[15:3], 3'd2};
      hitting.tgt_y = first.tgt_y;
    end
    serial = request_serial + ((buffer == 0) ? 0 : 8) + (last_row ? 7 : 0);
    inject_error(serial);
    return_hold_serial   = serial;
    return_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    send(first);
    wait_accepted();
    waited = 0;
    while (!(cache_queue.size() > 0 && cache_queue[0].serial == serial && cache_queue[0].ready_cycle <= cycle + 1 &&
             fill_rsp_valid !== 1'b1 && fill_rsp_ready === 1'b1)) begin
      step();
      waited++;
      if (waited > 500) fatal("in-flight error sweep: the failing return never reached the head of the cache");
    end

    // A return or command driven after clk edge N completes at N + 1
    base          = cycle + 2;
    release_cycle = (offset >= 0) ? base : base - offset;
    drive_cycle   = (offset >= 0) ? base + offset : base;
    return_release_cycle = release_cycle;
    send_not_before(hitting, drive_cycle);
    wait_idle();
    return_hold_serial = -1;
    if (last_error_return_cycle != release_cycle + 1 || last_cmd_accept_cycle != drive_cycle + 1) begin
      fail($sformatf("bench timing: failed return at %0d and command at %0d, planned %0d and %0d",
                     last_error_return_cycle, last_cmd_accept_cycle, release_cycle + 1, drive_cycle + 1));
    end
    resident = (last_result_error === 1'b1);
    if (offset < 0 && last_result_error !== 1'b1) fail($sformatf("command accepted %0d cycles before a failed return of its footprint did not report the error", -offset));
    if (offset > 4 && last_result_error !== 1'b0) fail($sformatf("command accepted %0d cycles after a failed return of its footprint reported the error", offset));
    axi_write(REG_STATUS, {30'b0, STATUS_FILL_ERROR});
  endtask

  task automatic in_flight_error_sweep(input int buffer, input bit last_row);
    bit    resident;
    string outcome;
    string outcomes;
    string footprint;
    string row;
    outcomes  = "";
    footprint = (buffer == 0) ? "reference" : "target";
    row       = last_row ? "last" : "first";
    for (int offset = -8; offset <= 7; offset++) begin
      in_flight_error_offset(buffer, last_row, offset, resident);
      outcome  = resident ? "error" : "fetched";
      outcomes = {outcomes, $sformatf(" %0d:%s", offset, outcome)};
    end
    $display("%s fill failing on its %s return, outcome by acceptance cycle after the failed return:%s", footprint, row, outcomes);
  endtask

  // A STATUS clear is applied at the clk edge after the write handshake. A
  // new error whose bit is set at that edge, at the next one or well after
  // must stay set and show on irq.
  task automatic status_clear_against(input int kind, input int placement);
    command_t    command;
    logic [1:0]  mask;
    logic [31:0] value;
    longint      serial;
    longint      start;
    longint      handshake;
    longint      event_edge;
    longint      set_edge;
    int          waited;
    string       name;
    mask = (kind == 0) ? STATUS_FILL_ERROR : STATUS_FORMAT_ERROR;
    name = (kind == 0) ? "FILL_ERROR" : "FORMAT_ERROR";

    // The bit is set beforehand, so a clear that won would show
    wait_idle();
    command = fresh_command(8, 2, 0);
    if (kind == 0) inject_error(request_serial);
    else           command.reserved = 10'h020;
    send(command);
    wait_idle();
    check_status(mask, $sformatf("%s set before the clear", name));

    command = fresh_command(8, 2, 1);
    if (kind == 0) begin
      serial = request_serial;
      inject_error(serial);
      return_hold_serial   = serial;
      return_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      send(command);
      wait_accepted();
      waited = 0;
      while (!(cache_queue.size() > 0 && cache_queue[0].serial == serial && cache_queue[0].ready_cycle <= cycle + 1 &&
               fill_rsp_ready === 1'b1)) begin
        step();
        waited++;
        if (waited > 500) fatal("STATUS clear placement: the failing return never reached the head of the cache");
      end
    end else begin
      command.reserved = 10'h040;
    end

    // Valids at an aclk edge give the write handshake two aclk edges later
    align_aclk();
    start      = cycle;
    handshake  = start + 4;
    event_edge = handshake + placement;
    if (kind == 0) return_release_cycle = event_edge - 2;
    else           send_not_before(command, event_edge - 1);
    axi_write_timed(REG_STATUS, {30'b0, mask}, 4'hF, 0, 0, 0);
    if (!axi_write_ok) fail("STATUS clear did not complete");
    wait_idle();
    return_hold_serial = -1;
    set_edge = (kind == 0) ? last_error_return_cycle + 1 : last_format_accept_cycle;
    if (last_w_fire_cycle != handshake || set_edge != event_edge) begin
      fail($sformatf("bench timing: STATUS clear at %0d and %s set at %0d, planned %0d and %0d",
                     last_w_fire_cycle, name, set_edge, handshake, event_edge));
    end
    step(10);
    axi_read(REG_STATUS, value);
    $display("%s set %0d clk edges after the STATUS clear handshake, clear applied at edge 1: STATUS 0x%08h irq %b",
             name, placement, value, irq);
    if ((value[1:0] & mask) != mask) fail($sformatf("%s set %0d clk edges after the STATUS clear handshake was lost", name, placement));
    if (irq !== 1'b1) fail($sformatf("irq not raised by %s set %0d clk edges after the STATUS clear handshake", name, placement));
    axi_write(REG_STATUS, 32'h3);
    check_status(2'b00, $sformatf("STATUS cleared after the %s placement", name));
  endtask

  // Cases found in the review of the plan
  task automatic review_cases();
    axi_write(REG_IRQ_ENABLE, 32'h3);
    for (int buffer = 0; buffer < 2; buffer++) begin
      in_flight_error_group(buffer, 1);
      in_flight_error_group(buffer, 0);
    end
    in_flight_error_sweep(0, 1);
    in_flight_error_sweep(0, 0);
    in_flight_error_sweep(1, 1);
    $display("commands accepted near a failed return: %0d found it resident, %0d fetched again", open_resident, open_fetched);

    for (int kind = 0; kind < 2; kind++) begin
      status_clear_against(kind, 1);
      status_clear_against(kind, 2);
      status_clear_against(kind, 12);
    end
    axi_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_errors();
    command_t    command;
    command_t    second;
    command_t    format;
    bit          fill_phase_seen [2];
    bit          format_phase_seen [2];
    int unsigned fills;
    int unsigned hits;

    watchdog_limit    = 40000;
    cache_latency_min = 4;
    cache_latency_max = 4;
    fill_phase_seen   = '{0, 0};
    format_phase_seen = '{0, 0};
    write_register(REG_IRQ_ENABLE, 32'h3);

    // Fill errors on both aclk phases, in each buffer
    for (int attempt = 0; attempt < 4; attempt++) begin
      wait_idle();
      step(4 + attempt / 2);
      command = fresh_command(8, 8, attempt % 2);
      cache_hold = 1;
      inject_error(request_serial + ((attempt % 2 == 0) ? 2 : 10));
      send(command);
      wait_accepted();
      wait_requests(16);
      cache_hold = 0;
      wait_idle();
      fill_phase_seen[last_error_return_phase] = 1;
      if (last_result_error !== 1'b1) fail("command with a failed fill did not end with res_error");
      check_status(STATUS_FILL_ERROR, "after a fill error");
      check_irq(1'b1, "after a fill error");
      axi_write(REG_STATUS, {30'b0, STATUS_FILL_ERROR});
      check_status(2'b00, "after clearing FILL_ERROR");
      check_irq(1'b0, "after clearing FILL_ERROR");
      fills = counts[COUNT_FILL];
      command.tag++;
      send(command);
      wait_idle();
      expect_fills(fills, 8, "the failed footprint alone is fetched again");
      if (last_result_error !== 1'b0) fail("refetch of a failed footprint still ended with res_error");
    end
    if (!fill_phase_seen[0] || !fill_phase_seen[1]) fail("fill errors were not seen on both aclk phases");

    // Format errors on both aclk phases
    for (int attempt = 0; attempt < 4; attempt++) begin
      wait_idle();
      step(3 + attempt);
      format = fresh_command(attempt % 2 == 0 ? 8 : 16, 4 + attempt, 0);
      format.reserved = 10'(1 << (3 * attempt));
      fills = counts[COUNT_FILL];
      send(format);
      wait_idle();
      format_phase_seen[last_format_accept_phase] = 1;
      expect_fills(fills, 0, "a format error makes no fill request");
      if (last_result_error !== 1'b1 || last_result_sums !== '0) fail("format error did not end with res_error and zero sums");
      check_status(STATUS_FORMAT_ERROR, "after a format error");
      check_irq(1'b1, "after a format error");
      axi_write(REG_STATUS, {30'b0, STATUS_FORMAT_ERROR});
      check_status(2'b00, "after clearing FORMAT_ERROR");
      check_irq(1'b0, "after clearing FORMAT_ERROR");
    end
    if (!format_phase_seen[0] || !format_phase_seen[1]) fail("format errors were not seen on both aclk phases");

    // A format error uses no half and is not the command before the next
    command = fresh_command(8, 8, 0);
    second  = fresh_command(8, 8, 1);
    format  = command;
    format.reserved = 10'h001;
    format.tag      = 16'hF000;
    hits = counts[COUNT_HIT];
    send(command);
    send(format);
    send(second);
    command.tag++;
    send(command);
    wait_idle();
    if (counts[COUNT_HIT] - hits != 2) fail("a format error disturbed the footprint halves or counted a hit");
    axi_write(REG_STATUS, 32'h3);

    // IRQ_ENABLE masks each STATUS bit, W1C clears only the bits written
    axi_write(REG_IRQ_ENABLE, 32'h1);
    format = fresh_command(8, 2, 0);
    format.reserved = 10'h3FF;
    send(format);
    wait_idle();
    check_status(STATUS_FORMAT_ERROR, "format error with its interrupt masked");
    check_irq(1'b0, "format error with its interrupt masked");
    axi_write(REG_IRQ_ENABLE, 32'h2);
    check_irq(1'b1, "format error interrupt enabled later");
    axi_write(REG_IRQ_ENABLE, 32'h0);
    check_irq(1'b0, "interrupts disabled");
    axi_write(REG_STATUS, {30'b0, STATUS_FILL_ERROR});
    check_status(STATUS_FORMAT_ERROR, "W1C of the other bit");
    axi_write(REG_STATUS, 32'h3, 4'b0000);
    check_status(STATUS_FORMAT_ERROR, "W1C without byte strobes");
    command = fresh_command(8, 3, 1);
    cache_hold = 1;
    inject_error(request_serial);
    send(command);
    wait_accepted();
    wait_requests(6);
    cache_hold = 0;
    wait_idle();
    check_status(2'b11, "both error bits");
    axi_write(REG_IRQ_ENABLE, 32'h1);
    check_irq(1'b1, "fill error interrupt");
    axi_write(REG_STATUS, {30'b0, STATUS_FILL_ERROR});
    check_status(STATUS_FORMAT_ERROR, "FILL_ERROR cleared alone");
    check_irq(1'b0, "FILL_ERROR cleared with only its interrupt enabled");
    axi_write(REG_STATUS, {30'b0, STATUS_FORMAT_ERROR});
    check_status(2'b00, "both bits cleared");
    axi_write(REG_IRQ_ENABLE, 32'h3);

    // A command that finds the failing footprint resident while its fill is
    // in flight ends with the error too, and the next one fetches again
    for (int buffer = 0; buffer < 2; buffer++) begin
      wait_idle();
      command = fresh_command(8, 8, buffer);
      second  = fresh_command(8, 8, 0);
      if (buffer == 0) begin
        second.ref_x = {command.ref_x[15:3], 3'd6};
        second.ref_y = command.ref_y;
      end else begin
        second.tgt_x = {command.tgt_x[15:3], 3'd1};
        second.tgt_y = command.tgt_y;
      end
      cache_hold = 1;
      inject_error(request_serial + ((buffer == 0) ? 5 : 13));
      hits = counts[COUNT_HIT];
      send(command);
      send(second);
      wait_accepted();
      wait_requests(24);
      if (counts[COUNT_HIT] - hits != 1) fail("second command did not find the footprint in flight resident");
      step(3);
      cache_hold = 0;
      wait_idle();
      if (last_result_error !== 1'b1) fail("command that hit a failing fill in flight did not report the error");
      fills = counts[COUNT_FILL];
      second.tag++;
      send(second);
      wait_idle();
      expect_fills(fills, 8, "footprint of a failed fill fetched again by a later command");
      if (last_result_error !== 1'b0) fail("refetched footprint still reports the error");
      check_status(STATUS_FILL_ERROR, "fill error seen through a resident footprint");
      axi_write(REG_STATUS, {30'b0, STATUS_FILL_ERROR});
    end

    // Errors every cycle of a whole fill: the result fails once, the bit is sticky
    command = fresh_command(16, 16, 1);
    for (int r = 0; r < 64; r++) inject_error(request_serial + r);
    send(command);
    wait_idle();
    if (last_result_error !== 1'b1) fail("command whose every return failed did not report the error");
    check_status(STATUS_FILL_ERROR, "after a fill with every return failing");
    axi_write(REG_STATUS, {30'b0, STATUS_FILL_ERROR});
    fills = counts[COUNT_FILL];
    command.tag++;
    send(command);
    wait_idle();
    expect_fills(fills, 64, "both failed footprints fetched again");

    // 16x16 fills failing on the first or the last return
    for (int buffer = 0; buffer < 2; buffer++) begin
      wide_fill_error(buffer, 0);
      wide_fill_error(buffer, 1);
    end

    error_clear_sweep();
    review_cases();
  endtask

  // ==========================================================================
  // axi
  // ==========================================================================
  task automatic same_cycle_write_read(input logic [11:0] address, input logic [31:0] old_value, input logic [31:0] new_value);
    bit checked;
    checked = 0;
    for (int attempt = 0; attempt < 4 && !checked; attempt++) begin
      write_register(address, old_value);
      command_hold = 1;
      step(2);
      align_aclk();
      fork
        axi_write_timed(address, new_value, 4'hF, 0, 0, 0);
        axi_read_timed(address, attempt / 2, attempt % 2);
      join
      step();
      command_hold = 0;
      if (last_aw_fire_cycle == last_ar_fire_cycle) begin
        checked = 1;
        if (axi_read_value !== old_value) begin
          fail($sformatf("read in the cycle of a write to 0x%03h returned 0x%08h, not the old 0x%08h", address, axi_read_value, old_value));
        end
      end
    end
    if (!checked) fail($sformatf("could not place a write and a read of 0x%03h in one cycle", address));
    expect_register(address, new_value, "after a write and read in one cycle");
  endtask

  task automatic axi_traffic(input int count);
    command_t command;
    command_t repeat_command;
    repeat_command = fresh_command(8, 8, 0);
    for (int i = 0; i < count; i++) begin
      if (i % 3 == 0) begin
        repeat_command.tag++;
        command = repeat_command;
      end else begin
        command = fresh_command((i % 2 == 0) ? 16 : 8, 1 + i % 16, i % 2);
      end
      if (i % 5 == 4) command.reserved = 10'h010;
      send(command);
    end
  endtask

  // The write's ready follows its valids by one aclk cycle, so the read
  // address goes out one cycle late to meet it.
  task automatic id_write_and_read();
    align_aclk();
    fork
      axi_write_timed(REG_ID, 32'h0000_0000, 4'hF, 0, 0, 0);
      axi_read_timed(REG_ID, 1, 0);
    join
    if (last_aw_fire_cycle != last_ar_fire_cycle) fail("bench timing: the write and the read of ID were not in one cycle");
    if (axi_read_value !== ID_VALUE) fail($sformatf("read of ID in the cycle of a write to it returned 0x%08h", axi_read_value));
    expect_register(REG_ID, ID_VALUE, "after a write and a read of ID in one cycle");
  endtask

  task automatic test_axi();
    logic [31:0] value;
    logic [11:0] unmapped [12];
    logic [11:0] id_neighbours [7];
    logic [31:0] id_writes [4];
    logic [3:0]  id_strobes [4];
    command_t    command;
    int unsigned fills;
    int unsigned hits;
    unmapped = '{12'h028, 12'h02C, 12'h03C, 12'h040, 12'h04C, 12'h08C,
                 12'h10C, 12'h20C, 12'h40C, 12'h80C, 12'hFFC, 12'h100};
    id_neighbours = '{12'h034, 12'h064, 12'h0A4, 12'h124, 12'h224, 12'h424, 12'h824};
    id_writes     = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h4FFF_FEFE, 32'hFFFF_FFFF};
    id_strobes    = '{4'hF, 4'hF, 4'hF, 4'b0001};
    watchdog_limit = 30000;

    // Reset values
    expect_register(REG_CONTROL, 32'h0, "reset value");
    expect_register(REG_STATUS, 32'h0, "reset value");
    expect_register(REG_IRQ_ENABLE, 32'h0, "reset value");
    expect_register(REG_REF_SURFACE, 32'h00, "reset value");
    expect_register(REG_TGT_SURFACE, 32'h01, "reset value");
    expect_register(REG_CMD_COUNT, 32'h0, "reset value");
    expect_register(REG_RESULT_COUNT, 32'h0, "reset value");
    expect_register(REG_FILL_COUNT, 32'h0, "reset value");
    expect_register(REG_HIT_COUNT, 32'h0, "reset value");
    expect_register(REG_ID, ID_VALUE, "ID after both resets");

    // Fields read back, other bits read 0
    axi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE fields");
    axi_write(REG_IRQ_ENABLE, 32'h2);
    expect_register(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE write");
    write_register(REG_REF_SURFACE, 32'hFFFF_FF5A);
    expect_register(REG_REF_SURFACE, 32'h5A, "REF_SURFACE fields");
    write_register(REG_TGT_SURFACE, 32'h1234_5678);
    expect_register(REG_TGT_SURFACE, 32'h78, "TGT_SURFACE fields");
    axi_write(REG_CONTROL, 32'hFFFF_FFFC);
    expect_register(REG_CONTROL, 32'h0, "CONTROL reads 0");
    write_register(REG_CONTROL, CONTROL_INVALIDATE);
    expect_register(REG_CONTROL, 32'h0, "CONTROL reads 0 after INVALIDATE");
    axi_write(REG_STATUS, 32'h3);
    expect_register(REG_STATUS, 32'h0, "STATUS is not set by a write");

    // Byte strobes, while no footprint is resident
    write_register(REG_REF_SURFACE, 32'h0000_00A5, 4'b0001);
    expect_register(REG_REF_SURFACE, 32'hA5, "REF_SURFACE byte 0");
    write_register(REG_REF_SURFACE, 32'h3C3C_3C3C, 4'b1110);
    expect_register(REG_REF_SURFACE, 32'hA5, "REF_SURFACE without byte 0");
    write_register(REG_REF_SURFACE, 32'h0000_003C, 4'b0000);
    expect_register(REG_REF_SURFACE, 32'hA5, "REF_SURFACE without strobes");
    write_register(REG_TGT_SURFACE, 32'h3C3C_3C3C, 4'b1110);
    expect_register(REG_TGT_SURFACE, 32'h78, "TGT_SURFACE without byte 0");
    write_register(REG_TGT_SURFACE, 32'h0000_00C3, 4'b0001);
    expect_register(REG_TGT_SURFACE, 32'hC3, "TGT_SURFACE byte 0");
    axi_write(REG_IRQ_ENABLE, 32'h1, 4'b0000);
    expect_register(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE without strobes");
    axi_write(REG_IRQ_ENABLE, 32'h0000_0101, 4'b0010);
    expect_register(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE byte 1");
    axi_write(REG_IRQ_ENABLE, 32'h1, 4'b0001);
    expect_register(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE byte 0");

    // Address bits 1:0 are ignored
    expect_register(12'h00D, 32'hA5, "REF_SURFACE at offset 0x00D");
    expect_register(12'h00E, 32'hA5, "REF_SURFACE at offset 0x00E");
    expect_register(12'h00F, 32'hA5, "REF_SURFACE at offset 0x00F");
    expect_register(12'h025, ID_VALUE, "ID at offset 0x025");
    expect_register(12'h026, ID_VALUE, "ID at offset 0x026");
    expect_register(12'h027, ID_VALUE, "ID at offset 0x027");
    write_register(12'h013, 32'h66);
    expect_register(REG_TGT_SURFACE, 32'h66, "TGT_SURFACE written at 0x013");

    // Unmapped addresses read 0
    foreach (unmapped[i]) expect_register(unmapped[i], 32'h0, "unmapped address");

    // Neighbours of ID, each one decoded address bit away
    foreach (id_neighbours[i]) begin
      expect_register(id_neighbours[i], 32'h0, "unmapped address one bit from ID");
      expect_register(REG_ID, ID_VALUE, "ID between reads of its neighbours");
    end
    expect_register(REG_HIT_COUNT, 32'h0, "HIT_COUNT beside ID");
    expect_register(12'h028, 32'h0, "unmapped address after ID");
    expect_register(REG_STATUS, 32'h0, "STATUS one bit from ID");

    // Counters while they count, then exactly at rest
    write_register(REG_REF_SURFACE, 32'h00);
    write_register(REG_TGT_SURFACE, 32'h01);
    res_ready_mode    = MODE_RANDOM;
    cache_latency_min = 2;
    cache_latency_max = 9;
    start_background_reads();
    axi_traffic(16);
    wait_idle();
    stop_background_reads();
    res_ready_mode = MODE_ON;
    check_counters("after traffic");

    // Both footprints of a command count as hits
    command = fresh_command(16, 4, 1);
    send(command);
    wait_idle();
    hits  = counts[COUNT_HIT];
    fills = counts[COUNT_FILL];
    command.tag++;
    send(command);
    wait_idle();
    step(8);
    axi_read(REG_HIT_COUNT, value);
    if (value != hits + 2) fail($sformatf("HIT_COUNT went from %0d to %0d for a command with both footprints resident", hits, value));
    expect_register(REG_ID, ID_VALUE, "ID after HIT_COUNT");
    expect_register(REG_HIT_COUNT, hits + 2, "HIT_COUNT after ID");
    expect_fills(fills, 0, "command with both footprints resident");

    // Writes to unmapped addresses and counters change nothing
    foreach (unmapped[i]) axi_write(unmapped[i], 32'hFFFF_FFFF);
    axi_write(REG_CMD_COUNT, 32'h0);
    axi_write(REG_RESULT_COUNT, 32'h0);
    axi_write(REG_FILL_COUNT, 32'h0);
    axi_write(REG_HIT_COUNT, 32'h0);
    expect_register(REG_IRQ_ENABLE, 32'h1, "after unmapped writes");
    expect_register(REG_REF_SURFACE, 32'h00, "after unmapped writes");
    expect_register(REG_TGT_SURFACE, 32'h01, "after unmapped writes");
    expect_register(REG_STATUS, {30'b0, expected_status}, "after unmapped writes");
    fills = counts[COUNT_FILL];
    command.tag++;
    send(command);
    wait_idle();
    expect_fills(fills, 0, "resident footprints after unmapped writes");
    check_counters("after writes to counters and unmapped addresses");

    // Writes to ID change nothing and get OKAY
    if (expected_status == 2'b00) fail("bench: STATUS is clear before the writes to ID");
    foreach (id_writes[i]) begin
      axi_write(REG_ID + 12'(i), id_writes[i], id_strobes[i]);
      if (last_bresp !== 2'b00) fail($sformatf("write to ID at 0x%03h got response %b, not OKAY", REG_ID + 12'(i), last_bresp));
      expect_register(REG_ID, ID_VALUE, "ID after a write to it");
    end
    expect_register(REG_CONTROL, 32'h0, "after writes to ID");
    expect_register(REG_IRQ_ENABLE, 32'h1, "after writes to ID");
    expect_register(REG_REF_SURFACE, 32'h00, "after writes to ID");
    expect_register(REG_TGT_SURFACE, 32'h01, "after writes to ID");
    expect_register(REG_STATUS, {30'b0, expected_status}, "after writes to ID");
    expect_register(12'h028, 32'h0, "unmapped address after writes to ID");
    fills = counts[COUNT_FILL];
    command.tag++;
    send(command);
    wait_idle();
    expect_fills(fills, 0, "resident footprints after writes to ID");
    check_counters("after writes to ID");
    id_write_and_read();

    // CONTROL without byte 0 neither invalidates nor clears
    write_register(REG_CONTROL, CONTROL_INVALIDATE | CONTROL_CLEAR_COUNTERS, 4'b1110);
    fills = counts[COUNT_FILL];
    command.tag++;
    send(command);
    wait_idle();
    expect_fills(fills, 0, "CONTROL written without byte 0");
    check_counters("after CONTROL without byte 0");

    // CLEAR_COUNTERS
    write_register(REG_CONTROL, CONTROL_CLEAR_COUNTERS);
    expect_register(REG_CMD_COUNT, 32'h0, "CLEAR_COUNTERS");
    expect_register(REG_RESULT_COUNT, 32'h0, "CLEAR_COUNTERS");
    expect_register(REG_FILL_COUNT, 32'h0, "CLEAR_COUNTERS");
    expect_register(REG_HIT_COUNT, 32'h0, "CLEAR_COUNTERS");
    axi_traffic(7);
    check_counters("after CLEAR_COUNTERS and traffic");
    axi_write(REG_STATUS, 32'h3);

    // A write and a read of one register in one cycle
    same_cycle_write_read(REG_IRQ_ENABLE, 32'h1, 32'h2);
    same_cycle_write_read(REG_REF_SURFACE, 32'h11, 32'h22);
    same_cycle_write_read(REG_TGT_SURFACE, 32'h33, 32'h44);

    // Address before data, data before address, held response and data
    axi_write_timed(REG_IRQ_ENABLE, 32'h3, 4'hF, 0, 5, 0);
    expect_register(REG_IRQ_ENABLE, 32'h3, "write with data 5 cycles after the address");
    axi_write_timed(REG_IRQ_ENABLE, 32'h1, 4'hF, 6, 0, 0);
    expect_register(REG_IRQ_ENABLE, 32'h1, "write with the address 6 cycles after the data");
    axi_write_timed(REG_IRQ_ENABLE, 32'h2, 4'hF, 0, 0, 7);
    expect_register(REG_IRQ_ENABLE, 32'h2, "write with the response held 7 cycles");
    axi_read_timed(REG_IRQ_ENABLE, 2, 6);
    if (axi_read_value !== 32'h2) fail("read with its data held 6 cycles");

    // A second write waits for the first response
    align_aclk();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = REG_IRQ_ENABLE;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = 32'h3;
    s_axi_wstrb   = 4'hF;
    s_axi_bready  = 1'b0;
    for (int t = 0; t < 20 && !aw_fire; t++) astep();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    astep();
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = 32'h1;
    for (int t = 0; t < 5; t++) begin
      astep();
      if (aw_fire || w_fire) fail("second write accepted while the first response waits");
    end
    s_axi_bready = 1'b1;
    for (int t = 0; t < 20 && !aw_fire; t++) astep();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    for (int t = 0; t < 20 && !b_fire; t++) astep();
    s_axi_bready = 1'b0;
    expect_register(REG_IRQ_ENABLE, 32'h1, "second of two back-to-back writes");

    // A second read waits for the first data
    align_aclk();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = REG_IRQ_ENABLE;
    s_axi_rready  = 1'b0;
    for (int t = 0; t < 20 && !ar_fire; t++) astep();
    s_axi_araddr = REG_TGT_SURFACE;
    for (int t = 0; t < 5; t++) begin
      astep();
      if (ar_fire) fail("second read accepted while the first data waits");
    end
    if (s_axi_rdata !== 32'h1) fail("held read data is not IRQ_ENABLE");
    s_axi_rready = 1'b1;
    for (int t = 0; t < 20 && !ar_fire; t++) astep();
    s_axi_arvalid = 1'b0;
    for (int t = 0; t < 20 && !r_fire; t++) astep();
    if (s_axi_rdata !== 32'h44 && last_read_data !== 32'h44) fail("second of two back-to-back reads");
    s_axi_rready = 1'b0;

    axi_write(REG_IRQ_ENABLE, 32'h0);
    write_register(REG_REF_SURFACE, 32'h00);
    write_register(REG_TGT_SURFACE, 32'h01);
  endtask

  // ==========================================================================
  // reset_core
  // ==========================================================================
  task automatic core_reset_release(output longint release_cycle);
    set_core_reset(1'b1);
    release_cycle = cycle;
  endtask

  task automatic test_reset_core();
    command_t    command;
    command_t    resident;
    command_t    format;
    longint      first_edge;
    longint      release_edge;
    longint      waited;
    int unsigned fills;
    int unsigned count_before;
    int          read_offsets [4];

    watchdog_limit    = 30000;
    cache_latency_min = 10;
    cache_latency_max = 10;
    read_offsets      = '{4, 18, 32, 36};

    write_register(REG_IRQ_ENABLE, 32'h3);
    write_register(REG_REF_SURFACE, 32'h21);
    write_register(REG_TGT_SURFACE, 32'h42);

    // Resident footprints and a sticky format error
    resident = make_command(16'h3003, 16'h0500, 16'h3105, 16'h0510, 16, 8, 0, 16'h7000);
    send(resident);
    format = fresh_command(8, 8, 0);
    format.reserved = 10'h200;
    send(format);
    wait_idle();
    check_irq(1'b1, "format error before the core reset");

    // Traffic with a result held and fills outstanding
    res_ready_mode = MODE_OFF;
    for (int i = 0; i < 10; i++) begin
      if (i % 3 == 0) begin
        command = resident;
        command.tgt_y = 16'h0600 + 16'(i);
        command.tag   = 16'h7100 + 16'(i);
      end else begin
        command = fresh_command((i % 2 == 0) ? 16 : 8, 16, i % 2);
      end
      send(command);
    end
    waited = 0;
    while (!(res_valid === 1'b1 && cache_queue.size() > 0 && expected_results.size() >= 3)) begin
      step();
      waited++;
      if (waited > 3000) fatal("reset_core: traffic never reached a held result with fills outstanding");
    end
    step(3);

    // Core reset alone. The held result is taken at E2, and a CMD_COUNT
    // read accepted at E3 returns the count after E2, because the registers
    // take their reset values only from E3 on.
    align_aclk();
    step();
    res_ready_mode = MODE_ON;
    core_reset_pin(1'b0, 0.3, first_edge);
    command_queue.delete();
    command_flush = 1;
    step();
    fork
      axi_read_timed(REG_CMD_COUNT, 0, 0);
    join_none
    step();
    count_before = counts[COUNT_CMD];
    step(4);
    if (last_res_fire_cycle != first_edge + 1) fail("held result not taken at E2 of the core reset");
    if (last_ar_fire_cycle != first_edge + 2 || last_read_data !== count_before) begin
      fail($sformatf("CMD_COUNT read accepted at clk edge %0d returned %0d, expected E3 at %0d and the count %0d after E2",
                     last_ar_fire_cycle, last_read_data, first_edge + 2, count_before));
    end
    expect_register(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE kept through the core reset");
    expect_register(REG_REF_SURFACE, 32'h21, "REF_SURFACE kept through the core reset");
    expect_register(REG_TGT_SURFACE, 32'h42, "TGT_SURFACE kept through the core reset");
    expect_register(REG_STATUS, 32'h0, "STATUS in the core reset");
    expect_register(REG_CMD_COUNT, 32'h0, "CMD_COUNT in the core reset");
    expect_register(REG_RESULT_COUNT, 32'h0, "RESULT_COUNT in the core reset");
    expect_register(REG_FILL_COUNT, 32'h0, "FILL_COUNT in the core reset");
    expect_register(REG_HIT_COUNT, 32'h0, "HIT_COUNT in the core reset");
    expect_register(REG_ID, ID_VALUE, "ID in the core reset");
    check_irq(1'b0, "irq after STATUS was cleared by the core reset");

    // Release with a command waiting, which must be accepted at R3, and a
    // counter read around it
    command = resident;
    command.tag = 16'h7200;
    fills = counts[COUNT_FILL];
    send(command);
    step(2);
    core_reset_pin(1'b1, 0.6, release_edge);
    fork
      axi_read_timed(REG_CMD_COUNT, 0, 0);
    join_none
    wait_accepted();
    $display("command waiting across the core reset release accepted at clk edge R%0d", last_cmd_accept_cycle - release_edge + 1);
    if (last_cmd_accept_cycle != release_edge + 2) fail("command waiting across the core reset release not accepted at R3");
    wait_idle();
    expect_fills(fills, 32, "footprints resident before the core reset fetched again");
    expect_register(REG_ID, ID_VALUE, "ID after the core reset");
    check_counters("after the core reset");
    check_status(2'b00, "after the core reset");

    // Normal traffic afterwards
    for (int i = 0; i < 8; i++) begin
      command = (i % 2 == 0) ? resident : fresh_command((i % 4 == 1) ? 16 : 8, 1 + 2 * i, i % 2);
      command.tag = 16'h7300 + 16'(i);
      send(command);
    end
    wait_idle();
    check_counters("traffic after the core reset");
    write_register(REG_REF_SURFACE, 32'h00);
    write_register(REG_TGT_SURFACE, 32'h01);
    axi_write(REG_IRQ_ENABLE, 32'h0);

    for (int offset = 0; offset < 4; offset++) id_read_at_core_release(offset);
    foreach (read_offsets[i]) shortest_reset_mid_read(0, read_offsets[i]);
    shortest_reset_mid_read(1, 40);
    test_mode_resets();
  endtask

  // The AXI port goes on answering through a core reset alone. A read of
  // ID is timed to be accepted at clk edge R1 + offset, which must be an
  // aclk edge, so the four offsets put it at each of R1 to R4.
  task automatic id_read_at_core_release(input int offset);
    longint first_edge;
    longint release_edge;
    string  where;
    where = $sformatf("ID read at clk edge R%0d of a core reset", offset + 1);

    wait_idle();
    step(4);
    core_reset_pin(1'b0, 0.4, first_edge);
    step(4);
    expect_register(REG_ID, ID_VALUE, "ID while rst_n holds the core in reset");
    if (!core_in_reset()) fail($sformatf("%s: bench timing: the core reset ended before the read", where));

    // Release, then the read
    while ((cycle + offset) % 2 != 0) step();
    s_axi_araddr = REG_ID;
    s_axi_rready = 1'b1;
    core_reset_pin(1'b1, 0.6, release_edge);
    if (offset > 0) step(offset);
    s_axi_arvalid = 1'b1;
    step();
    s_axi_arvalid = 1'b0;
    astep();
    s_axi_rready = 1'b0;
    $display("%s: accepted at R%0d, data 0x%08h", where, last_ar_fire_cycle - release_edge + 1, last_read_data);
    if (last_ar_fire_cycle != release_edge + offset) fail($sformatf("%s: read not accepted there", where));
    if (last_r_fire_cycle != last_ar_fire_cycle + 2 || last_read_data !== ID_VALUE) begin
      fail($sformatf("%s returned 0x%08h, expected 0x%08h", where, last_read_data, ID_VALUE));
    end
  endtask

  // The shortest legal core reset, with rst_n low at exactly two rising
  // clk edges, lands while resident 16x16 commands read both buffers, with
  // the compare running or held by a full result stage. The registers are
  // then reset at E3 and R2 only. E1 falls offset + 1 edges after the
  // first of them is accepted, and its 32 reads run from about 2 to 33
  // edges after, so the offsets put E3 in its first rows, its middle and
  // its last read, and with the last rows still in the compare pipeline.
  // Nothing in flight may survive, a command waiting across the release is
  // accepted at R3, and the footprints that were resident are fetched
  // again.
  task automatic shortest_reset_mid_read(input bit stalled, input int offset);
    command_t    warm;
    command_t    command;
    longint      first_edge;
    longint      release_edge;
    int unsigned accepted;
    int          waited;
    string       where;
    where = $sformatf("shortest core reset %0d edges after a resident 16x16 command%s", offset,
                      choose(stalled, ", with the compare stalled", ""));

    wait_idle();
    step(4);
    warm = fresh_command(16, 16, 1);
    warm.ref_x[2:0] = 3'd5;
    warm.tgt_x[2:0] = 3'd2;
    send(warm);
    wait_idle();

    // Resident commands back to back, so both buffers are read every cycle
    accepted = counts[COUNT_CMD];
    res_ready_mode = stalled ? MODE_OFF : MODE_ON;
    for (int i = 0; i < 4; i++) begin
      command = warm;
      command.tgt_x[2:0] = 3'(i + 1);
      command.ssd        = i % 2;
      command.tag        = warm.tag + 16'(16'h0100 + i);
      send(command);
    end
    waited = 0;
    while (stalled ? !(res_valid === 1'b1 && counts[COUNT_CMD] - accepted >= 3) : counts[COUNT_CMD] == accepted) begin
      step();
      waited++;
      if (waited > 2000) fatal($sformatf("%s: the resident commands never started", where));
    end
    step(offset);
    if (stalled && res_valid !== 1'b1) fail($sformatf("%s: no result held when rst_n fell", where));

    // Low at E1 and E2 only, so R1 is E3
    core_reset_pin(1'b0, 0.4, first_edge);
    step(2);
    command_queue.delete();
    command_flush  = 1;
    res_ready_mode = MODE_ON;
    command        = warm;
    command.tag    = warm.tag + 16'h0200;
    send(command);
    core_reset_pin(1'b1, 0.6, release_edge);
    if (release_edge != first_edge + 2) fail($sformatf("%s: bench timing: R1 at %0d, planned E3 at %0d", where, release_edge, first_edge + 2));
    wait_accepted();
    $display("%s: transfers at E1 %b and E2 %b (fill_rsp fill_req res cmd), command waiting across the release accepted at R%0d",
             where, core_reset_fires[0], core_reset_fires[1], last_cmd_accept_cycle - release_edge + 1);
    if (last_cmd_accept_cycle != release_edge + 2) fail($sformatf("%s: command waiting across the release not accepted at R3", where));
    wait_idle();
    expect_fills(0, 64, $sformatf("%s: footprints resident before it fetched again", where));
    if (last_result_error !== 1'b0) fail($sformatf("%s: the first command after it ended with the error", where));
    check_counters(where);
    check_status(2'b00, where);
  endtask

  // In test mode each reset pin acts directly, so a transfer waiting at the
  // release completes at the first clock edge with the pin at 1.
  task automatic test_mode_resets();
    command_t command;
    longint   release_cycle;
    longint   fall_cycle;

    wait_idle();
    step(4);
    scan_en   = 1'b0;
    scan_mode = 1'b1;
    test_mode = 1;
    step(4);

    // Core reset, with a command waiting across the release
    wait_fraction(0.4, period_ns);
    set_core_reset(1'b0);
    step(2);
    command = fresh_command(16, 8, 1);
    send(command);
    step(6);
    if (counts[COUNT_CMD] != 0) fail("test mode: command accepted while rst_n is 0");
    wait_fraction(0.6, period_ns);
    core_reset_release(release_cycle);
    step(3);
    if (counts[COUNT_CMD] == 0) fatal("test mode: no command accepted within 3 clk edges after rst_n rose");
    $display("test mode: command accepted at clk edge %0d after rst_n rose", last_cmd_accept_cycle - release_cycle);
    if (last_cmd_accept_cycle != release_cycle + 1) begin
      fail($sformatf("test mode: command accepted at clk edge %0d after rst_n rose, not the first", last_cmd_accept_cycle - release_cycle));
    end
    for (int i = 0; i < 4; i++) send(fresh_command((i % 2 == 0) ? 8 : 16, 3 + 4 * i, i % 2));
    command.tag = command.tag + 16'h0100;
    send(command);
    wait_idle();
    check_counters("test mode after the core reset");

    // AXI reset, with a read waiting across the release
    align_aclk();
    write_register(REG_TGT_SURFACE, 32'h37);
    align_aclk();
    wait_fraction(0.3, 2.0 * period_ns);
    set_axi_reset(1'b0);
    fall_cycle = cycle;
    astep(2);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = REG_TGT_SURFACE;
    s_axi_rready  = 1'b1;
    astep(3);
    if (last_ar_fire_cycle >= fall_cycle) fail("test mode: AXI read accepted while aresetn is 0");
    wait_fraction(0.3, 2.0 * period_ns);
    set_axi_reset(1'b1);
    release_cycle = cycle;
    astep();
    if (last_ar_fire_cycle != release_cycle + 2) begin
      fail($sformatf("test mode: AXI read not accepted at the first aclk edge after aresetn rose (last at %0d, release %0d)",
                     last_ar_fire_cycle, release_cycle));
    end
    s_axi_arvalid = 1'b0;
    astep(2);
    s_axi_rready = 1'b0;
    if (last_r_fire_cycle != release_cycle + 4 || last_read_data !== 32'h01) begin
      fail($sformatf("test mode: read after the AXI reset returned 0x%08h at %0d, expected TGT_SURFACE 0x01 at %0d",
                     last_read_data, last_r_fire_cycle, release_cycle + 4));
    end
    axi_write(REG_IRQ_ENABLE, 32'h2);
    expect_register(REG_IRQ_ENABLE, 32'h2, "test mode after the AXI reset");
    expect_register(REG_ID, ID_VALUE, "ID in test mode after the AXI reset");
    for (int i = 0; i < 3; i++) send(fresh_command(8, 5 + i, i % 2));
    wait_idle();
    axi_write(REG_IRQ_ENABLE, 32'h0);

    // Back to functional mode through a normal reset
    #0.1;
    set_core_reset(1'b0);
    set_axi_reset(1'b0);
    step(2);
    scan_mode = 1'b0;
    test_mode = 0;
    step(6);
    set_core_reset(1'b1);
    set_axi_reset(1'b1);
    step(10);
    command.tag = command.tag + 16'h0100;
    send(command);
    send(fresh_command(16, 16, 0));
    wait_idle();
  endtask

  // ==========================================================================
  // reset_axi
  // ==========================================================================
  task automatic test_reset_axi();
    command_t    command;
    command_t    warm;
    longint      first_edge;
    longint      waited;
    logic [31:0] value;

    watchdog_limit    = 30000;
    cache_latency_min = 8;
    cache_latency_max = 8;

    // The reference surface stays at its reset value, so a reference that is
    // fetched again after the reset shows that the tags were cleared.
    write_register(REG_IRQ_ENABLE, 32'h3);
    write_register(REG_TGT_SURFACE, 32'h44);
    command = fresh_command(8, 8, 0);
    command.reserved = 10'h100;
    send(command);
    wait_idle();
    check_irq(1'b1, "format error before the AXI reset");

    // Long commands with a resident reference keep the core busy
    warm = make_command(16'h5002, 16'h0700, 16'h5104, 16'h0710, 16, 16, 1, 16'h8000);
    send(warm);
    wait_idle();
    for (int i = 0; i < 5; i++) begin
      command = warm;
      command.tgt_y = 16'h0720 + 16'(i);
      command.tag   = 16'h8001 + 16'(i);
      send(command);
    end
    wait_accepted();
    step(3);

    // A write response and read data held when aresetn falls
    fork
      axi_write_timed(REG_IRQ_ENABLE, 32'h0, 4'hF, 0, 0, 40);
      axi_read_timed(REG_TGT_SURFACE, 0, 40);
    join_none
    waited = 0;
    while (!(s_axi_bvalid === 1'b1 && s_axi_rvalid === 1'b1 && aclk === 1'b1)) begin
      step();
      waited++;
      if (waited > 200) fatal("reset_axi: no held write response and read data");
    end
    if (expected_results.size() < 2 || cache_queue.size() == 0) fail("reset_axi: the core was idle when aresetn fell");
    axi_reset_pin(1'b0, 0.3, first_edge);
    step(5);

    // Commands accepted in the AXI reset use the reset surfaces. The first
    // reuses the resident reference, which must be fetched again.
    command = warm;
    command.tgt_y = 16'h0730;
    command.tag   = 16'h8010;
    send(command);
    for (int i = 0; i < 3; i++) begin
      command = fresh_command(16, 16, i % 2);
      send(command);
    end
    astep(12);
    if (last_cmd_accept_cycle <= first_edge + 4) fail("reset_axi: no command was accepted during the AXI reset");

    // Release with a read and a write waiting
    axi_access_at_release(REG_IRQ_ENABLE, 32'h2, REG_TGT_SURFACE, 0.3, value);
    if (value !== 32'h01) fail($sformatf("TGT_SURFACE reads 0x%08h after the AXI reset", value));

    wait_idle();
    expect_register(REG_ID, ID_VALUE, "ID after the AXI reset");
    expect_register(REG_REF_SURFACE, 32'h00, "REF_SURFACE after the AXI reset");
    expect_register(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE written after the AXI reset");
    check_status(STATUS_FORMAT_ERROR, "STATUS kept through the AXI reset");
    check_irq(1'b1, "irq after the AXI reset with FORMAT_ERROR enabled again");
    check_counters("counters kept through the AXI reset");

    // Footprints allocated after the release are resident as usual
    command = fresh_command(8, 8, 1);
    send(command);
    command.tag++;
    send(command);
    wait_idle();
    axi_write(REG_STATUS, 32'h3);
    axi_write(REG_IRQ_ENABLE, 32'h0);

    id_read_at_axi_release(0.3);
    id_read_at_axi_release(0.6);
  endtask

  // An AXI reset alone while commands, fills and results are in flight.
  // s_axi_rdata holds ID when aresetn falls and must be 0 from E3 to R2
  // with a read of ID waiting. The read is accepted at R3 and a write to
  // ID at R4 changes nothing.
  task automatic id_read_at_axi_release(input real fraction);
    longint      first_edge;
    logic [31:0] value;
    int          quiet_edges;
    int          waited;
    string       where;
    where = $sformatf("AXI reset at %0d%% of an aclk cycle", int'(fraction * 100.0));

    for (int i = 0; i < 6; i++) send(fresh_command((i % 2 == 0) ? 16 : 8, 8 + i, i % 2));
    waited = 0;
    while (!(expected_results.size() > 1 && cache_queue.size() > 0)) begin
      step();
      waited++;
      if (waited > 2000) fatal($sformatf("%s: core traffic never started", where));
    end
    expect_register(REG_ID, ID_VALUE, $sformatf("ID before the %s", where));

    // Read of ID waiting through the reset
    axi_reset_pin(1'b0, fraction, first_edge);
    quiet_edges = 0;
    for (int t = 0; t < 6; t++) begin
      astep();
      if (t == 1) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = REG_ID;
        s_axi_rready  = 1'b1;
      end
      if (axi_quiet) begin
        quiet_edges++;
        if (s_axi_rdata !== 32'h0) fail($sformatf("%s: s_axi_rdata is 0x%08h after an aclk edge from E3 to R2, not 0", where, s_axi_rdata));
      end
    end
    if (quiet_edges < 3) fail($sformatf("%s: bench timing: only %0d aclk edges in the reset", where, quiet_edges));
    $display("%s: s_axi_rdata 0 after %0d aclk edges from E3 on, with a read of ID waiting", where, quiet_edges);
    if (expected_results.size() == 0) fail($sformatf("%s: the core was idle in the reset", where));

    axi_access_at_release(REG_ID, 32'hFFFF_FFFF, REG_ID, 1.0 - fraction, value);
    if (value !== ID_VALUE) fail($sformatf("%s: ID reads 0x%08h at R3, expected 0x%08h", where, value, ID_VALUE));
    expect_register(REG_ID, ID_VALUE, $sformatf("%s: ID after a write to it at R4", where));
    expect_register(REG_IRQ_ENABLE, 32'h0, $sformatf("%s: after a write to ID at R4", where));
    expect_register(REG_REF_SURFACE, 32'h00, $sformatf("%s: after a write to ID at R4", where));
    expect_register(REG_TGT_SURFACE, 32'h01, $sformatf("%s: after a write to ID at R4", where));
    wait_idle();
    check_status(2'b00, where);
    check_counters(where);
  endtask

  // ==========================================================================
  // reset_edges
  // ==========================================================================
  // The bench holds its own side of a channel open and lets it go at a test
  // point, which gives the transfer at the second clk edge after it (the
  // next clk edge takes the driver's change). The pin then falls so that
  // the transfer lands on E1 or E2.
  task automatic release_core_side(input int channel);
    case (channel)
      0:       command_hold = 0;
      1:       res_ready_mode = MODE_ON;
      2:       request_ready_mode = MODE_ON;
      default: cache_hold = 0;
    endcase
  endtask

  function automatic bit core_side_ready(int channel);
    case (channel)
      0:       return cmd_ready === 1'b1 && cmd_valid !== 1'b1 && command_queue.size() > 0;
      1:       return res_valid === 1'b1;
      2:       return fill_req_valid === 1'b1;
      default: return fill_rsp_ready === 1'b1 && cache_queue.size() > 0 && cache_queue[0].ready_cycle <= cycle + 1;
    endcase
  endfunction

  task automatic core_reset_against(input int channel, input int edge_index, input real fraction);
    command_t first;
    command_t command;
    longint   first_edge;
    longint   release_edge;
    int       waited;
    string    names [4];
    names = '{"cmd", "res", "fill_req", "fill_rsp"};

    // Traffic, with the AXI port answering reads throughout
    start_background_reads();
    case (channel)
      1:       res_ready_mode = MODE_OFF;
      2:       request_ready_mode = MODE_OFF;
      3:       cache_hold = 1;
      default: ;
    endcase
    first = fresh_command(16, 8, 0);
    send(first);
    for (int i = 0; i < 5; i++) send(fresh_command((i % 2 == 0) ? 8 : 16, 4 + i, i % 2));
    if (channel == 0) begin
      while (counts[COUNT_CMD] < 3) step();
      command_hold = 1;
    end
    waited = 0;
    while (!core_side_ready(channel)) begin
      step();
      waited++;
      if (waited > 3000) fatal($sformatf("reset_edges: the %s channel never waited on the bench", names[channel]));
    end

    // Transfer at E1 or E2
    release_core_side(channel);
    if (edge_index == 1) step();
    core_reset_pin(1'b0, fraction, first_edge);
    step(3);
    $display("rst_n fell %0d%% into a cycle, %s released for E%0d: transfers at E1 %b and E2 %b (fill_rsp fill_req res cmd)",
             int'(fraction * 100.0), names[channel], edge_index, core_reset_fires[0], core_reset_fires[1]);
    if (core_reset_fires[edge_index - 1][channel] !== 1'b1) begin
      fail($sformatf("%s transfer released for E%0d of a core reset did not complete there", names[channel], edge_index));
    end

    // Nothing started before E3 survives: the bench's inputs stop, and a
    // command for the first footprints waits across the release and must
    // be accepted at R3 and fetch them again.
    command_queue.delete();
    command_flush      = 1;
    command_hold       = 0;
    res_ready_mode     = MODE_ON;
    request_ready_mode = MODE_ON;
    cache_hold         = 0;
    step(2);
    command = first;
    command.tag = command.tag + 16'h0100;
    send(command);
    step(3);
    core_reset_pin(1'b1, 1.0 - fraction, release_edge);
    wait_accepted();
    if (last_cmd_accept_cycle != release_edge + 2) begin
      fail($sformatf("command waiting across the core reset release accepted at clk edge R%0d, not R3", last_cmd_accept_cycle - release_edge + 1));
    end
    send(fresh_command(8, 8, 1));
    wait_idle();
    stop_background_reads();
    check_counters($sformatf("after a core reset against %s at E%0d", names[channel], edge_index));
  endtask

  // Same for the AXI port. The latency from the bench's side to the
  // transfer is two aclk edges for a write, whose ready follows the valids,
  // and one for the other channels.
  task automatic release_axi_side(input int channel);
    case (channel)
      0: begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = REG_IRQ_ENABLE;
        s_axi_wvalid  = 1'b1;
        s_axi_wdata   = 32'h3;
        s_axi_wstrb   = 4'hF;
        s_axi_bready  = 1'b1;
      end
      1: begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = REG_IRQ_ENABLE;
        s_axi_rready  = 1'b1;
      end
      2:       s_axi_bready = 1'b1;
      default: s_axi_rready = 1'b1;
    endcase
  endtask

  task automatic axi_reset_against(input int channel, input int edge_index, input real fraction);
    command_t    format;
    longint      first_edge;
    logic [31:0] value;
    int          lead;
    string       names [4];
    names = '{"aw/w", "ar", "b", "r"};

    // A sticky bit that the AXI reset must keep, and a register value that
    // it must drop
    format = fresh_command(8, 2, 0);
    format.reserved = 10'h004;
    send(format);
    wait_idle();
    axi_write(REG_IRQ_ENABLE, 32'h1);
    step(10);

    // Core traffic throughout, and a response or read data held for b and r
    for (int i = 0; i < 8; i++) send(fresh_command((i % 2 == 0) ? 16 : 8, 8 + i, i % 2));
    align_aclk();
    if (channel == 2) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = REG_IRQ_ENABLE;
      s_axi_wvalid  = 1'b1;
      s_axi_wdata   = 32'h2;
      s_axi_wstrb   = 4'hF;
      s_axi_bready  = 1'b0;
      for (int t = 0; t < 20 && !aw_fire; t++) astep();
      axi_drop_write();
      astep();
      if (s_axi_bvalid !== 1'b1) fail("reset_edges: no write response held");
    end
    if (channel == 3) begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = REG_REF_SURFACE;
      s_axi_rready  = 1'b0;
      for (int t = 0; t < 20 && !ar_fire; t++) astep();
      s_axi_arvalid = 1'b0;
      astep();
      if (s_axi_rvalid !== 1'b1) fail("reset_edges: no read data held");
    end

    // Transfer at E1 or E2 for aw/w and ar. For b and r the bench's ready
    // comes in time for that edge, and the held valid must already be 0.
    lead = edge_index - ((channel == 0) ? 2 : 1);
    if (lead <= 0) release_axi_side(channel);
    if (lead < 0) astep();
    axi_reset_pin(1'b0, fraction, first_edge);
    if (lead > 0) begin
      astep();
      release_axi_side(channel);
    end
    while (cycle < first_edge + 3) step();
    $display("aresetn fell %0d%% into an aclk cycle, %s released for E%0d: transfers at E1 %b and E2 %b (r b ar aw/w)",
             int'(fraction * 100.0), names[channel], edge_index, axi_reset_fires[0], axi_reset_fires[1]);
    if (channel >= 2) begin
      for (int e = 0; e < 2; e++) begin
        if (axi_reset_fires[e][channel] !== 1'b0) begin
          fail($sformatf("AXI %s transfer held before an AXI reset and released for E%0d completed at E%0d; s_axi_%svalid must be 0 from the fall of aresetn",
                         names[channel], edge_index, e + 1, names[channel]));
        end
      end
    end else if (axi_reset_fires[edge_index - 1][channel] !== 1'b1) begin
      fail($sformatf("AXI %s transfer released for E%0d of an AXI reset did not complete there", names[channel], edge_index));
    end

    // The master stops its requests but stays ready, so any response to a
    // dropped transfer after the reset would be seen.
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;
    astep(4);

    // IRQ_ENABLE has its reset value at R3, whatever was written at E1 or E2
    axi_access_at_release(REG_IRQ_ENABLE, 32'h2, REG_IRQ_ENABLE, fraction, value);
    if (value !== 32'h0) fail($sformatf("IRQ_ENABLE reads 0x%08h at R3 of an AXI reset, not its reset value", value));
    check_irq(1'b1, "FORMAT_ERROR enabled onto irq after an AXI reset");
    wait_idle();
    check_status(STATUS_FORMAT_ERROR, $sformatf("STATUS after an AXI reset against %s", names[channel]));
    check_counters($sformatf("after an AXI reset against %s", names[channel]));
    axi_write(REG_STATUS, 32'h3);
  endtask

  // rst_n asserted and released in a clk cycle in which aclk is high or
  // low, or exactly at a clk edge at which aclk rises or falls, while
  // commands, fills and results move on the core side and reads and
  // writes on the AXI side. The four edge-timed runs give each change
  // both ways of being sampled.
  task automatic core_reset_phase(input bit assert_high, input bit release_high, input bit at_edge);
    command_t first;
    longint   first_edge;
    longint   release_edge;
    longint   third_edge;
    int       waited;
    string    where;
    if (at_edge) where = $sformatf("core reset at a clk edge with aclk %s, released at a clk edge with aclk %s",
                                   choose(assert_high, "rising", "falling"), choose(release_high, "rising", "falling"));
    else         where = $sformatf("core reset with aclk %s, released with aclk %s",
                                   choose(assert_high, "high", "low"), choose(release_high, "high", "low"));

    background_writes  = 1;
    start_background_reads();
    res_ready_mode     = MODE_RANDOM;
    request_ready_mode = MODE_RANDOM;
    return_mode        = MODE_RANDOM;
    first = fresh_command(16, 8, 0);
    send(first);
    for (int i = 0; i < 7; i++) send(fresh_command((i % 2 == 0) ? 8 : 16, 3 + i, i % 2));
    waited = 0;
    while (!(counts[COUNT_CMD] >= 3 && cache_queue.size() > 0 && expected_results.size() > 0)) begin
      step();
      waited++;
      if (waited > 3000) fatal($sformatf("%s: traffic never reached fills and results in flight", where));
    end

    // An edge-timed change goes at an edge that sets aclk to the level
    if (at_edge) begin
      while (aclk === assert_high) step();
      core_reset_pin_at_edge(1'b0, release_high, first_edge);
    end else begin
      while (aclk !== assert_high) step();
      core_reset_pin(1'b0, 0.5, first_edge);
    end
    step(4);
    if (at_edge) first_edge = first_edge + core_edge_lag;
    $display("%s: E1 at clk edge %0d, at which aclk %s, transfers at E1 %b and E2 %b (fill_rsp fill_req res cmd)",
             where, first_edge, choose(first_edge % 2 == 1, "rises", "falls"), core_reset_fires[0], core_reset_fires[1]);

    // The AXI port goes on answering in the core reset
    stop_background_reads();
    axi_write(REG_IRQ_ENABLE, 32'h2);
    expect_register(REG_IRQ_ENABLE, 32'h2, $sformatf("%s: IRQ_ENABLE written in the core reset", where));
    expect_register(REG_ID, ID_VALUE, $sformatf("%s: ID in the core reset", where));
    if (!core_in_reset()) fail($sformatf("%s: bench timing: the core reset ended before the AXI accesses", where));
    start_background_reads();

    // A command for the first footprints waits across the release
    command_queue.delete();
    command_flush      = 1;
    res_ready_mode     = MODE_ON;
    request_ready_mode = MODE_ON;
    return_mode        = MODE_ON;
    step(2);
    first.tag = first.tag + 16'h0100;
    send(first);
    step(2);
    if (at_edge) begin
      while (aclk === release_high) step();
      core_reset_pin_at_edge(1'b1, assert_high, release_edge);
    end else begin
      while (aclk !== release_high) step();
      core_reset_pin(1'b1, 0.5, release_edge);
    end
    wait_accepted();
    if (at_edge) release_edge = release_edge + core_edge_lag;
    third_edge = release_edge + 2;
    $display("%s: R1 at clk edge %0d, at which aclk %s, command waiting across the release accepted at R%0d",
             where, release_edge, choose(release_edge % 2 == 1, "rises", "falls"), last_cmd_accept_cycle - release_edge + 1);
    if (last_cmd_accept_cycle != third_edge) fail($sformatf("%s: command waiting across the release not accepted at R3", where));
    send(fresh_command(8, 8, 1));
    wait_idle();
    stop_background_reads();
    background_writes = 0;
    check_counters(where);
    check_status(2'b00, where);
    axi_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // aresetn asserted and released at a fraction of the aclk cycle at which
  // clk is high (0.15, 0.6) or low (0.3, 0.85), or exactly at an aclk
  // edge, while commands and fills run on the core side and reads and
  // writes on the AXI side. Edge-timed runs keep the surfaces at their
  // reset values, because the surface of a command accepted near E3 would
  // follow the lag.
  task automatic axi_reset_phase(input real assert_fraction, input real release_fraction, input bit at_edge, input bit after_sample = 0);
    command_t    format;
    command_t    command;
    longint      first_edge;
    logic [31:0] value;
    logic [7:0]  surface;
    int          waited;
    string       where;
    if (at_edge) where = "AXI reset at aclk edges";
    else         where = $sformatf("AXI reset at %0d%% with clk %s, released at %0d%% with clk %s of an aclk cycle",
                                   int'(assert_fraction * 100.0), choose(int'($floor(assert_fraction * 4.0)) % 2 == 0, "high", "low"),
                                   int'(release_fraction * 100.0), choose(int'($floor(release_fraction * 4.0)) % 2 == 0, "high", "low"));

    // A sticky bit that the reset keeps, and a surface that it drops
    format = fresh_command(8, 2, 0);
    format.reserved = 10'h010;
    send(format);
    wait_idle();
    surface = at_edge ? 8'h00 : 8'h5A;
    write_register(REG_REF_SURFACE, {24'b0, surface});

    background_writes  = 1;
    start_background_reads();
    request_ready_mode = MODE_RANDOM;
    return_mode        = MODE_RANDOM;
    for (int i = 0; i < 4; i++) send(fresh_command((i % 2 == 0) ? 16 : 8, 6 + i, i % 2));
    waited = 0;
    while (!(counts[COUNT_CMD] >= 2 && cache_queue.size() > 0)) begin
      step();
      waited++;
      if (waited > 3000) fatal($sformatf("%s: core traffic never started", where));
    end
    // Reads and writes back to back through E1 and E2. The master then
    // stops its requests but stays ready, so a response to a dropped
    // transfer would be seen.
    stop_background_reads();
    background_writes = 0;
    align_aclk();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = REG_IRQ_ENABLE;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = 32'h3;
    s_axi_wstrb   = 4'hF;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = REG_IRQ_ENABLE;
    s_axi_rready  = 1'b1;
    astep(2);
    if (at_edge) axi_reset_pin_at_edge(1'b0, after_sample, first_edge);
    else         axi_reset_pin(1'b0, assert_fraction, first_edge);
    astep(3);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    if (at_edge) first_edge = first_edge + 2 * axi_edge_lag;
    if (axi_reset_fires[0] == 4'b0000 && axi_reset_fires[1] == 4'b0000) fail($sformatf("%s: no AXI transfer at E1 or E2", where));
    $display("%s: E1 at clk edge %0d, transfers at E1 %b and E2 %b (r b ar aw/w)",
             where, first_edge, axi_reset_fires[0], axi_reset_fires[1]);

    // Commands accepted in the reset use the reset surfaces
    for (int i = 0; i < 3; i++) send(fresh_command(16, 2 + i, i % 2));
    waited = 0;
    while (last_cmd_accept_cycle <= first_edge + 4 && waited < 400) begin
      step();
      waited++;
    end
    if (last_cmd_accept_cycle <= first_edge + 4) fail($sformatf("%s: no command was accepted during the AXI reset", where));

    axi_access_at_release(REG_IRQ_ENABLE, 32'h2, REG_REF_SURFACE, release_fraction, value, at_edge, after_sample);
    if (value !== 32'h0) fail($sformatf("%s: REF_SURFACE reads 0x%08h at R3, not its reset value", where, value));
    expect_register(REG_ID, ID_VALUE, $sformatf("%s: ID after the release", where));
    request_ready_mode = MODE_ON;
    return_mode        = MODE_ON;
    wait_idle();
    check_status(STATUS_FORMAT_ERROR, where);
    check_irq(1'b1, $sformatf("%s, FORMAT_ERROR enabled at R4", where));
    check_counters(where);
    axi_write(REG_STATUS, 32'h3);
    axi_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_reset_edges();
    watchdog_limit    = 40000;
    cache_latency_min = 6;
    cache_latency_max = 6;

    for (int channel = 0; channel < 4; channel++) begin
      core_reset_against(channel, 1, 0.3);
      core_reset_against(channel, 2, 0.7);
    end
    $display("core transfers at E1 and E2: cmd %0d res %0d fill_req %0d fill_rsp %0d",
             core_edge_transfers[0], core_edge_transfers[1], core_edge_transfers[2], core_edge_transfers[3]);

    for (int channel = 0; channel < 4; channel++) begin
      axi_reset_against(channel, 1, (channel % 2 == 0) ? 0.3 : 0.7);
      axi_reset_against(channel, 2, (channel % 2 == 0) ? 0.7 : 0.3);
    end
    $display("AXI transfers at E1 and E2: aw/w %0d ar %0d b %0d r %0d",
             axi_edge_transfers[0], axi_edge_transfers[1], axi_edge_transfers[2], axi_edge_transfers[3]);

    // Each reset at each phase of the other clock, with traffic on both ports
    cache_latency_min = 3;
    cache_latency_max = 9;
    for (int at_edge = 0; at_edge < 2; at_edge++) begin
      for (int assert_high = 0; assert_high < 2; assert_high++) begin
        for (int release_high = 0; release_high < 2; release_high++) core_reset_phase(assert_high, release_high, at_edge);
      end
    end
    axi_reset_phase(0.15, 0.6, 0);
    axi_reset_phase(0.15, 0.3, 0);
    axi_reset_phase(0.85, 0.6, 0);
    axi_reset_phase(0.85, 0.3, 0);
    axi_reset_phase(0.0, 0.0, 1, 0);
    axi_reset_phase(0.0, 0.0, 1, 1);
  endtask

  // ==========================================================================
  // reset_axi_hold
  // ==========================================================================
  // Each case holds a read beat of ID and the write response of an
  // IRQ_ENABLE write, then lowers aresetn and gives both readies, so that
  // a beat or response still shown would transfer at the next aclk edge.
  // FORMAT_ERROR stays set, so the held write puts irq at 1, which tells
  // the bench's model at which edge a pin that fell exactly at an edge was
  // taken.
  localparam int HOLD_OFFSET    = 0;
  localparam int HOLD_EDGE      = 1;
  localparam int HOLD_EDGE_LATE = 2;
  localparam int HOLD_PULSE     = 3;
  localparam int HOLD_TEST_MODE = 4;

  bit      hold_watching = 0;
  int      hold_samples = 0;
  int      hold_violations = 0;
  realtime hold_fall_time = 0.0;
  longint  hold_first_edge = -1;
  longint  hold_release_edge = -1;
  string   hold_where = "";

  function automatic string hold_edge_name(longint edge_cycle);
    string name;
    if (edge_cycle < 0) return "none";
    if (test_mode && hold_release_edge >= 0 && edge_cycle >= hold_release_edge) begin
      return $sformatf("aclk edge %0d with aresetn at 1", (edge_cycle - hold_release_edge) / 2 + 1);
    end
    if (hold_release_edge >= 0 && edge_cycle >= hold_release_edge) begin
      name = $sformatf("R%0d", (edge_cycle - hold_release_edge) / 2 + 1);
      if (edge_cycle - hold_first_edge == 2) name = {"E2 and ", name};
    end else if (hold_first_edge >= 0 && edge_cycle >= hold_first_edge) begin
      name = $sformatf("E%0d", (edge_cycle - hold_first_edge) / 2 + 1);
    end else begin
      name = "the last edge before E1";
    end
    return name;
  endfunction

  // RVALID and BVALID are sampled every picosecond from 1 ps after the fall
  // until the aclk edge R3, or in test mode until the pin rises. The
  // instants of clk edges are left to the monitor, which samples there
  // before the registers move.
  task automatic hold_watch();
    bit     seen_quiet;
    longint last_aclk_edge;
    seen_quiet = 0;
    if ($realtime == hold_fall_time) #0.001;
    while (hold_watching) begin
      if (test_mode ? aresetn === 1'b1 : seen_quiet && !axi_quiet) break;
      if (axi_quiet) seen_quiet = 1;
      if ($realtime != clk_edge_time) begin
        hold_samples++;
        if ({s_axi_rvalid, s_axi_bvalid} !== 2'b00) begin
          hold_violations++;
          last_aclk_edge = (aclk === 1'b1) ? cycle : cycle - 1;
          if (hold_violations == 1) begin
            fail($sformatf("reset_axi_hold, %s: s_axi_rvalid %b s_axi_bvalid %b %0d ps after aresetn fell, after aclk edge %s, aresetn %b; both must be 0 from the fall of aresetn, and stay 0 through R2 until a new read or write",
                           hold_where, s_axi_rvalid, s_axi_bvalid, longint'(($realtime - hold_fall_time) * 1000.0),
                           hold_edge_name(last_aclk_edge), aresetn));
          end
        end
      end
      #0.001;
    end
    hold_watching = 0;
  endtask

  task automatic hold_check_edge(input bit releasing, input int kind, input longint fall_edge,
                                 inout int r_count, inout int b_count,
                                 inout longint r_edge, inout longint b_edge, inout logic [31:0] value);
    // E1 of a fall exactly at an edge, once the model has decided it
    if (kind != HOLD_OFFSET && kind != HOLD_TEST_MODE && cycle == fall_edge + 4) hold_first_edge = fall_edge + 2 * axi_edge_lag;
    if (r_fire) begin
      r_count++;
      r_edge = cycle;
      value  = last_read_data;
      if (!releasing) fail($sformatf("reset_axi_hold, %s: read data transfer at aclk edge %s; the beat held when aresetn fell must be dropped",
                                     hold_where, hold_edge_name(cycle)));
    end
    if (b_fire) begin
      b_count++;
      b_edge = cycle;
      if (!releasing) fail($sformatf("reset_axi_hold, %s: write response transfer at aclk edge %s; the response held when aresetn fell must be dropped",
                                     hold_where, hold_edge_name(cycle)));
    end
  endtask

  task automatic axi_hold_case(input int kind, input int offset_ps, input bit busy);
    longint      fall_edge;
    longint      release_edge;
    longint      ar_edge;
    longint      aw_edge;
    longint      r_edge;
    longint      b_edge;
    int          r_count;
    int          b_count;
    int          waited;
    logic [31:0] value;
    realtime     fall_at;
    real         release_fraction;
    string       where;
    case (kind)
      HOLD_OFFSET:    where = $sformatf("aresetn fell %0d ps after an aclk rising edge", offset_ps);
      HOLD_EDGE:      where = "aresetn fell exactly at an aclk rising edge";
      HOLD_EDGE_LATE: where = "aresetn fell exactly at an aclk rising edge, after the synchronizer sampled";
      HOLD_PULSE:     where = "aresetn low at two aclk edges, sampled one edge late";
      default:        where = $sformatf("test mode, aresetn fell %0d ps after an aclk rising edge", offset_ps);
    endcase
    where            = {where, choose(busy, ", core busy", ", core idle")};
    hold_where       = where;
    release_fraction = busy ? 0.3 : 0.6;

    // TGT_SURFACE away from its reset value, read back at R3
    write_register(REG_TGT_SURFACE, 32'h37);
    if (kind == HOLD_TEST_MODE) begin
      wait_idle();
      scan_en   = 1'b0;
      scan_mode = 1'b1;
      test_mode = 1;
      step(4);
    end
    if (busy) begin
      for (int i = 0; i < 5; i++) send(fresh_command(16, 16, i % 2));
      wait_accepted();
    end else begin
      wait_idle();
    end

    // Write response and read beat held
    align_aclk();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = REG_IRQ_ENABLE;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = 32'h2;
    s_axi_wstrb   = 4'hF;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = REG_ID;
    s_axi_rready  = 1'b0;
    waited = 0;
    while (!(s_axi_bvalid === 1'b1 && s_axi_rvalid === 1'b1)) begin
      astep();
      if (aw_fire) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
      end
      if (ar_fire) s_axi_arvalid = 1'b0;
      waited++;
      if (waited > 20) fatal($sformatf("reset_axi_hold, %s: no write response and read beat held", where));
    end
    astep(2);
    if (irq !== 1'b1) fail($sformatf("reset_axi_hold, %s: bench timing: irq not 1 with FORMAT_ERROR enabled before the reset", where));
    if (s_axi_rdata !== ID_VALUE) fail($sformatf("reset_axi_hold, %s: held beat carries 0x%08h, not ID", where, s_axi_rdata));
    if (busy && expected_results.size() < 2) fail($sformatf("reset_axi_hold, %s: bench timing: the core was not busy when aresetn fell", where));
    if (!busy && !bench_idle()) fail($sformatf("reset_axi_hold, %s: bench timing: the core was not idle when aresetn fell", where));

    // Fall
    hold_first_edge   = -1;
    hold_release_edge = -1;
    if (kind == HOLD_OFFSET || kind == HOLD_TEST_MODE) begin
      fall_at = aclk_edge_time + real'(offset_ps) / 1000.0;
      if (fall_at <= $realtime) fall_at = fall_at + 2.0 * period_ns;
      #(fall_at - $realtime);
      set_axi_reset(1'b0);
      fall_edge       = (aclk === 1'b1) ? cycle + 2 : cycle + 1;
      hold_first_edge = fall_edge;
    end else begin
      // The zero delay puts the fall after the synchronizer has sampled
      // this edge. A nonblocking assignment does not in every simulator.
      @(posedge aclk);
      if (kind != HOLD_EDGE) #0;
      set_axi_reset(1'b0);
      fall_edge       = cycle;
      hold_first_edge = fall_edge;
    end
    // Readies with the pin, or 1 ps after a fall at an edge, so that they
    // never change at an edge themselves
    hold_fall_time = $realtime;
    if (kind != HOLD_OFFSET && kind != HOLD_TEST_MODE) #0.001;
    s_axi_rready    = 1'b1;
    s_axi_bready    = 1'b1;
    hold_samples    = 0;
    hold_violations = 0;
    hold_watching   = 1;
    fork
      hold_watch();
    join_none
    r_count = 0;
    b_count = 0;
    r_edge  = -1;
    b_edge  = -1;
    ar_edge = -1;
    aw_edge = -1;
    value   = '0;

    // Low for five aclk edges, or for two with the pin sampled late
    for (int t = 0; t < ((kind == HOLD_PULSE) ? 1 : 5); t++) begin
      astep();
      hold_check_edge(0, kind, fall_edge, r_count, b_count, r_edge, b_edge, value);
    end
    if (kind == HOLD_TEST_MODE) begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = REG_TGT_SURFACE;
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = REG_IRQ_ENABLE;
      s_axi_wvalid  = 1'b1;
      s_axi_wdata   = 32'h2;
      s_axi_wstrb   = 4'hF;
    end
    axi_reset_pin(1'b1, release_fraction, release_edge);
    hold_release_edge = release_edge;

    // Access from R1 on, accepted at R3 (test mode: at the first edge with
    // the pin at 1)
    for (int t = 0; t < 10; t++) begin
      astep();
      hold_check_edge(ar_edge >= 0 || test_mode, kind, fall_edge, r_count, b_count, r_edge, b_edge, value);
      if (ar_fire && ar_edge < 0) begin
        ar_edge       = cycle;
        s_axi_arvalid = 1'b0;
      end
      if (aw_fire && aw_edge < 0) begin
        aw_edge       = cycle;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
      end
      if (!test_mode && cycle == release_edge) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = REG_TGT_SURFACE;
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = REG_IRQ_ENABLE;
        s_axi_wvalid  = 1'b1;
        s_axi_wdata   = 32'h2;
        s_axi_wstrb   = 4'hF;
      end
    end
    axi_drop_write();
    axi_drop_read();
    if (hold_watching) begin
      hold_watching = 0;
      fail($sformatf("reset_axi_hold, %s: bench: the watch of RVALID and BVALID did not end at R3", where));
    end

    // Results
    if (kind == HOLD_EDGE || kind == HOLD_EDGE_LATE || kind == HOLD_PULSE) begin
      $display("reset_axi_hold, %s: taken at %s, E1 at clk edge %0d, R1 at %0d",
               where, choose(axi_edge_lag == 0, "that edge", "the next aclk edge"), hold_first_edge, release_edge);
    end
    if (kind == HOLD_PULSE && axi_edge_lag != 1) begin
      fail($sformatf("reset_axi_hold, %s: bench timing: the synchronizer took the fall at its own edge, so the late-sampled case did not run", where));
    end
    if (kind == HOLD_PULSE && release_edge != hold_first_edge + 2) begin
      fail($sformatf("reset_axi_hold, %s: bench timing: R1 at clk edge %0d, planned at E2 %0d", where, release_edge, hold_first_edge + 2));
    end
    $display("reset_axi_hold, %s: %0d samples of RVALID and BVALID at 1-ps steps from the fall to %s, %0d not 0; read accepted at %s, data at %s, write accepted at %s, response at %s",
             where, hold_samples, choose(test_mode, "the rise of the pin", "R3"), hold_violations,
             hold_edge_name(ar_edge), hold_edge_name(r_edge), hold_edge_name(aw_edge), hold_edge_name(b_edge));
    if (hold_samples < 2 * period_ps) fail($sformatf("reset_axi_hold, %s: bench: only %0d samples of RVALID and BVALID in the reset", where, hold_samples));
    if (r_count != 1 || b_count != 1) begin
      fail($sformatf("reset_axi_hold, %s: %0d read data and %0d write response transfers from the fall on, expected one each for the access after the release; the held beat and response must be dropped",
                     where, r_count, b_count));
    end
    if (test_mode) begin
      if (ar_edge != release_edge) fail($sformatf("reset_axi_hold, %s: read waiting across the release not accepted at the first aclk edge with aresetn at 1", where));
      if (aw_edge < 0 || b_edge < 0) fail($sformatf("reset_axi_hold, %s: write waiting across the release did not complete", where));
    end else begin
      if (ar_edge != release_edge + 4) fail($sformatf("reset_axi_hold, %s: read waiting across the release accepted at %s, not R3", where, hold_edge_name(ar_edge)));
      if (aw_edge != release_edge + 6) fail($sformatf("reset_axi_hold, %s: write waiting across the release accepted at %s, not R4", where, hold_edge_name(aw_edge)));
    end
    if (r_edge != ar_edge + 2 || value !== 32'h01) begin
      fail($sformatf("reset_axi_hold, %s: read of TGT_SURFACE after the release returned 0x%08h at %s, expected its reset value 0x01 at the edge after its handshake",
                     where, value, hold_edge_name(r_edge)));
    end
    if (b_edge != aw_edge + 2) fail($sformatf("reset_axi_hold, %s: write response after the release at %s, not the edge after its handshake", where, hold_edge_name(b_edge)));
    expect_register(REG_IRQ_ENABLE, 32'h2, $sformatf("reset_axi_hold, %s: IRQ_ENABLE written after the release", where));
    expect_register(REG_ID, ID_VALUE, $sformatf("reset_axi_hold, %s: ID after the release", where));
    check_irq(1'b1, $sformatf("reset_axi_hold, %s: FORMAT_ERROR enabled after the release", where));
    wait_idle();
    check_status(STATUS_FORMAT_ERROR, where);
    check_counters(where);
    axi_write(REG_IRQ_ENABLE, 32'h0);

    // Back to functional mode through a reset of both domains
    if (kind == HOLD_TEST_MODE) begin
      #0.1;
      set_core_reset(1'b0);
      set_axi_reset(1'b0);
      step(2);
      scan_mode = 1'b0;
      test_mode = 0;
      step(6);
      set_core_reset(1'b1);
      set_axi_reset(1'b1);
      step(10);
    end
  endtask

  task automatic test_reset_axi_hold();
    command_t format;
    watchdog_limit    = 40000;
    cache_latency_min = 6;
    cache_latency_max = 6;

    format = fresh_command(8, 4, 0);
    format.reserved = 10'h020;
    send(format);
    wait_idle();

    axi_hold_case(HOLD_OFFSET, 1, 1);
    axi_hold_case(HOLD_OFFSET, 2 * period_ps - 1, 0);
    axi_hold_case(HOLD_OFFSET, period_ps, 1);
    axi_hold_case(HOLD_OFFSET, period_ps / 2, 0);
    axi_hold_case(HOLD_OFFSET, 3 * period_ps / 2 + 7, 1);
    axi_hold_case(HOLD_EDGE, 0, 1);
    axi_hold_case(HOLD_EDGE_LATE, 0, 0);
    axi_hold_case(HOLD_PULSE, 0, 1);
    axi_hold_case(HOLD_PULSE, 0, 0);
    axi_hold_case(HOLD_TEST_MODE, 3 * period_ps / 4, 0);
    write_register(REG_TGT_SURFACE, 32'h01);
    send(fresh_command(8, 8, 1));
    wait_idle();
  endtask
