// ============================================================================
// scan_shift_tb.sv
// Shift a random pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, MAX_LENGTH, LENGTH and INVERT of the netlist under test
  `include "scan_chains.svh"

  localparam int EXTRA  = 128;
  localparam int CYCLES = MAX_LENGTH + EXTRA;

  logic              clk;
  logic              aclk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] applied [CYCLES];
  int                errors  [CHAINS];
  int                checked [CHAINS];
  int                first_error [CHAINS];
  int                failed;
  int                seed;

  baeza_bms dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .aclk      (aclk),
    .aresetn   (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Shift clocks, 5 ns on both domains
  // ==========================================================================

  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #2.5;
      clk = ~clk;
      aclk = ~aclk;
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // After rising edge t, scan_out holds the bit applied before edge
  // t - LENGTH + 1, inverted when the chain inverts.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      checked[c] = 0;
      first_error[c] = -1;
    end
    scan_in = '0;

    for (int t = 0; t < CYCLES; t++) begin
      applied[t] = CHAINS'($urandom);
      scan_in = applied[t];
      @(posedge clk);
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= LENGTH[c] - 1) begin
          logic expected;
          expected = applied[t - LENGTH[c] + 1][c] ^ INVERT[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (first_error[c] < 0) begin
              first_error[c] = t;
            end
          end
        end
      end
      @(negedge clk);
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0 && checked[c] > 0) begin
        $display("SCAN chain %0d length %0d invert %0d: %0d bits checked, PASS",
                 c, LENGTH[c], INVERT[c], checked[c]);
      end else begin
        $display("SCAN chain %0d length %0d invert %0d: %0d of %0d bits wrong, first after edge %0d, FAIL",
                 c, LENGTH[c], INVERT[c], errors[c], checked[c], first_error[c]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
