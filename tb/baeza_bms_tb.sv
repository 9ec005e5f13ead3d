// ============================================================================
// baeza_bms_tb.sv
// Self-checking top-level testbench of baeza_bms
// ============================================================================

module baeza_bms_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bms_tb_pkg::*;

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic         clk;
  logic         rst_n;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [95:0]  cmd_data;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_sum;
  logic [15:0]  res_tag;
  logic         res_error;
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [7:0]   fill_req_surface;
  logic [15:0]  fill_req_x;
  logic [15:0]  fill_req_y;
  logic         fill_rsp_valid;
  logic         fill_rsp_ready;
  logic [511:0] fill_rsp_data;
  logic         fill_rsp_error;
  logic         aclk;
  logic         aresetn;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  baeza_bms dut (.*);

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef enum int {
    MODE_ON,
    MODE_OFF,
    MODE_RANDOM
  } drive_mode_t;

  typedef struct packed {
    command_t     command;
    int           gap;
    longint       not_before;
    logic         has_record;
    logic         record_error;
    logic [127:0] record_sums;
    int           record_index;
  } queued_command_t;

  typedef struct packed {
    command_t     command;
    logic [7:0]   ref_surface;
    logic [7:0]   tgt_surface;
    logic         format_error;
    int           ref_fill;
    int           tgt_fill;
    logic         ref_allocated;
    logic         tgt_allocated;
    logic [127:0] sums;
    logic         has_record;
    logic         record_error;
    logic [127:0] record_sums;
    int           record_index;
    longint       accept_cycle;
    longint       visible_cycle;
  } expected_result_t;

  typedef struct packed {
    logic [7:0]  surface;
    logic [15:0] x;
    logic [15:0] y;
    int          fill;
  } expected_request_t;

  typedef struct packed {
    logic [7:0]  surface;
    logic [15:0] x;
    logic [15:0] y;
    longint      ready_cycle;
    longint      serial;
    int          fill;
  } cache_entry_t;

  localparam int FILL_SLOTS = 4096;

  localparam int STREAM_COMMAND = 0;
  localparam int STREAM_GAP     = 1;
  localparam int STREAM_RESULT  = 2;
  localparam int STREAM_REQUEST = 3;
  localparam int STREAM_LATENCY = 4;
  localparam int STREAM_RETURN  = 5;
  localparam int STREAM_AXI     = 6;
  localparam int STREAM_NOISE   = 7;

  // ==========================================================================
  // Run state
  // ==========================================================================
  string       test_name = "workload";
  int          seed = 1;
  real         period_ns = 0.943;
  int          period_ps = 943;
  real         drive_delay_ns = 0.235;
  real         test_delay_ns = 0.236;
  longint      cycle = 0;
  realtime     clk_edge_time = -1.0;
  realtime     aclk_edge_time = -1.0;
  realtime     rst_n_change_time = -1.0;
  realtime     aresetn_change_time = -1.0;
  int          error_count = 0;
  longint      watchdog_limit = 60000;
  longint      last_progress_cycle = 0;
  bit          verbose = 0;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // aclk toggles on every clk rising edge, so its rising edges fall on every
  // other clk rising edge and both are updated in one time step.
  initial begin : clock_generator
    int high_ps;
    int low_ps;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = int'(period_ns * 1000.0);
    end
    if (period_ps < 4) period_ps = 943;
    high_ps        = period_ps / 2;
    low_ps         = period_ps - high_ps;
    drive_delay_ns = real'(period_ps / 4) / 1000.0;
    test_delay_ns  = drive_delay_ns + 0.001;
    clk  = 1'b0;
    aclk = 1'b0;
    forever begin
      #(real'(low_ps) / 1000.0);
      cycle         = cycle + 1;
      clk_edge_time = $realtime;
      aclk          = ~aclk;
      if (aclk) aclk_edge_time = $realtime;
      clk           = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk           = 1'b0;
    end
  end

  // ==========================================================================
  // Time steps
  // ==========================================================================
  // Drivers act a quarter period after the clk edge and tests 1 ps later, so
  // every input changes away from the edges and the monitor has finished.
  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #(test_delay_ns);
  endtask

  task automatic astep(input int count = 1);
    repeat (count) @(posedge aclk);
    #(test_delay_ns);
  endtask

  // From a test point, wait until the given fraction of the current cycle
  task automatic wait_fraction(input real fraction, input real cycle_ns);
    #(fraction * cycle_ns - test_delay_ns);
  endtask

  task automatic align_aclk();
    if (aclk !== 1'b1) step();
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // A private generator keeps the stimulus the same in every simulator.
  longint unsigned random_state [8];

  function automatic void seed_random(int value);
    for (int s = 0; s < 8; s++) begin
      random_state[s] = 64'(value) * 64'h0000_0001_0000_0193 + 64'(s) * 64'h5851_F42D_4C95_7F2D + 64'h1234_5678;
    end
  endfunction

  function automatic int unsigned random_word(int stream);
    longint unsigned z;
    random_state[stream] = random_state[stream] + 64'h9E37_79B9_7F4A_7C15;
    z = random_state[stream];
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z[63:32];
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_word(stream) % (high - low + 1));
  endfunction

  function automatic bit random_chance(int stream, int percent);
    return (random_word(stream) % 100) < percent;
  endfunction

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $error("[cycle %0d] %s", cycle, message);
    end
  endfunction

  task automatic fatal(string message);
    fail(message);
    report_id_reads();
    $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Input drivers
  // ==========================================================================
  drive_mode_t       res_ready_mode = MODE_ON;
  int                res_ready_percent = 70;
  int                res_ready_stretch_percent = 0;
  int                res_ready_stretches = 0;
  int                res_ready_run = 0;
  bit                res_ready_level = 1;
  drive_mode_t       request_ready_mode = MODE_ON;
  int                request_ready_percent = 75;
  int                request_ready_run = 0;
  bit                request_ready_level = 1;
  drive_mode_t       return_mode = MODE_ON;
  int                return_gap_percent = 15;
  int                cache_latency_min = 8;
  int                cache_latency_max = 8;
  bit                cache_hold = 0;
  bit                cache_flush = 0;
  bit                command_hold = 0;
  bit                command_flush = 0;
  bit                input_noise = 0;
  bit                error_return_hold = 0;
  longint            return_hold_serial = -1;
  longint            return_release_cycle = 0;
  queued_command_t   command_queue [$];
  cache_entry_t      cache_queue [$];
  bit                error_at [longint];
  longint            request_serial = 0;

  function automatic void drive_command();
    if (command_flush) begin
      command_flush = 0;
      cmd_valid     = 1'b0;
      return;
    end
    if (cmd_valid && !cmd_fire) return;
    cmd_valid = 1'b0;
    if (input_noise) begin
      cmd_data = {random_word(STREAM_NOISE), random_word(STREAM_NOISE), random_word(STREAM_NOISE)};
    end
    if (command_queue.size() == 0 || command_hold) return;
    if (cycle < command_queue[0].not_before) return;

    // No new command near a failing return, whose tag clear has no fixed edge
    if (error_return_hold && ((fill_rsp_valid === 1'b1 && fill_rsp_error === 1'b1) ||
                              cycle <= last_error_return_cycle + 4)) return;
    if (command_queue[0].gap > 0) begin
      command_queue[0].gap = command_queue[0].gap - 1;
      return;
    end
    cmd_valid = 1'b1;
    cmd_data  = command_queue[0].command;
  endfunction

  function automatic void drive_result_ready();
    case (res_ready_mode)
      MODE_ON:  res_ready = 1'b1;
      MODE_OFF: res_ready = 1'b0;
      default: begin
        // A long low stretch fills the result registers and stalls the
        // compare pipeline with commands still in it.
        if (res_ready_run == 0 && res_ready_stretch_percent > 0 &&
            random_chance(STREAM_RESULT, res_ready_stretch_percent)) begin
          res_ready_level = 0;
          res_ready_run   = random_range(STREAM_RESULT, 20, 80);
          if (expected_results.size() >= 2) res_ready_stretches++;
        end
        if (res_ready_run == 0) begin
          res_ready_level = random_chance(STREAM_RESULT, res_ready_percent);
          res_ready_run   = random_range(STREAM_RESULT, 1, res_ready_level ? 12 : 7);
        end
        res_ready_run = res_ready_run - 1;
        res_ready     = res_ready_level;
      end
    endcase
  endfunction

  function automatic void drive_cache();
    case (request_ready_mode)
      MODE_ON:  fill_req_ready = 1'b1;
      MODE_OFF: fill_req_ready = 1'b0;
      default: begin
        if (request_ready_run == 0) begin
          request_ready_level = random_chance(STREAM_REQUEST, request_ready_percent);
          request_ready_run   = random_range(STREAM_REQUEST, 1, request_ready_level ? 10 : 5);
        end
        request_ready_run = request_ready_run - 1;
        fill_req_ready    = request_ready_level;
      end
    endcase

    if (cache_flush) begin
      cache_flush    = 0;
      fill_rsp_valid = 1'b0;
      return;
    end
    if (fill_rsp_valid && !return_fire) return;
    fill_rsp_valid = 1'b0;
    if (input_noise) begin
      for (int w = 0; w < 16; w++) fill_rsp_data[32 * w +: 32] = random_word(STREAM_NOISE);
      fill_rsp_error = random_word(STREAM_NOISE) % 2;
    end
    if (cache_queue.size() == 0 || cache_hold) return;
    if (cache_queue[0].ready_cycle > cycle + 1) return;
    if (cache_queue[0].serial == return_hold_serial && cycle < return_release_cycle) return;
    if (return_mode == MODE_RANDOM && random_chance(STREAM_RETURN, return_gap_percent)) return;
    fill_rsp_valid = 1'b1;
    fill_rsp_data  = fill_word(cache_queue[0].surface, cache_queue[0].x, cache_queue[0].y);
    fill_rsp_error = error_at.exists(cache_queue[0].serial);

    // A failing return is sent clean while a command of the same footprint
    // waits, because it could be accepted in the cycles where the tag clear
    // lands.
    if (error_return_hold && fill_rsp_error && waiting_command_uses(cache_queue[0].fill)) fill_rsp_error = 1'b0;

    // A failed return carries wrong texels, so a command that used them
    // without the error flag would show a wrong sum.
    if (fill_rsp_error) fill_rsp_data = ~fill_rsp_data;
  endfunction

  initial begin : input_driver
    rst_n          = 1'b1;
    aresetn        = 1'b1;
    cmd_valid      = 1'b0;
    cmd_data       = '0;
    res_ready      = 1'b0;
    fill_req_ready = 1'b0;
    fill_rsp_valid = 1'b0;
    fill_rsp_data  = '0;
    fill_rsp_error = 1'b0;
    s_axi_awvalid  = 1'b0;
    s_axi_awaddr   = '0;
    s_axi_wvalid   = 1'b0;
    s_axi_wdata    = '0;
    s_axi_wstrb    = '0;
    s_axi_bready   = 1'b0;
    s_axi_arvalid  = 1'b0;
    s_axi_araddr   = '0;
    s_axi_rready   = 1'b0;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = '0;
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      drive_cache();
      drive_command();
      drive_result_ready();
    end
  end

  // ==========================================================================
  // Reference model state
  // ==========================================================================
  // Slot index half * HALF_SLOTS + s, s from the half's allocation pointer
  footprint_t        tag_key [2][BUFFER_SLOTS];
  bit                tag_valid [2][BUFFER_SLOTS];
  int                tag_fill [2][BUFFER_SLOTS];
  int                allocation_pointer [2][2];
  int                last_half [2];
  int                next_fill = 0;
  bit                last_allocated = 0;
  bit                fill_failed [FILL_SLOTS];
  int                fill_buffer [FILL_SLOTS];
  int                fill_half [FILL_SLOTS];
  int                fill_slot [FILL_SLOTS];
  bit                fill_owner_queued [FILL_SLOTS];
  footprint_t        fill_key [FILL_SLOTS];
  int                fill_requests_left [FILL_SLOTS];
  int                fill_resident_on [FILL_SLOTS];
  footprint_t        failed_key [2];
  longint            failed_cycle [2];
  int                failed_fill [2];

  // A command accepted at the failed return's handshake edge or up to four
  // cycles after it, for that footprint, may use the failed fill or fetch
  // again. Its new fill stays open until a request or its result shows
  // which, and the halves are kept to be put back.
  int                open_fill [2] = '{-1, -1};
  int                open_alternative [2] = '{-1, -1};
  footprint_t        open_saved_key [2][BUFFER_SLOTS];
  bit                open_saved_valid [2][BUFFER_SLOTS];
  int                open_saved_fill [2][BUFFER_SLOTS];
  int                open_saved_last_half [2] = '{1, 1};
  int                open_saved_pointer [2][2];
  expected_result_t  expected_results [$];
  expected_request_t expected_requests [$];

  logic [7:0]        shadow_ref_surface = 8'h00;
  logic [7:0]        shadow_tgt_surface = 8'h01;
  logic [1:0]        shadow_irq_enable = 2'b00;
  logic [1:0]        expected_status = 2'b00;
  int unsigned       counts [4];
  int unsigned       count_history [8][4];
  longint            counter_check_after = 0;
  longint            hit_event_cycle = 0;
  longint            status_event_cycle = 0;
  longint            irq_event_cycle = 0;
  bit                status_unknown = 0;
  longint            tag_clear_cycle [2] = '{-100, -100};
  bit                test_mode = 0;

  // Windows in which the outcome of an accepted command is not fixed
  bit                tag_write_open = 0;
  longint            tag_write_end = -100;
  bit                counter_clear_open = 0;

  // Statistics and measurements
  int                results_checked = 0;
  int                requests_checked = 0;
  int                format_errors_seen = 0;
  int                fill_errors_seen = 0;
  int                hits_seen = 0;
  int                open_fetched = 0;
  int                open_resident = 0;
  int                counter_reads_while_counting = 0;
  bit                collect_results = 0;
  longint            result_cycles [$];
  logic [144:0]      result_log [$];
  longint            last_result_latency = -1;
  logic [127:0]      last_result_sums = '0;
  logic              last_result_error = 1'b0;
  longint            last_error_return_cycle = -100;
  bit                last_error_return_phase = 0;
  logic [15:0]       last_error_return_x = '0;
  logic [15:0]       last_error_return_y = '0;
  longint            last_format_accept_cycle = -100;
  bit                last_format_accept_phase = 0;
  longint            last_cmd_accept_cycle = -100;
  bit                last_cmd_accept_phase = 0;

  // Slot reuse in the deep-buffer part
  int                slot_replacements = 0;
  int                replacements_while_read = 0;

  function automatic void clear_tags(int buffer);
    for (int t = 0; t < BUFFER_SLOTS; t++) tag_valid[buffer][t] = 0;
  endfunction

  // A slot whose fill an accepted command still has to read
  function automatic bit fill_still_read(int fill);
    foreach (expected_results[i]) begin
      if (expected_results[i].ref_fill == fill || expected_results[i].tgt_fill == fill) return 1;
    end
    return 0;
  endfunction

  // No two valid tags of a buffer are equal. The model's tags follow the
  // commands, requests, returns and results seen, and the design must
  // never fetch a footprint that one of them holds: a request that the
  // model does not expect, for the first row of such a footprint, means
  // that the design has either lost that tag or is giving the footprint a
  // second one.
  function automatic void check_second_tag(logic [7:0] surface, logic [15:0] x, logic [15:0] y);
    for (int b = 0; b < 2; b++) begin
      for (int t = 0; t < BUFFER_SLOTS; t++) begin
        if (tag_valid[b][t] && tag_key[b][t].surface == surface && tag_key[b][t].x == x && tag_key[b][t].y == y) begin
          fail($sformatf("fill request for footprint surface 0x%02h x 0x%04h y 0x%04h, which valid tag %0d of buffer %0d holds: the design lost that tag or gives the footprint a second one",
                         surface, x, y, t, b));
        end
      end
    end
  endfunction

  function automatic void note_count_event();
    last_progress_cycle = cycle;
    if (counter_clear_open) begin
      fail("bench timing: a counted event happened while CLEAR_COUNTERS was being written");
    end
  endfunction

  // Residency and allocation in command order, at acceptance
  function automatic int allocate(int buffer, footprint_t key);
    int half;
    int slot;
    int hit_slot;
    int fill;
    int alternative;
    int replaced;

    // A failed return of this footprint at this edge or up to four before
    alternative    = -1;
    last_allocated = 0;
    if (return_fire && fill_rsp_error === 1'b1 && cache_queue.size() > 0 && cache_queue[0].fill >= 0) begin
      fill = cache_queue[0].fill;
      slot = fill_slot[fill % FILL_SLOTS];
      if (fill_buffer[fill % FILL_SLOTS] == buffer && fill_key[fill % FILL_SLOTS] == key &&
          tag_valid[buffer][slot] && tag_fill[buffer][slot] == fill) alternative = fill;
    end
    if (cycle - failed_cycle[buffer] >= 1 && cycle - failed_cycle[buffer] <= 4 && key == failed_key[buffer]) begin
      alternative = failed_fill[buffer];
    end

    hit_slot = -1;
    for (int t = 0; t < BUFFER_SLOTS; t++) begin
      if (tag_valid[buffer][t] && tag_key[buffer][t] == key) hit_slot = t;
    end
    if (hit_slot >= 0 && tag_fill[buffer][hit_slot] != alternative) alternative = -1;

    if (alternative < 0 && hit_slot >= 0) begin
      counts[COUNT_HIT]++;
      hits_seen++;
      hit_event_cycle   = cycle;
      last_half[buffer] = hit_slot / HALF_SLOTS;
      return tag_fill[buffer][hit_slot];
    end

    if (alternative >= 0) begin
      if (open_fill[0] >= 0 || open_fill[1] >= 0) fail("bench timing: two commands with an open outcome at once");
      open_alternative[buffer]     = alternative;
      open_saved_key[buffer]       = tag_key[buffer];
      open_saved_valid[buffer]     = tag_valid[buffer];
      open_saved_fill[buffer]      = tag_fill[buffer];
      open_saved_last_half[buffer] = last_half[buffer];
      open_saved_pointer[buffer]   = allocation_pointer[buffer];
    end

    // The half that the command before does not use, the slot its pointer names
    half                               = 1 - last_half[buffer];
    last_half[buffer]                  = half;
    slot                               = half * HALF_SLOTS + allocation_pointer[buffer][half];
    allocation_pointer[buffer][half]   = (allocation_pointer[buffer][half] + 1) % HALF_SLOTS;
    fill                               = next_fill;
    next_fill                          = next_fill + 1;
    last_allocated                     = 1;

    // The command that filled a replaced slot must have delivered its
    // result, while one that found the slot resident may still read it.
    replaced = tag_fill[buffer][slot];
    if (DEEP_PART && replaced >= 0) begin
      slot_replacements++;
      if (fill_owner_queued[replaced % FILL_SLOTS]) begin
        fail($sformatf("slot %0d of buffer %0d allocated again while the command that filled it is queued", slot, buffer));
      end
      if (fill_still_read(replaced)) replacements_while_read++;
    end

    tag_key[buffer][slot]    = key;
    tag_valid[buffer][slot]  = 1;
    tag_fill[buffer][slot]   = fill;
    fill_failed[fill % FILL_SLOTS]        = 0;
    fill_buffer[fill % FILL_SLOTS]        = buffer;
    fill_half[fill % FILL_SLOTS]          = half;
    fill_slot[fill % FILL_SLOTS]          = slot;
    fill_owner_queued[fill % FILL_SLOTS]  = 1;
    fill_key[fill % FILL_SLOTS]           = key;
    fill_requests_left[fill % FILL_SLOTS] = (int'(key.height_m1) + 1) * (int'(key.wide) + 1);
    fill_resident_on[fill % FILL_SLOTS]   = -1;
    if (alternative >= 0) open_fill[buffer] = fill;
    for (int r = 0; r <= int'(key.height_m1); r++) begin
      for (int k = 0; k <= int'(key.wide); k++) begin
        expected_requests.push_back('{surface: key.surface,
                                      x:       key.x + 16'(16 * k),
                                      y:       key.y + 16'(r),
                                      fill:    fill});
      end
    end
    return fill;
  endfunction

  // An open fill is settled as fetched by its first request, or as the
  // failed fill found resident when another request or the result comes
  // first. Resident, its requests are dropped and the halves put back.
  function automatic void settle_open_fill(int buffer, bit fetched);
    int fill;
    int alternative;
    fill        = open_fill[buffer];
    alternative = open_alternative[buffer];
    open_fill[buffer] = -1;
    if (fetched) begin
      open_fetched++;
      return;
    end
    open_resident++;
    for (int i = expected_requests.size() - 1; i >= 0; i--) begin
      if (expected_requests[i].fill == fill) expected_requests.delete(i);
    end
    fill_requests_left[fill % FILL_SLOTS] = 0;
    fill_resident_on[fill % FILL_SLOTS]   = alternative;
    fill_owner_queued[fill % FILL_SLOTS]  = 0;
    tag_key[buffer]            = open_saved_key[buffer];
    tag_valid[buffer]          = open_saved_valid[buffer];
    tag_fill[buffer]           = open_saved_fill[buffer];
    allocation_pointer[buffer] = open_saved_pointer[buffer];
    for (int t = 0; t < BUFFER_SLOTS; t++) begin
      if (tag_fill[buffer][t] == alternative) tag_valid[buffer][t] = 0;
    end
    last_half[buffer] = fill_half[alternative % FILL_SLOTS];
    foreach (expected_results[i]) begin
      if (expected_results[i].ref_fill == fill) expected_results[i].ref_allocated = 0;
      if (expected_results[i].tgt_fill == fill) expected_results[i].tgt_allocated = 0;
    end
    counts[COUNT_HIT]++;
    hits_seen++;
    hit_event_cycle = cycle;
  endfunction

  function automatic int open_buffer_of(int fill);
    for (int b = 0; b < 2; b++) begin
      if (fill >= 0 && open_fill[b] == fill) return b;
    end
    return -1;
  endfunction

  function automatic void model_accept(command_t command, queued_command_t queued);
    expected_result_t expected;
    footprint_t       ref_key;
    footprint_t       tgt_key;

    // Outcome windows around register writes and failed returns
    if (tag_write_open || cycle == tag_write_end) begin
      fail("bench timing: command accepted while a CLEAR_COUNTERS write was in progress");
    end
    if (open_fill[0] >= 0 || open_fill[1] >= 0) begin
      fail("bench timing: command accepted while the residency of an earlier one is open");
    end
    ref_key = footprint_of(shadow_ref_surface, command.ref_x, command.ref_y, command.wide, command.height_m1);
    tgt_key = footprint_of(shadow_tgt_surface, command.tgt_x, command.tgt_y, command.wide, command.height_m1);

    expected                = '0;
    expected.command        = command;
    expected.ref_surface    = shadow_ref_surface;
    expected.tgt_surface    = shadow_tgt_surface;
    expected.format_error   = (command.reserved != 0);
    expected.ref_fill       = -1;
    expected.tgt_fill       = -1;
    expected.has_record     = queued.has_record;
    expected.record_error   = queued.record_error;
    expected.record_sums    = queued.record_sums;
    expected.record_index   = queued.record_index;
    expected.accept_cycle   = cycle;
    expected.visible_cycle  = -1;
    if (expected.format_error) begin
      expected.sums      = '0;
      expected_status    = expected_status | STATUS_FORMAT_ERROR;
      status_event_cycle = cycle;
      irq_event_cycle    = cycle;
      format_errors_seen++;
      last_format_accept_cycle = cycle;
      last_format_accept_phase = aclk;
    end else begin
      expected.sums     = golden_sums(command, shadow_ref_surface, shadow_tgt_surface);
      expected.ref_fill      = allocate(0, ref_key);
      expected.ref_allocated = last_allocated;
      expected.tgt_fill      = allocate(1, tgt_key);
      expected.tgt_allocated = last_allocated;
    end
    if (verbose) begin
      $display("[%0d] accept tag %04h ref %04h,%04h tgt %04h,%04h %0dx%0d format %b fills %0d %0d surfaces %02h %02h",
               cycle, command.tag, command.ref_x, command.ref_y, command.tgt_x, command.tgt_y, command.wide ? 16 : 8,
               command.height_m1 + 1, expected.format_error, expected.ref_fill, expected.tgt_fill,
               shadow_ref_surface, shadow_tgt_surface);
    end
    expected_results.push_back(expected);
    counts[COUNT_CMD]++;
    note_count_event();
    last_cmd_accept_cycle = cycle;
    last_cmd_accept_phase = aclk;
  endfunction

  function automatic void model_fill_error(int fill);
    int entry;
    int buffer;
    int slot;
    entry              = fill % FILL_SLOTS;
    fill_failed[entry] = 1;
    buffer             = fill_buffer[entry];
    slot               = fill_slot[entry];
    if (tag_valid[buffer][slot] && tag_fill[buffer][slot] == fill) begin
      tag_valid[buffer][slot] = 0;
      failed_key[buffer]      = fill_key[entry];
      failed_cycle[buffer]    = cycle;
      failed_fill[buffer]     = fill;
    end
  endfunction

  function automatic bit waiting_command_uses(int fill);
    command_t   command;
    footprint_t key;
    if (fill < 0 || cmd_valid !== 1'b1 || cmd_fire) return 0;
    command = cmd_data;
    if (fill_buffer[fill % FILL_SLOTS] == 0) begin
      key = footprint_of(shadow_ref_surface, command.ref_x, command.ref_y, command.wide, command.height_m1);
    end else begin
      key = footprint_of(shadow_tgt_surface, command.tgt_x, command.tgt_y, command.wide, command.height_m1);
    end
    return key == fill_key[fill % FILL_SLOTS];
  endfunction

  function automatic void model_core_reset();
    expected_results.delete();
    expected_requests.delete();
    cache_queue.delete();
    cache_flush = 1;
    for (int b = 0; b < 2; b++) begin
      clear_tags(b);
      last_half[b]    = 1;
      failed_cycle[b] = -100;
      open_fill[b]    = -1;
      for (int h = 0; h < 2; h++) allocation_pointer[b][h] = 0;
      for (int t = 0; t < BUFFER_SLOTS; t++) tag_fill[b][t] = -1;
    end
    for (int f = 0; f < FILL_SLOTS; f++) fill_owner_queued[f] = 0;
    for (int i = 0; i < 4; i++) counts[i] = 0;
    for (int e = 0; e < 8; e++) for (int i = 0; i < 4; i++) count_history[e][i] = 0;
    counter_check_after = cycle + 4;
    expected_status     = 2'b00;
    status_event_cycle  = cycle;
    irq_event_cycle     = cycle;
    hit_event_cycle     = cycle;
    counter_clear_open  = 0;
  endfunction

  // ==========================================================================
  // Register model
  // ==========================================================================
  typedef enum int {
    READ_SKIP,
    READ_EXACT,
    READ_COUNTER
  } read_check_t;

  bit          write_outstanding = 0;
  bit          read_outstanding = 0;
  bit          write_address_seen = 0;
  bit          write_data_seen = 0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  bit          clear_counters_pending = 0;
  read_check_t read_check = READ_SKIP;
  logic [31:0] read_expect = '0;
  logic [11:0] read_address = '0;
  logic [31:0] last_read_data = '0;
  int          id_reads_checked = 0;
  int          id_reads_wrong = 0;
  logic [1:0]  last_bresp = '0;
  longint      last_aw_fire_cycle = -100;
  longint      last_w_fire_cycle = -100;
  longint      last_b_fire_cycle = -100;
  longint      last_ar_fire_cycle = -100;
  longint      last_r_fire_cycle = -100;
  int          axi_reset_count = 0;
  int          core_reset_count = 0;

  function automatic void note_tag_write();
    if (last_cmd_accept_cycle >= cycle - 1) begin
      fail("bench timing: CLEAR_COUNTERS write accepted right after a command");
    end
    tag_write_open = 1;
  endfunction

  // INVALIDATE and surface writes clear the tags one clk edge after the
  // write handshake, so every command around them has a fixed outcome. The
  // surface of a command accepted the cycle before a surface write is not
  // fixed, so that case is left out.
  function automatic void note_tag_clear(int buffer, bit surface_write);
    if (surface_write && last_cmd_accept_cycle == cycle - 1) begin
      fail("bench timing: surface write accepted one cycle after a command");
    end
    tag_clear_cycle[buffer] = cycle + 1;
  endfunction

  function automatic void apply_register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    case (address[11:2])
      10'd0: begin
        if (strobe[0] && data[0]) begin
          note_tag_clear(0, 0);
          note_tag_clear(1, 0);
        end
        if (strobe[0] && data[1]) begin
          note_tag_write();
          clear_counters_pending = 1;
          counter_clear_open     = 1;
        end
      end
      10'd1: begin
        if (strobe[0]) begin
          expected_status    = expected_status & ~data[1:0];
          status_event_cycle = cycle;
          irq_event_cycle    = cycle;
        end
      end
      10'd2: begin
        if (strobe[0]) shadow_irq_enable = data[1:0];
        irq_event_cycle = cycle;
      end
      10'd3: begin
        if (strobe[0]) begin
          note_tag_clear(0, 1);
          shadow_ref_surface = data[7:0];
        end
      end
      10'd4: begin
        if (strobe[0]) begin
          note_tag_clear(1, 1);
          shadow_tgt_surface = data[7:0];
        end
      end
      default: ;
    endcase
  endfunction

  // A counter read returns the count after the clk edge one cycle before
  // the read handshake. HIT_COUNT counts an internal decision, so it is
  // checked only when it has been still for a while.
  function automatic void expect_read(logic [11:0] address);
    int index;
    read_address = address;
    read_check   = READ_EXACT;
    read_expect  = '0;
    case (address[11:2])
      10'd0: read_expect = '0;
      10'd1: begin
        if (cycle - status_event_cycle > 8 && !status_unknown) read_expect = {30'b0, expected_status};
        else                                                   read_check  = READ_SKIP;
      end
      10'd2: read_expect = {30'b0, shadow_irq_enable};
      10'd3: read_expect = {24'b0, shadow_ref_surface};
      10'd4: read_expect = {24'b0, shadow_tgt_surface};
      10'd5, 10'd6, 10'd7, 10'd8: begin
        index = int'(address[11:2]) - 5;
        if (cycle < counter_check_after || counter_clear_open || cycle < 3) begin
          read_check = READ_SKIP;
        end else if (index == COUNT_HIT) begin
          if (cycle - hit_event_cycle > 8) read_expect = counts[COUNT_HIT];
          else                             read_check  = READ_SKIP;
        end else begin
          read_check  = READ_COUNTER;
          read_expect = (index == COUNT_FILL) ? count_history[(cycle - 2) % 8][index] : count_history[(cycle - 1) % 8][index];
          if (count_history[(cycle - 1) % 8][index] != count_history[(cycle - 2) % 8][index]) counter_reads_while_counting++;
        end
      end
      10'd9: read_expect = ID_VALUE;
      default: read_expect = '0;
    endcase
  endfunction

  function automatic void check_read(logic [31:0] data);
    last_read_data = data;
    case (read_check)
      READ_EXACT: begin
        if (read_address[11:2] == REG_ID[11:2]) begin
          id_reads_checked++;
          if (data !== read_expect) begin
            id_reads_wrong++;
            fail($sformatf("ID read at 0x%03h returned 0x%08h, expected 0x%08h", read_address, data, read_expect));
          end
        end else if (data !== read_expect) begin
          fail($sformatf("AXI read of 0x%03h returned 0x%08h, expected 0x%08h", read_address, data, read_expect));
        end
      end
      READ_COUNTER: begin
        if (data !== read_expect) begin
          fail($sformatf("AXI read of counter 0x%03h returned %0d, expected %0d, the count after the clk edge one cycle before the read handshake",
                         read_address, data, read_expect));
        end
      end
      default: ;
    endcase
  endfunction

  // Every completed read of ID is counted, so a run that never reads it
  // can be told from one that reads the expected value.
  function automatic void report_id_reads();
    $display("ID reads: %0d checked, %0d wrong", id_reads_checked, id_reads_wrong);
  endfunction

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================
  // The synchronizers as the pins drive them. Stage 1 takes the pin at
  // every rising edge of the domain's clock and stage 2 takes stage 1, so
  // the domain's registers are reset at the edges E3 to R2 and its
  // handshake outputs are 0 in the cycles between. A pin that changes
  // between edges is taken at the next edge. A pin that changes exactly at
  // an edge may be taken there or one edge later, so the model takes it
  // late and decides at the edge after next, from the handshake outputs,
  // which way the design went. Until then nothing is checked against the
  // mask.
  bit     core_stage1 = 0;
  bit     core_stage2 = 0;
  int     core_edges = 0;
  int     core_low_run = 0;
  bit     core_started = 0;
  bit     axi_stage1 = 0;
  bit     axi_stage2 = 0;
  int     axi_edges = 0;
  int     axi_low_run = 0;
  bit     axi_started = 0;
  longint last_res_fire_cycle = -100;

  // Pin changes exactly at a rising edge of the domain's clock
  logic       rst_n_before = 1'b1;
  logic       aresetn_before = 1'b1;
  bit         core_pin = 1;
  bit         axi_pin = 1;
  longint     core_edge_change_cycle = -100;
  longint     axi_edge_change_cycle = -100;
  bit         core_undecided = 0;
  bit         axi_undecided = 0;
  int         core_edge_lag = -1;
  int         axi_edge_lag = -1;
  logic [3:0] core_fire_history [4];
  logic [3:0] axi_fire_history [4];

  // Transfers at E1 and E2, per channel, in pin order from bit 0
  int         core_edge_transfers [4] = '{0, 0, 0, 0};
  int         axi_edge_transfers [4] = '{0, 0, 0, 0};
  logic [3:0] core_reset_fires [2] = '{4'b0000, 4'b0000};
  logic [3:0] axi_reset_fires [2] = '{4'b0000, 4'b0000};

  // True at an edge where the domain's registers take their reset values,
  // and, once that edge has passed, while its handshake outputs must be 0.
  // In test mode the pin acts directly.
  function automatic bit core_in_reset();
    if (test_mode) return rst_n !== 1'b1;
    if (core_undecided) return 0;
    return core_edges >= 2 && !core_stage2;
  endfunction

  function automatic bit axi_in_reset();
    if (test_mode) return aresetn !== 1'b1;
    if (axi_undecided) return 0;
    return axi_edges >= 2 && !axi_stage2;
  endfunction

  // At the second edge after a change at an edge, stage 2 holds the new
  // level if the change was taken at its own edge (lag 0). A falling pin
  // taken there has masked every handshake output since the last edge, and
  // a rising one has let them go, so an output at 1 decides it. With every
  // output at 0 both ways look alike from the ports, and the model takes
  // the one that matches.
  function automatic void decide_core_edge();
    bit active;
    bit level;
    active = (cmd_ready === 1'b1 || res_valid === 1'b1 || fill_req_valid === 1'b1 || fill_rsp_ready === 1'b1);
    level  = core_stage1;
    core_undecided = 0;
    core_edge_lag  = (level ? active : !active) ? 0 : 1;
    if (core_edge_lag == 0) begin
      core_stage2 = level;
      if (!level) begin
        core_reset_fires = '{core_fire_history[(cycle - 2) % 4], core_fire_history[(cycle - 1) % 4]};
        for (int i = 0; i < 4; i++) core_edge_transfers[i] += int'(core_fire_history[(cycle - 2) % 4][i]);
        core_low_run = 2;
      end
    end
    if (core_edge_lag == 0) $display("[cycle %0d] rst_n changed exactly at clk edge %0d and was taken at that edge", cycle, core_edge_change_cycle);
    else                    $display("[cycle %0d] rst_n changed exactly at clk edge %0d and was taken at the next edge", cycle, core_edge_change_cycle);
  endfunction

  function automatic void decide_axi_edge();
    bit active;
    bit level;
    active = (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_bvalid === 1'b1 ||
              s_axi_arready === 1'b1 || s_axi_rvalid === 1'b1 || irq === 1'b1);
    level  = axi_stage1;
    axi_undecided = 0;
    axi_edge_lag  = (level ? active : !active) ? 0 : 1;
    if (axi_edge_lag == 0) begin
      axi_stage2 = level;
      if (!level) begin
        axi_reset_fires = '{axi_fire_history[(cycle / 2 - 2) % 4], axi_fire_history[(cycle / 2 - 1) % 4]};
        for (int i = 0; i < 4; i++) axi_edge_transfers[i] += int'(axi_fire_history[(cycle / 2 - 2) % 4][i]);
        axi_low_run = 2;
      end
    end
    if (axi_edge_lag == 0) $display("[cycle %0d] aresetn changed exactly at the aclk edge of clk edge %0d and was taken at that edge", cycle, axi_edge_change_cycle);
    else                   $display("[cycle %0d] aresetn changed exactly at the aclk edge of clk edge %0d and was taken at the next aclk edge", cycle, axi_edge_change_cycle);
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================
  bit           cmd_fire = 0;
  bit           res_fire = 0;
  bit           request_fire = 0;
  bit           return_fire = 0;
  bit           aw_fire = 0;
  bit           w_fire = 0;
  bit           b_fire = 0;
  bit           ar_fire = 0;
  bit           r_fire = 0;
  bit           core_quiet = 1;
  bit           axi_quiet = 1;
  bit           previous_res_valid = 0;
  bit           previous_res_fire = 0;
  logic [144:0] previous_res_payload = '0;
  bit           previous_request_valid = 0;
  bit           previous_request_fire = 0;
  logic [39:0]  previous_request_payload = '0;
  bit           expect_bvalid = 0;
  bit           expect_rvalid = 0;
  bit           previous_bvalid = 0;
  bit           previous_b_fire = 0;
  bit           previous_rvalid = 0;
  bit           previous_r_fire = 0;
  logic [31:0]  previous_rdata = '0;
  bit           axi_responses_cut = 0;
  int           axi_cut_edges = 0;

  function automatic void sample_core();
    cmd_fire     = 0;
    res_fire     = 0;
    request_fire = 0;
    return_fire  = 0;
    if (core_quiet || !core_started) begin
      if (core_quiet && (cmd_ready !== 1'b0 || res_valid !== 1'b0 || fill_req_valid !== 1'b0 || fill_rsp_ready !== 1'b0)) begin
        fail($sformatf("core handshake outputs not 0 at a clk edge from E3 to R2: cmd_ready %b res_valid %b fill_req_valid %b fill_rsp_ready %b",
                       cmd_ready, res_valid, fill_req_valid, fill_rsp_ready));
      end
      if (core_quiet) model_core_reset();
      previous_res_valid     = 0;
      previous_res_fire      = 0;
      previous_request_valid = 0;
      previous_request_fire  = 0;
      return;
    end

    if ($isunknown({cmd_ready, res_valid, fill_req_valid, fill_rsp_ready})) begin
      fail($sformatf("unknown core control output: cmd_ready %b res_valid %b fill_req_valid %b fill_rsp_ready %b",
                     cmd_ready, res_valid, fill_req_valid, fill_rsp_ready));
    end
    if (res_valid === 1'b1 && $isunknown({res_sum, res_tag, res_error})) fail("unknown result payload while res_valid is 1");
    if (fill_req_valid === 1'b1 && $isunknown({fill_req_surface, fill_req_x, fill_req_y})) fail("unknown fill request payload");

    cmd_fire     = (cmd_valid === 1'b1 && cmd_ready === 1'b1);
    res_fire     = (res_valid === 1'b1 && res_ready === 1'b1);
    request_fire = (fill_req_valid === 1'b1 && fill_req_ready === 1'b1);
    return_fire  = (fill_rsp_valid === 1'b1 && fill_rsp_ready === 1'b1);
    if (res_fire) last_res_fire_cycle = cycle;

    // Transfers at E1 and E2 complete, and the reset drops them at E3
    core_fire_history[cycle % 4] = {return_fire, request_fire, res_fire, cmd_fire};
    if (!test_mode && !core_pin && core_low_run < 2) begin
      if (core_low_run == 0) core_reset_fires = '{4'b0000, 4'b0000};
      core_reset_fires[core_low_run] = {return_fire, request_fire, res_fire, cmd_fire};
      core_edge_transfers[0] += int'(cmd_fire);
      core_edge_transfers[1] += int'(res_fire);
      core_edge_transfers[2] += int'(request_fire);
      core_edge_transfers[3] += int'(return_fire);
    end

    // Output channels hold valid and payload until the transfer
    if (previous_res_valid && !previous_res_fire) begin
      if (res_valid !== 1'b1) fail("res_valid fell before its handshake");
      else if ({res_sum, res_tag, res_error} !== previous_res_payload) fail("result payload changed while waiting for res_ready");
    end
    if (previous_request_valid && !previous_request_fire) begin
      if (fill_req_valid !== 1'b1) fail("fill_req_valid fell before its handshake");
      else if ({fill_req_surface, fill_req_x, fill_req_y} !== previous_request_payload) fail("fill request payload changed while waiting for fill_req_ready");
    end
    previous_res_valid       = (res_valid === 1'b1);
    previous_res_fire        = res_fire;
    previous_res_payload     = {res_sum, res_tag, res_error};
    previous_request_valid   = (fill_req_valid === 1'b1);
    previous_request_fire    = request_fire;
    previous_request_payload = {fill_req_surface, fill_req_x, fill_req_y};
  endfunction

  function automatic void process_command();
    if (!cmd_fire) return;
    if (command_queue.size() == 0 || cmd_data !== command_queue[0].command) begin
      fail("bench: accepted command is not the one at the head of the queue");
      return;
    end
    model_accept(cmd_data, command_queue[0]);
    void'(command_queue.pop_front());
  endfunction

  function automatic void process_request();
    expected_request_t expected;
    int                fill;
    int                latency;
    if (!request_fire) return;
    fill = -1;
    if (fill_req_x[2:0] != 3'b000) fail($sformatf("fill_req_x 0x%04h has bits 2:0 set", fill_req_x));

    // An open fill that is next but not requested was found resident
    while (expected_requests.size() > 0 && open_buffer_of(expected_requests[0].fill) >= 0 &&
           {fill_req_surface, fill_req_x, fill_req_y} !== {expected_requests[0].surface, expected_requests[0].x, expected_requests[0].y}) begin
      settle_open_fill(open_buffer_of(expected_requests[0].fill), 0);
    end
    if (expected_requests.size() == 0 ||
        {fill_req_surface, fill_req_x, fill_req_y} !== {expected_requests[0].surface, expected_requests[0].x, expected_requests[0].y}) begin
      check_second_tag(fill_req_surface, fill_req_x, fill_req_y);
    end
    if (expected_requests.size() == 0) begin
      fail($sformatf("unexpected fill request: surface 0x%02h x 0x%04h y 0x%04h", fill_req_surface, fill_req_x, fill_req_y));
    end else begin
      expected = expected_requests.pop_front();
      fill     = expected.fill;
      if (open_buffer_of(fill) >= 0) settle_open_fill(open_buffer_of(fill), 1);
      fill_requests_left[fill % FILL_SLOTS]--;
      if (fill_req_surface !== expected.surface || fill_req_x !== expected.x || fill_req_y !== expected.y) begin
        fail($sformatf("fill request surface 0x%02h x 0x%04h y 0x%04h, expected surface 0x%02h x 0x%04h y 0x%04h",
                       fill_req_surface, fill_req_x, fill_req_y, expected.surface, expected.x, expected.y));
      end
      requests_checked++;
    end
    latency = random_range(STREAM_LATENCY, cache_latency_min, cache_latency_max);
    if (latency < 1) latency = 1;
    cache_queue.push_back('{surface:     fill_req_surface,
                            x:           fill_req_x,
                            y:           fill_req_y,
                            ready_cycle: cycle + latency,
                            serial:      request_serial,
                            fill:        fill});
    request_serial++;
    counts[COUNT_FILL]++;
    note_count_event();
  endfunction

  function automatic void process_return();
    cache_entry_t entry;
    if (!return_fire) return;
    last_progress_cycle = cycle;
    if (cache_queue.size() == 0) begin
      fail("bench: a return was accepted with no request outstanding");
      return;
    end
    entry = cache_queue.pop_front();
    if (fill_rsp_error) begin
      fill_errors_seen++;
      last_error_return_cycle = cycle;
      last_error_return_phase = aclk;
      last_error_return_x     = entry.x;
      last_error_return_y     = entry.y;
      expected_status    = expected_status | STATUS_FILL_ERROR;
      status_event_cycle = cycle;
      irq_event_cycle    = cycle;
      if (entry.fill >= 0) model_fill_error(entry.fill);
    end
  endfunction

  function automatic int fill_used(int fill);
    if (fill >= 0 && fill_resident_on[fill % FILL_SLOTS] >= 0) return fill_resident_on[fill % FILL_SLOTS];
    return fill;
  endfunction

  function automatic void process_result();
    expected_result_t expected;
    logic             expected_error;
    logic [127:0]     expected_sums;
    int               ref_fill;
    int               tgt_fill;
    if (res_valid === 1'b1 && expected_results.size() > 0 && expected_results[0].visible_cycle < 0) begin
      expected_results[0].visible_cycle = cycle;
    end
    if (!res_fire) return;
    counts[COUNT_RESULT]++;
    note_count_event();
    if (expected_results.size() == 0) begin
      fail($sformatf("unexpected result: tag 0x%04h error %b", res_tag, res_error));
      return;
    end
    expected = expected_results.pop_front();
    for (int b = 0; b < 2; b++) begin
      if (open_fill[b] >= 0 && (open_fill[b] == expected.ref_fill || open_fill[b] == expected.tgt_fill)) settle_open_fill(b, 0);
    end
    if (expected.ref_fill >= 0 && expected.ref_allocated) fill_owner_queued[expected.ref_fill % FILL_SLOTS] = 0;
    if (expected.tgt_fill >= 0 && expected.tgt_allocated) fill_owner_queued[expected.tgt_fill % FILL_SLOTS] = 0;
    ref_fill = fill_used(expected.ref_fill);
    tgt_fill = fill_used(expected.tgt_fill);
    if ((ref_fill >= 0 && fill_requests_left[ref_fill % FILL_SLOTS] > 0) ||
        (tgt_fill >= 0 && fill_requests_left[tgt_fill % FILL_SLOTS] > 0)) begin
      fail($sformatf("result with tag 0x%04h came before every fill request of its footprints", res_tag));
    end
    expected_error = expected.format_error
                   || (ref_fill >= 0 && fill_failed[ref_fill % FILL_SLOTS])
                   || (tgt_fill >= 0 && fill_failed[tgt_fill % FILL_SLOTS]);
    expected_sums  = expected_error ? '0 : expected.sums;
    if (expected.has_record) begin
      if (expected.record_error !== expected_error || expected.record_sums !== expected_sums) begin
        if (expected.record_index >= 0) begin
          fail($sformatf("case record %0d disagrees with the texel model: record error %b sums %h, model error %b sums %h",
                         expected.record_index, expected.record_error, expected.record_sums, expected_error, expected_sums));
        end else begin
          fail($sformatf("bench: stated result error %b sums %h disagrees with the texel model: error %b sums %h",
                         expected.record_error, expected.record_sums, expected_error, expected_sums));
        end
      end
      expected_error = expected.record_error;
      expected_sums  = expected.record_sums;
    end
    if (res_tag !== expected.command.tag || res_error !== expected_error || res_sum !== expected_sums) begin
      fail($sformatf("result tag 0x%04h error %b sums %h, expected tag 0x%04h error %b sums %h (command %h, surfaces 0x%02h 0x%02h)",
                     res_tag, res_error, res_sum, expected.command.tag, expected_error, expected_sums,
                     expected.command, expected.ref_surface, expected.tgt_surface));
    end
    results_checked++;
    last_result_latency = expected.visible_cycle - expected.accept_cycle;
    last_result_sums    = res_sum;
    last_result_error   = res_error;
    if (collect_results) begin
      result_cycles.push_back(cycle);
      result_log.push_back({res_error, res_tag, res_sum});
    end
  endfunction

  function automatic void sample_axi();
    bit responses_free;
    bit responses_open;
    aw_fire = 0;
    w_fire  = 0;
    b_fire  = 0;
    ar_fire = 0;
    r_fire  = 0;
    if (axi_quiet || !axi_started) begin
      if (axi_quiet && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
                        s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0 || irq !== 1'b0)) begin
        fail($sformatf("AXI outputs not 0 at an aclk edge from E3 to R2: awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq));
      end
      if (axi_quiet) begin
        if (clear_counters_pending) fail("bench timing: AXI reset during a CLEAR_COUNTERS write");
        shadow_ref_surface = 8'h00;
        shadow_tgt_surface = 8'h01;
        shadow_irq_enable  = 2'b00;
        irq_event_cycle    = cycle;
        tag_write_open     = 0;
      end
      write_outstanding  = 0;
      read_outstanding   = 0;
      write_address_seen = 0;
      write_data_seen    = 0;
      expect_bvalid      = 0;
      expect_rvalid      = 0;
      previous_bvalid    = 0;
      previous_b_fire    = 0;
      previous_rvalid    = 0;
      previous_r_fire    = 0;
      axi_responses_cut  = 0;
      return;
    end

    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq})) begin
      fail($sformatf("unknown AXI control output: awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq));
    end
    aw_fire = (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1);
    w_fire  = (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1);
    b_fire  = (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1);
    ar_fire = (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1);
    r_fire  = (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1);
    axi_fire_history[(cycle / 2) % 4] = {r_fire, b_fire, ar_fire, aw_fire && w_fire};
    if (!test_mode && !axi_pin && axi_low_run < 2) begin
      if (axi_low_run == 0) axi_reset_fires = '{4'b0000, 4'b0000};
      axi_reset_fires[axi_low_run] = {r_fire, b_fire, ar_fire, aw_fire && w_fire};
      axi_edge_transfers[0] += int'(aw_fire && w_fire);
      axi_edge_transfers[1] += int'(ar_fire);
      axi_edge_transfers[2] += int'(b_fire);
      axi_edge_transfers[3] += int'(r_fire);
    end

    // RVALID and BVALID are 0 from the fall of aresetn, so a held beat or
    // response is dropped and no r or b transfer completes at E1 or E2. At
    // an edge that the pin falls exactly on, either level may be seen. A
    // read or write in flight then ends without its transfer, and one
    // accepted at E1 ends at E2.
    responses_free = (aresetn_change_time == $realtime && aresetn_before === 1'b1);
    responses_open = !axi_responses_cut && !responses_free;
    if (axi_responses_cut && !responses_free) begin
      axi_cut_edges++;
      read_outstanding  = 0;
      write_outstanding = 0;
      if ({s_axi_rvalid, s_axi_bvalid} !== 2'b00) begin
        fail($sformatf("AXI reset: s_axi_rvalid %b s_axi_bvalid %b at aclk edge %0d after aresetn fell, before E3; both must be 0 from the fall of the pin, so no r or b transfer completes at E1 or E2",
                       s_axi_rvalid, s_axi_bvalid, axi_cut_edges));
      end
    end

    // Write channel rules
    if (s_axi_awready !== s_axi_wready) fail("s_axi_awready and s_axi_wready differ");
    if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid)) fail("s_axi_awready is 1 without both write valids");
    if (s_axi_awready === 1'b1 && s_axi_bvalid === 1'b1) fail("write accepted while a write response is pending");
    if (s_axi_awready === 1'b1 && write_outstanding) fail("second write accepted before the first response");
    if (responses_open && expect_bvalid && s_axi_bvalid !== 1'b1) fail("write response did not follow in the cycle after the write handshake");
    if (responses_open && previous_bvalid && !previous_b_fire && s_axi_bvalid !== 1'b1) fail("s_axi_bvalid fell before its handshake");
    if (s_axi_bvalid === 1'b1 && !write_outstanding) fail("s_axi_bvalid without an accepted write");
    if (s_axi_bvalid === 1'b1 && s_axi_bresp !== 2'b00) fail($sformatf("s_axi_bresp is %b", s_axi_bresp));

    // Read channel rules
    if (ar_fire && s_axi_rvalid === 1'b1) fail("read accepted while read data is pending");
    if (ar_fire && read_outstanding && !r_fire) fail("second read accepted before the first data transfer");
    if (responses_open && expect_rvalid && s_axi_rvalid !== 1'b1) fail("read data did not follow in the cycle after the read handshake");
    if (responses_open && previous_rvalid && !previous_r_fire) begin
      if (s_axi_rvalid !== 1'b1) fail("s_axi_rvalid fell before its handshake");
      else if (s_axi_rdata !== previous_rdata) fail("s_axi_rdata changed while waiting for s_axi_rready");
    end
    if (s_axi_rvalid === 1'b1 && !read_outstanding) fail("s_axi_rvalid without an accepted read");
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) fail("unknown s_axi_rdata while s_axi_rvalid is 1");
    if (s_axi_rvalid === 1'b1 && s_axi_rresp !== 2'b00) fail($sformatf("s_axi_rresp is %b", s_axi_rresp));

    // A read in the same cycle as a write returns the old value
    if (r_fire) begin
      check_read(s_axi_rdata);
      read_outstanding  = 0;
      last_r_fire_cycle = cycle;
    end
    if (ar_fire) begin
      expect_read(s_axi_araddr);
      read_outstanding   = 1;
      last_ar_fire_cycle = cycle;
    end
    if (aw_fire) begin
      write_address      = s_axi_awaddr;
      write_address_seen = 1;
      last_aw_fire_cycle = cycle;
    end
    if (w_fire) begin
      write_data        = s_axi_wdata;
      write_strobe      = s_axi_wstrb;
      write_data_seen   = 1;
      last_w_fire_cycle = cycle;
    end
    if (write_address_seen && write_data_seen) begin
      apply_register_write(write_address, write_data, write_strobe);
      write_address_seen = 0;
      write_data_seen    = 0;
      write_outstanding  = 1;
    end
    if (b_fire) begin
      write_outstanding = 0;
      last_b_fire_cycle = cycle;
      last_bresp        = s_axi_bresp;
      if (tag_write_open) begin
        tag_write_open = 0;
        tag_write_end  = cycle;
      end
      if (clear_counters_pending) begin
        clear_counters_pending = 0;
        counter_clear_open     = 0;
        for (int i = 0; i < 4; i++) counts[i] = 0;
        counter_check_after = cycle + 1;
      end
    end

    // irq follows STATUS and IRQ_ENABLE once both have settled
    if (cycle - irq_event_cycle > 8 && !status_unknown && irq !== |(expected_status & shadow_irq_enable)) begin
      fail($sformatf("irq is %b with STATUS %b and IRQ_ENABLE %b", irq, expected_status, shadow_irq_enable));
    end

    expect_bvalid   = aw_fire;
    expect_rvalid   = ar_fire;
    previous_bvalid = (s_axi_bvalid === 1'b1);
    previous_b_fire = b_fire;
    previous_rvalid = (s_axi_rvalid === 1'b1);
    previous_r_fire = r_fire;
    previous_rdata  = s_axi_rdata;
  endfunction

  always @(posedge clk) begin : edge_monitor
    bit aclk_edge;
    aclk_edge  = (aclk === 1'b1);
    core_pin   = ((rst_n_change_time == $realtime) ? rst_n_before : rst_n) === 1'b1;
    if (core_undecided && cycle == core_edge_change_cycle + 2) decide_core_edge();
    if (aclk_edge) begin
      axi_pin = ((aresetn_change_time == $realtime) ? aresetn_before : aresetn) === 1'b1;
      if (axi_undecided && cycle == axi_edge_change_cycle + 4) decide_axi_edge();
    end
    core_quiet = core_in_reset();
    if (core_quiet) core_started = 1;
    if (aclk_edge) begin
      axi_quiet = axi_in_reset();
      if (axi_quiet) axi_started = 1;
    end

    // Tag clears of a register write land before this edge's command, and
    // the AXI reset clears the tags at every clk edge while it holds.
    for (int b = 0; b < 2; b++) begin
      if (tag_clear_cycle[b] == cycle || axi_in_reset()) clear_tags(b);
    end

    sample_core();
    if (aclk_edge) sample_axi();

    process_command();
    process_request();
    process_return();
    process_result();

    for (int i = 0; i < 4; i++) count_history[cycle % 8][i] = counts[i];

    // Synchronizers
    core_stage2 = core_stage1;
    core_stage1 = core_pin;
    if (core_edges < 1000) core_edges++;
    if (core_pin) core_low_run = 0;
    else if (core_low_run < 1000) core_low_run++;
    if (cycle == core_edge_change_cycle + 1 && core_stage1 != core_stage2) core_undecided = 1;
    if (aclk_edge) begin
      axi_stage2 = axi_stage1;
      axi_stage1 = axi_pin;
      if (axi_edges < 1000) axi_edges++;
      if (axi_pin) axi_low_run = 0;
      else if (axi_low_run < 1000) axi_low_run++;
      if (cycle == axi_edge_change_cycle + 2 && axi_stage1 != axi_stage2) axi_undecided = 1;
    end
  end

  // ==========================================================================
  // Reset assertion checks
  // ==========================================================================
  // A change at an edge made with a nonblocking assignment is meant to land
  // after the synchronizer has sampled, as a pin that the flip-flop takes
  // one edge later. The simulator's scheduling decides whether it does, and
  // the model accepts either.
  task automatic set_core_reset(input logic level, input bit after_sample = 0);
    if ($realtime == clk_edge_time) begin
      if (core_undecided || cycle - core_edge_change_cycle < 4) fail("bench timing: rst_n changed at an edge before the last change was decided");
      core_edge_change_cycle = cycle;
    end
    rst_n_before      = rst_n;
    rst_n_change_time = $realtime;
    if (after_sample) rst_n <= level;
    else              rst_n = level;
  endtask

  task automatic set_axi_reset(input logic level, input bit after_sample = 0);
    if ($realtime == aclk_edge_time) begin
      if (axi_undecided || cycle - axi_edge_change_cycle < 8) fail("bench timing: aresetn changed at an edge before the last change was decided");
      axi_edge_change_cycle = cycle;
    end
    aresetn_before      = aresetn;
    aresetn_change_time = $realtime;
    if (after_sample) aresetn <= level;
    else              aresetn = level;
  endtask

  // In test mode the pins mask the handshake outputs at once
  always @(negedge rst_n) begin : core_reset_assertion
    core_reset_count++;
    if (test_mode) begin
      #0.001;
      if (cmd_ready !== 1'b0 || res_valid !== 1'b0 || fill_req_valid !== 1'b0 || fill_rsp_ready !== 1'b0) begin
        fail($sformatf("test mode: core handshake outputs not 0 right after rst_n fell: cmd_ready %b res_valid %b fill_req_valid %b fill_rsp_ready %b",
                       cmd_ready, res_valid, fill_req_valid, fill_rsp_ready));
      end
    end
  end

  always @(negedge aresetn) begin : axi_reset_assertion
    axi_reset_count++;
    axi_responses_cut = 1;
    axi_cut_edges     = 0;
    if (clear_counters_pending) fail("bench timing: aresetn asserted during a CLEAR_COUNTERS write");
    if (test_mode) begin
      #0.001;
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
          s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0 || irq !== 1'b0) begin
        fail($sformatf("test mode: AXI outputs not 0 right after aresetn fell: awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq));
      end
    end
  end

  // Outputs are 0 from just after E2 until R2, checked 1 ps after every
  // edge and at every rise in between.
  always @(posedge clk) begin : reset_mask_check
    #0.001;
    if (core_in_reset() && {cmd_ready, res_valid, fill_req_valid, fill_rsp_ready} !== 4'b0000) begin
      fail($sformatf("core handshake outputs not 0 after E2 of a core reset: cmd_ready %b res_valid %b fill_req_valid %b fill_rsp_ready %b",
                     cmd_ready, res_valid, fill_req_valid, fill_rsp_ready));
    end
    if (axi_in_reset() && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq} !== 6'b000000) begin
      fail($sformatf("AXI outputs not 0 after E2 of an AXI reset: awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq));
    end
  end

  // RVALID and BVALID fall with aresetn, with no clock edge, and stay 0
  // while it is low, in test mode too
  always @(aresetn or s_axi_rvalid or s_axi_bvalid) begin : axi_response_reset_check
    #0.001;
    if (aresetn === 1'b0 && {s_axi_rvalid, s_axi_bvalid} !== 2'b00) begin
      fail($sformatf("AXI reset: s_axi_rvalid %b s_axi_bvalid %b with aresetn 0, %0d ps after it fell; both must be 0 from the fall of the pin until it rises",
                     s_axi_rvalid, s_axi_bvalid, longint'(($realtime - aresetn_change_time) * 1000.0)));
    end
  end

  always @(posedge cmd_ready or posedge res_valid or posedge fill_req_valid or posedge fill_rsp_ready) begin
    #0.001;
    if (core_in_reset() && {cmd_ready, res_valid, fill_req_valid, fill_rsp_ready} !== 4'b0000) begin
      fail("a core handshake output rose in a core reset");
    end
  end

  always @(posedge s_axi_awready or posedge s_axi_wready or posedge s_axi_bvalid or
           posedge s_axi_arready or posedge s_axi_rvalid or posedge irq) begin
    #0.001;
    if (axi_in_reset() && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq} !== 6'b000000) begin
      fail("an AXI output rose in an AXI reset");
    end
  end

  // fill_rsp_ready and irq come from flip-flops and the synchronizers, so
  // they move only on their clock edge, or on the reset pin in test mode.
  always @(fill_rsp_ready) begin
    if (core_edges > 0 && $realtime != clk_edge_time && !(test_mode && $realtime == rst_n_change_time)) begin
      fail("fill_rsp_ready changed away from a clk edge");
    end
  end

  always @(irq) begin
    if (axi_edges > 0 && $realtime != aclk_edge_time && !(test_mode && $realtime == aresetn_change_time)) begin
      fail("irq changed away from an aclk rising edge");
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin : watchdog
    forever begin
      @(posedge clk);
      if (cycle > watchdog_limit) begin
        fatal($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_limit));
      end
      if (rst_n === 1'b1 && (expected_results.size() > 0 || command_queue.size() > 0 || cache_queue.size() > 0)
          && cycle - last_progress_cycle > 4000) begin
        fatal($sformatf("watchdog: no transfer for 4000 cycles with %0d results, %0d commands and %0d returns outstanding",
                        expected_results.size(), command_queue.size(), cache_queue.size()));
      end
    end
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================
  bit          axi_write_ok = 0;
  bit          axi_read_ok = 0;
  logic [31:0] axi_read_value = '0;

  task automatic axi_drop_write();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
  endtask

  task automatic axi_drop_read();
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  task automatic axi_write_timed(
    input logic [11:0] address,
    input logic [31:0] data,
    input logic [3:0]  strobe,
    input int          address_delay,
    input int          data_delay,
    input int          response_delay
  );
    int reset_mark;
    int cycles;
    bit address_done;
    bit data_done;
    align_aclk();
    reset_mark   = axi_reset_count;
    axi_write_ok = 0;
    address_done = 0;
    data_done    = 0;
    s_axi_bready = (response_delay == 0);
    cycles       = 0;
    while (!(address_done && data_done)) begin
      if (!address_done && cycles >= address_delay) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = address;
      end
      if (!data_done && cycles >= data_delay) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata  = data;
        s_axi_wstrb  = strobe;
      end
      astep();
      cycles++;
      if (axi_reset_count != reset_mark || aresetn !== 1'b1) begin
        axi_drop_write();
        return;
      end
      if (aw_fire) begin
        address_done  = 1;
        s_axi_awvalid = 1'b0;
      end
      if (w_fire) begin
        data_done    = 1;
        s_axi_wvalid = 1'b0;
      end
      if (cycles > 200) begin
        fail($sformatf("AXI write to 0x%03h not accepted within 200 aclk cycles", address));
        axi_drop_write();
        return;
      end
    end
    cycles = 0;
    forever begin
      if (cycles >= response_delay) s_axi_bready = 1'b1;
      astep();
      cycles++;
      if (axi_reset_count != reset_mark || aresetn !== 1'b1) begin
        axi_drop_write();
        return;
      end
      if (b_fire) break;
      if (cycles > 200 + response_delay) begin
        fail($sformatf("no write response for 0x%03h within 200 aclk cycles", address));
        axi_drop_write();
        return;
      end
    end
    s_axi_bready = 1'b0;
    axi_write_ok = 1;
  endtask

  task automatic axi_read_timed(input logic [11:0] address, input int address_delay, input int data_delay);
    int reset_mark;
    int cycles;
    align_aclk();
    reset_mark   = axi_reset_count;
    axi_read_ok  = 0;
    s_axi_rready = (data_delay == 0);
    cycles       = 0;
    forever begin
      if (cycles >= address_delay) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = address;
      end
      astep();
      cycles++;
      if (axi_reset_count != reset_mark || aresetn !== 1'b1) begin
        axi_drop_read();
        return;
      end
      if (ar_fire) begin
        s_axi_arvalid = 1'b0;
        break;
      end
      if (cycles > 200 + address_delay) begin
        fail($sformatf("AXI read of 0x%03h not accepted within 200 aclk cycles", address));
        axi_drop_read();
        return;
      end
    end
    cycles = 0;
    forever begin
      if (cycles >= data_delay) s_axi_rready = 1'b1;
      astep();
      cycles++;
      if (axi_reset_count != reset_mark || aresetn !== 1'b1) begin
        axi_drop_read();
        return;
      end
      if (r_fire) break;
      if (cycles > 200 + data_delay) begin
        fail($sformatf("no read data for 0x%03h within 200 aclk cycles", address));
        axi_drop_read();
        return;
      end
    end
    s_axi_rready   = 1'b0;
    axi_read_value = last_read_data;
    axi_read_ok    = 1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    axi_write_timed(address, data, strobe, 0, 0, 0);
    if (!axi_write_ok) fail($sformatf("AXI write to 0x%03h did not complete", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    axi_read_timed(address, 0, 0);
    if (!axi_read_ok) fail($sformatf("AXI read of 0x%03h did not complete", address));
    data = axi_read_value;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  // ==========================================================================
  // Test helpers
  // ==========================================================================
  function automatic void send(command_t command, int gap = 0);
    command_queue.push_back('{command:      command,
                              gap:          gap,
                              not_before:   0,
                              has_record:   1'b0,
                              record_error: 1'b0,
                              record_sums:  '0,
                              record_index: -1});
  endfunction

  function automatic void send_expecting(command_t command, logic error, logic [127:0] sums, int index);
    command_queue.push_back('{command:      command,
                              gap:          0,
                              not_before:   0,
                              has_record:   1'b1,
                              record_error: error,
                              record_sums:  sums,
                              record_index: index});
  endfunction

  function automatic void send_not_before(command_t command, longint first_cycle);
    command_queue.push_back('{command:      command,
                              gap:          0,
                              not_before:   first_cycle,
                              has_record:   1'b0,
                              record_error: 1'b0,
                              record_sums:  '0,
                              record_index: -1});
  endfunction

  function automatic bit bench_idle();
    return command_queue.size() == 0 && cmd_valid !== 1'b1 && expected_results.size() == 0 &&
           expected_requests.size() == 0 && cache_queue.size() == 0 && fill_rsp_valid !== 1'b1;
  endfunction

  task automatic wait_idle(input int timeout = 20000);
    int waited;
    waited = 0;
    while (!bench_idle()) begin
      step();
      waited++;
      if (waited > timeout) begin
        fatal($sformatf("timed out after %0d cycles with %0d commands queued, %0d results, %0d requests and %0d returns outstanding",
                        timeout, command_queue.size(), expected_results.size(), expected_requests.size(), cache_queue.size()));
      end
    end
  endtask

  task automatic wait_accepted(input int timeout = 20000);
    int waited;
    waited = 0;
    while (command_queue.size() != 0 || cmd_valid === 1'b1) begin
      step();
      waited++;
      if (waited > timeout) fatal("timed out waiting for commands to be accepted");
    end
  endtask

  // Commands are held around the write so that no command is accepted
  // while the outcome of the write is still open.
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    wait_accepted();
    command_hold = 1;
    step();
    axi_write(address, data, strobe);
    step();
    command_hold = 0;
  endtask

  task automatic check_counters(input string where);
    logic [31:0] value;
    wait_idle();
    step(8);
    axi_read(REG_CMD_COUNT, value);
    if (value !== counts[COUNT_CMD]) fail($sformatf("%s: CMD_COUNT %0d, expected %0d", where, value, counts[COUNT_CMD]));
    axi_read(REG_RESULT_COUNT, value);
    if (value !== counts[COUNT_RESULT]) fail($sformatf("%s: RESULT_COUNT %0d, expected %0d", where, value, counts[COUNT_RESULT]));
    axi_read(REG_FILL_COUNT, value);
    if (value !== counts[COUNT_FILL]) fail($sformatf("%s: FILL_COUNT %0d, expected %0d", where, value, counts[COUNT_FILL]));
    axi_read(REG_HIT_COUNT, value);
    if (value !== counts[COUNT_HIT]) fail($sformatf("%s: HIT_COUNT %0d, expected %0d", where, value, counts[COUNT_HIT]));
  endtask

  task automatic check_status(input logic [1:0] expected, input string where);
    logic [31:0] value;
    step(10);
    axi_read(REG_STATUS, value);
    if (value !== {30'b0, expected}) fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", where, value, {30'b0, expected}));
  endtask

  task automatic check_irq(input logic expected, input string where);
    step(10);
    if (irq !== expected) fail($sformatf("%s: irq %b, expected %b", where, irq, expected));
  endtask

  // From a test point, a reset pin changes at the given fraction of the
  // domain's clock cycle, clear of both edges, so that E1 or R1 is the next
  // rising edge of that clock. The fraction must lie after the test point.
  task automatic core_reset_pin(input logic level, input real fraction, output longint first_edge);
    wait_fraction(fraction, period_ns);
    set_core_reset(level);
    first_edge = cycle + 1;
  endtask

  task automatic axi_reset_pin(input logic level, input real fraction, output longint first_edge);
    align_aclk();
    wait_fraction(fraction, 2.0 * period_ns);
    set_axi_reset(level);
    first_edge = (aclk === 1'b1) ? cycle + 2 : cycle + 1;
  endtask

  // The pin changes exactly at the next rising edge of the domain's clock,
  // which may take it or leave it to the edge after. The given edge is the
  // earlier one, and the model decides two edges later.
  task automatic core_reset_pin_at_edge(input logic level, input bit after_sample, output longint first_edge);
    @(posedge clk);
    set_core_reset(level, after_sample);
    first_edge = cycle;
  endtask

  task automatic axi_reset_pin_at_edge(input logic level, input bit after_sample, output longint first_edge);
    @(posedge aclk);
    set_axi_reset(level, after_sample);
    first_edge = cycle;
  endtask

  // A write and a read whose valids wait across the release of an AXI
  // reset. The read is accepted at R3, and the write at R4, because its
  // ready rises one cycle after the port first sees both valids. A release
  // exactly at an aclk edge moves both by the lag that the model decides.
  task automatic axi_access_at_release(
    input  logic [11:0] write_address,
    input  logic [31:0] write_value,
    input  logic [11:0] read_address,
    input  real         fraction,
    output logic [31:0] read_value,
    input  bit          at_edge = 0,
    input  bit          after_sample = 0
  );
    longint release_edge;
    bit     wrote;
    bit     read;
    bit     responded;
    align_aclk();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = write_address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = write_value;
    s_axi_wstrb   = 4'hF;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = read_address;
    s_axi_rready  = 1'b1;
    if (at_edge) axi_reset_pin_at_edge(1'b1, after_sample, release_edge);
    else         axi_reset_pin(1'b1, fraction, release_edge);
    wrote     = 0;
    read      = 0;
    responded = 0;
    for (int t = 0; t < 12 && !(wrote && read && responded); t++) begin
      astep();
      if (aw_fire) begin
        wrote         = 1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
      end
      if (ar_fire) s_axi_arvalid = 1'b0;
      if (b_fire) responded = 1;
      if (r_fire) begin
        read       = 1;
        read_value = last_read_data;
      end
    end
    axi_drop_write();
    axi_drop_read();
    if (!(wrote && read && responded)) fail("AXI write and read waiting across the release of an AXI reset did not complete");
    if (at_edge) release_edge = release_edge + 2 * axi_edge_lag;
    $display("AXI reset released: read accepted at aclk edge R%0d, write at R%0d",
             (last_ar_fire_cycle - release_edge) / 2 + 1, (last_aw_fire_cycle - release_edge) / 2 + 1);
    if (last_ar_fire_cycle != release_edge + 4) fail("AXI read waiting across the release not accepted at R3");
    if (last_aw_fire_cycle != release_edge + 6) fail("AXI write waiting across the release not accepted at R4");
  endtask

  task automatic reset_both();
    #0.1;
    set_core_reset(1'b0);
    set_axi_reset(1'b0);
    step(8);
    set_core_reset(1'b1);
    set_axi_reset(1'b1);
    step(10);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  `include "baeza_bms_tests.svh"
  `include "baeza_bms_deep_tests.svh"

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    seed_random(seed);
    for (int b = 0; b < 2; b++) begin
      last_half[b]    = 1;
      failed_cycle[b] = -100;
      failed_fill[b]  = -1;
      for (int h = 0; h < 2; h++) allocation_pointer[b][h] = 0;
      for (int t = 0; t < BUFFER_SLOTS; t++) begin
        tag_valid[b][t] = 0;
        tag_fill[b][t]  = -1;
      end
    end
    for (int i = 0; i < 4; i++) counts[i] = 0;
    $display("run %s seed %0d clk period %0d ps", test_name, seed, period_ps);

    reset_both();
    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "corners":     test_corners();
      "cases":       test_cases();
      "surfaces":    test_surfaces();
      "errors":      test_errors();
      "review_cases": review_cases();
      "axi":         test_axi();
      "reset_core":  test_reset_core();
      "reset_axi": begin
        test_reset_axi();
        test_reset_axi_hold();
      end
      "resets": begin
        test_reset_core();
        test_reset_axi();
        test_reset_axi_hold();
      end
      "reset_edges": test_reset_edges();
      "reset_axi_hold": test_reset_axi_hold();
      "deep":        test_deep("");
      default: begin
        if (test_name.len() > 5 && test_name.substr(0, 4) == "deep_") test_deep(test_name.substr(5, test_name.len() - 1));
        else                                                          fail($sformatf("unknown test %s", test_name));
      end
    endcase

    check_counters("end of run");
    if (results_checked == 0) fail("no result was checked");
    $display("checked %0d results and %0d fill requests, %0d fill errors, %0d format errors, %0d cycles",
             results_checked, requests_checked, fill_errors_seen, format_errors_seen, cycle);
    $display("%0d footprints resident at acceptance, %0d counter reads while the count moved",
             hits_seen, counter_reads_while_counting);
    if (DEEP_PART) begin
      $display("%0d allocations into a slot used before, %0d of them while a queued command still had to read the old footprint",
               slot_replacements, replacements_while_read);
    end
    report_id_reads();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else                  $display("BENCH FAIL");
    $finish;
  end

endmodule
