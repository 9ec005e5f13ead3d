// ============================================================================
// bms_reset_hold_tb.sv
// AXI reset synchronizer and its response enable
// ============================================================================

`timescale 1ns/1ps

module bms_reset_hold_tb;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic aresetn = 1'b1;
  logic scan_mode = 1'b0;
  logic rst_out_n;
  logic response_enable;

  int unsigned failures = 0;
  int          offsets[6] = '{1, 100, 499, 501, 1000, 1999};
  int unsigned pulses = 0;

  bms_reset_sync #(
    .RESPONSE_ENABLE (1'b1)
  ) dut (
    .clk             (aclk),
    .sample_clk      (clk),
    .rst_in_n        (aresetn),
    .scan_mode       (scan_mode),
    .rst_out_n       (rst_out_n),
    .response_enable (response_enable)
  );

  // Clocks
  // clk of 1 ns, and aclk toggled at each rising edge of clk, as at the
  // block's pins
  initial begin
    forever begin
      #0.5 clk = 1'b1;
      aclk = ~aclk;
      #0.5 clk = 1'b0;
    end
  end

  // Enable against the pin
  // From 1 ps after the pin falls until rst_out_n has been 0 and risen
  // again, the enable must stay 0.
  bit holding = 1'b0;
  bit seen_low = 1'b0;

  always @(negedge aresetn) begin
    #0.001;
    holding = 1'b1;
    seen_low = 1'b0;
  end

  always @(rst_out_n) begin
    if (holding && rst_out_n === 1'b0) seen_low = 1'b1;
    if (holding && rst_out_n === 1'b1 && seen_low) holding = 1'b0;
  end

  always @(response_enable or holding) begin
    #0.001;
    if (holding && response_enable !== 1'b0) begin
      failures++;
      $display("[%0t] FAIL enable %b while held (pin %b, rst_out_n %b)", $time, response_enable, aresetn, rst_out_n);
    end
  end

  // A late first stage
  // The synchronizer that samples the pin one edge late is made by holding
  // each first stage at its old value across one edge.
  task automatic hold_first_stages(input bit axi_late, input bit core_late);
    if (axi_late) force dut.stage1_n = 1'b1;
    if (core_late) force dut.g_response.sample1_n = 1'b1;
    @(posedge clk);
    #0.1;
    if (axi_late) release dut.stage1_n;
    if (core_late) release dut.g_response.sample1_n;
  endtask

  // One pulse: the pin falls at offset ps before the next rising edge of
  // aclk, stays low for edges rising edges of aclk and rises rise_ps after
  // the last of them
  task automatic pulse(input int offset_ps, input int edges, input int rise_ps,
                       input bit axi_late, input bit core_late);
    @(posedge aclk);
    #(1.0 * (2000 - offset_ps) / 1000.0);
    aresetn = 1'b0;
    fork
      if (axi_late || core_late) hold_first_stages(axi_late, core_late);
    join_none
    repeat (edges) @(posedge aclk);
    #(1.0 * rise_ps / 1000.0);
    aresetn = 1'b1;
    repeat (6) @(posedge aclk);
    if (holding || rst_out_n !== 1'b1 || response_enable !== 1'b1) begin
      failures++;
      $display("[%0t] FAIL after the pulse: holding %b, rst_out_n %b, enable %b", $time, holding, rst_out_n, response_enable);
    end
    pulses++;
  endtask

  initial begin
    aresetn = 1'b0;
    repeat (4) @(posedge aclk);
    aresetn = 1'b1;
    holding = 1'b0;
    repeat (4) @(posedge aclk);

    // Legal pulses, at least two edges of aclk, at offsets over one cycle
    foreach (offsets[i]) begin
      for (int late = 0; late < 4; late++) begin
        pulse(offsets[i], 2, 1, late[0], late[1]);
        pulse(offsets[i], 2, 900, late[0], late[1]);
        pulse(offsets[i], 2, 1100, late[0], late[1]);
        pulse(offsets[i], 3, 1, late[0], late[1]);
      end
    end

    if (failures == 0) $display("RESET HOLD PASS: %0d pulses", pulses);
    else $display("RESET HOLD FAIL: %0d failures in %0d pulses", failures, pulses);
    $finish;
  end


endmodule
