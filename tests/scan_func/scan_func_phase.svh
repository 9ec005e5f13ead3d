// ============================================================================
// scan_func_phase.svh
// Scan shift and test mode exit ahead of a bench test
// ============================================================================

  // Chains of the netlist under test
  `include "scan_chains.svh"

  localparam int SCAN_EXTRA = 64;

  bit          scan_applied [SCAN_CHAINS][SCAN_MAX_LENGTH + SCAN_EXTRA];
  int unsigned scan_random_state = 32'h2545_F491;

  function automatic bit scan_random_bit();
    scan_random_state = scan_random_state ^ (scan_random_state << 13);
    scan_random_state = scan_random_state ^ (scan_random_state >> 17);
    scan_random_state = scan_random_state ^ (scan_random_state << 5);
    return scan_random_state[16];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  // The bench's aclk rises at every other clk edge, so the chain on aclk
  // takes a new bit only after an aclk edge. After its own edge t a chain
  // shows at scan_out the bit applied before its edge t - LENGTH + 1,
  // inverted when the chain inverts.
  task automatic scan_shift();
    int edges [SCAN_CHAINS];
    int total [SCAN_CHAINS];
    int checked [SCAN_CHAINS];
    int errors [SCAN_CHAINS];
    int first_error [SCAN_CHAINS];
    int cycles;
    int failed;
    bit expected;

    scan_random_state = scan_random_state ^ 32'(seed);
    cycles = 0;
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      edges[c]       = 0;
      total[c]       = SCAN_LENGTH[c] + SCAN_EXTRA;
      checked[c]     = 0;
      errors[c]      = 0;
      first_error[c] = -1;
      if (cycles < total[c] * (SCAN_ON_ACLK[c] ? 2 : 1)) cycles = total[c] * (SCAN_ON_ACLK[c] ? 2 : 1);
      scan_applied[c][0] = scan_random_bit();
      scan_in[c]         = scan_applied[c][0];
    end

    for (int k = 0; k <= cycles; k++) begin
      step();
      for (int c = 0; c < SCAN_CHAINS; c++) begin
        if (edges[c] >= total[c] || (SCAN_ON_ACLK[c] && aclk !== 1'b1)) continue;
        if (edges[c] >= SCAN_LENGTH[c] - 1) begin
          expected = scan_applied[c][edges[c] - SCAN_LENGTH[c] + 1] ^ SCAN_INVERT[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (first_error[c] < 0) first_error[c] = edges[c];
          end
        end
        edges[c]++;
        if (edges[c] < total[c]) begin
          scan_applied[c][edges[c]] = scan_random_bit();
          scan_in[c]                = scan_applied[c][edges[c]];
        end
      end
    end

    failed = 0;
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      if (errors[c] == 0 && checked[c] == total[c] - SCAN_LENGTH[c] + 1) begin
        $display("SCAN chain %0d on %s, length %0d, invert %0d: %0d bits checked, PASS",
                 c, SCAN_ON_ACLK[c] ? "aclk" : "clk", SCAN_LENGTH[c], SCAN_INVERT[c], checked[c]);
      end else begin
        $display("SCAN chain %0d on %s, length %0d, invert %0d: %0d of %0d bits wrong, first after its edge %0d, FAIL",
                 c, SCAN_ON_ACLK[c] ? "aclk" : "clk", SCAN_LENGTH[c], SCAN_INVERT[c], errors[c], checked[c], first_error[c]);
        fail($sformatf("scan chain %0d: %0d of %0d bits wrong at scan_out[%0d]", c, errors[c], checked[c], c));
        failed++;
      end
    end
    if (failed == 0) $display("SCAN PASS");
    else             $display("SCAN FAIL on %0d of %0d chains", failed, SCAN_CHAINS);
  endtask

  // ==========================================================================
  // Exit from test mode
  // ==========================================================================
  // Both resets are asserted while the chains still shift, so that no edge
  // runs the logic from the chain contents out of reset. scan_mode falls
  // only once both synchronizers hold the low pin, because the reset bypass
  // then sees 0 on both inputs and the asynchronous change reaches no
  // register.
  task automatic scan_exit();
    longint asserted;
    longint shift_off;
    longint mode_off;
    longint released;

    test_mode = 1;
    wait_fraction(0.4, period_ns);
    set_core_reset(1'b0);
    set_axi_reset(1'b0);
    asserted = cycle;
    step();
    scan_en   = 1'b0;
    shift_off = cycle;
    astep(2);
    scan_mode = 1'b0;
    test_mode = 0;
    mode_off  = cycle;

    // The functional minimum pulse, two edges of each clock, follows
    step(4);
    wait_fraction(0.4, period_ns);
    set_core_reset(1'b1);
    set_axi_reset(1'b1);
    released = cycle;
    step(10);
    $display("SCAN EXIT resets asserted after clk edge %0d, scan_en 0 after %0d, scan_mode 0 after %0d, resets released after %0d",
             asserted, shift_off, mode_off, released);
  endtask

  task automatic scan_phase();
    #0.1;
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    step();
    scan_shift();
    scan_exit();
  endtask
