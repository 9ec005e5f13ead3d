// ============================================================================
// activity_monitor.sv
// Workload counts of SRAM accesses and register loads
// ============================================================================
// Bound into the design beside the testbench, so that a bench run prints
// how many SRAM clock edges and register loads its data uses.

module bms_read_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       read_valid,
  input logic       wide,
  input logic [3:0] ref_x,
  input logic [3:0] tgt_x,
  input logic       load_square,
  input logic       ssd
);

  longint reads;
  longint ref_aligned;
  longint tgt_aligned;
  longint ref_first_unused;
  longint tgt_first_unused;
  longint ref_second_unused;
  longint tgt_second_unused;
  longint wide_reads;
  longint square_loads;
  longint sad_square_loads;
  longint cycles;

  initial begin
    reads = 0;
    ref_aligned = 0;
    tgt_aligned = 0;
    ref_first_unused = 0;
    tgt_first_unused = 0;
    ref_second_unused = 0;
    tgt_second_unused = 0;
    wide_reads = 0;
    square_loads = 0;
    sad_square_loads = 0;
    cycles = 0;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (rst_n && read_valid) begin
      reads <= reads + 1;
      wide_reads <= wide_reads + longint'(wide);
      ref_aligned <= ref_aligned + longint'(ref_x[2:0] == 3'd0);
      tgt_aligned <= tgt_aligned + longint'(tgt_x[2:0] == 3'd0);
      ref_first_unused <= ref_first_unused + longint'(ref_x[2:0]);
      tgt_first_unused <= tgt_first_unused + longint'(tgt_x[2:0]);
      ref_second_unused <= ref_second_unused + longint'(3'd7 - ref_x[2:0] + 3'(ref_x[2:0] == 3'd0));
      tgt_second_unused <= tgt_second_unused + longint'(3'd7 - tgt_x[2:0] + 3'(tgt_x[2:0] == 3'd0));
    end
    if (rst_n && load_square) begin
      square_loads <= square_loads + 1;
      sad_square_loads <= sad_square_loads + longint'(!ssd);
    end
  end

  final begin
    $display("ACTIVITY cycles %0d", cycles);
    $display("ACTIVITY reads %0d wide %0d", reads, wide_reads);
    $display("ACTIVITY reads_aligned ref %0d target %0d", ref_aligned, tgt_aligned);
    $display("ACTIVITY unused_first_texels ref %0d target %0d", ref_first_unused, tgt_first_unused);
    $display("ACTIVITY unused_second_texels ref %0d target %0d", ref_second_unused, tgt_second_unused);
    $display("ACTIVITY square_loads %0d sad %0d", square_loads, sad_square_loads);
  end

endmodule

module bms_write_monitor (
  input logic clk,
  input logic rst_n,
  input logic ref_write_valid,
  input logic tgt_write_valid,
  input logic wide,
  input logic pair,
  input logic capture_clock_enable,
  input logic fill_rsp_valid,
  input logic fill_rsp_ready
);

  longint ref_writes;
  longint tgt_writes;
  longint ref_wide_second;
  longint tgt_wide_second;
  longint capture_loads;
  longint returns;

  initial begin
    ref_writes = 0;
    tgt_writes = 0;
    ref_wide_second = 0;
    tgt_wide_second = 0;
    capture_loads = 0;
    returns = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      ref_writes <= ref_writes + longint'(ref_write_valid);
      tgt_writes <= tgt_writes + longint'(tgt_write_valid);
      ref_wide_second <= ref_wide_second + longint'(ref_write_valid && wide && pair);
      tgt_wide_second <= tgt_wide_second + longint'(tgt_write_valid && wide && pair);
      capture_loads <= capture_loads + longint'(capture_clock_enable);
      returns <= returns + longint'(fill_rsp_valid && fill_rsp_ready);
    end
  end

  final begin
    $display("ACTIVITY writes ref %0d target %0d", ref_writes, tgt_writes);
    $display("ACTIVITY wide_second_pair_writes ref %0d target %0d", ref_wide_second, tgt_wide_second);
    $display("ACTIVITY capture_loads %0d returns %0d", capture_loads, returns);
  end

endmodule

module bms_sram_monitor (
  input logic clk,
  input logic enable,
  input logic write
);

  longint reads;
  longint writes;

  initial begin
    reads = 0;
    writes = 0;
  end

  always @(posedge clk) begin
    if (enable === 1'b1) begin
      reads <= reads + longint'(write !== 1'b1);
      writes <= writes + longint'(write === 1'b1);
    end
  end

  final begin
    $display("ACTIVITY sram %m reads %0d writes %0d", reads, writes);
  end

endmodule

bind bms_sram_64x256 bms_sram_monitor u_sram_monitor (
  .clk    (clk),
  .enable (enable),
  .write  (write)
);

bind bms_compare_ctrl bms_read_monitor u_read_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .read_valid  (read_valid),
  .wide        (wide_q),
  .ref_x       (ref_x_q),
  .tgt_x       (tgt_x_q),
  .load_square (load_square),
  .ssd         (ssd)
);

bind bms_fill_seq bms_write_monitor u_write_monitor (
  .clk                  (clk),
  .rst_n                (rst_n),
  .ref_write_valid      (ref_write_valid),
  .tgt_write_valid      (tgt_write_valid),
  .wide                 (slot_wide_q[write_slot]),
  .pair                 (write_pair_q),
  .capture_clock_enable (fill_rsp_ready),
  .fill_rsp_valid       (fill_rsp_valid),
  .fill_rsp_ready       (fill_rsp_ready)
);
