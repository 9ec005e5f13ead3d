// ============================================================================
// bms_footprint.sv
// Footprint buffer: two SRAM halves and read registers
// ============================================================================

// The deep-buffer part's design file defines BMS_DEEP_BUFFER, which takes
// the 256-word SRAMs. The wrapper is chosen here rather than in a generate
// block, so that the instance names stay those of the released parts.
`ifdef BMS_DEEP_BUFFER
`define BMS_SRAM_WRAPPER bms_sram_256x256
`else
`define BMS_SRAM_WRAPPER bms_sram_64x256
`endif

module bms_footprint #(
  parameter int TEXELS_PER_PASS = 8,
  parameter int ADDRESS_BITS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,

  // read issue
  input  logic         read_valid,
  input  logic         read_half,
  input  logic [ADDRESS_BITS-1:0] read_addr_even,
  input  logic [ADDRESS_BITS-1:0] read_addr_odd,
  input  logic         read_first_odd,
  input  logic         read_first_held,
  input  logic [2:0]   read_shift,

  // write issue
  input  logic         write_valid,
  input  logic         write_half,
  input  logic [1:0]   write_banks,
  input  logic [ADDRESS_BITS-1:0] write_addr,
  input  logic [511:0] write_data,

  // read registers
  output logic [255:0] read_first,
  output logic [32*TEXELS_PER_PASS-33:0] read_second
);

  // A pass reads at most texels 0 to T-2 of the second group, so the rest
  // of that word is not registered.
  localparam int SECOND_BITS = 32 * (TEXELS_PER_PASS - 1);

  // ==========================================================================
  // Issue decode
  // ==========================================================================

  logic [1:0]      issue_read;
  logic [1:0]      issue_write;
  logic [1:0]      issue_half;
  logic [1:0]      issue_bank_write;
  logic [1:0][1:0] issue_bank;
  logic            read_second_used;
  logic            read_first_needed;
  logic [1:0]      read_banks;

  // A pass reads its second group only where the rotate takes texels from
  // it. Its first group is not read again where the previous pass of the
  // row read it as its second, since that bank's output still holds it. A
  // write stores only the groups that the fill marks as read.
  assign read_second_used = int'(read_shift) + TEXELS_PER_PASS > 8;
  assign read_first_needed = !read_first_held;
  assign read_banks[0] = read_first_odd ? read_second_used : read_first_needed;
  assign read_banks[1] = read_first_odd ? read_first_needed : read_second_used;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      issue_read[h] = read_valid && !stall && (read_half == h[0]);
      issue_write[h] = write_valid && !stall && (write_half == h[0]);
      issue_half[h] = issue_read[h] || issue_write[h];
      for (int b = 0; b < 2; b++) begin
        issue_bank[h][b] = (issue_read[h] && read_banks[b]) || (issue_write[h] && write_banks[b]);
      end
    end
  end

  assign issue_bank_write = {2{write_valid && !stall}} & write_banks;

  // one half, one operation
  always_ff @(posedge clk) begin
    if (rst_n && read_valid && write_valid && !stall) begin
      assert (read_half != write_half);
    end
  end

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  // Chip enables, write enables and the half and bank order of a read in
  // flight. The whole group holds during stall, so a read waiting in the
  // SRAM output is never lost.
  logic            control_clk;
  logic [1:0][1:0] sram_enable;
  logic [1:0]      sram_write;
  logic            access_valid;
  logic            access_half;
  logic            access_first_odd;
  logic            output_valid;
  logic            output_half;
  logic            output_first_odd;

  bms_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!stall || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write <= '0;
      access_valid <= 1'b0;
      access_half <= 1'b0;
      access_first_odd <= 1'b0;
      output_valid <= 1'b0;
      output_half <= 1'b0;
      output_first_odd <= 1'b0;
    end else begin
      sram_enable <= issue_bank;
      sram_write <= issue_write;
      access_valid <= read_valid;
      access_half <= read_half;
      access_first_odd <= read_first_odd;
      output_valid <= access_valid;
      output_half <= access_half;
      output_first_odd <= access_first_odd;
    end
  end

  // ==========================================================================
  // Address registers
  // ==========================================================================

  logic [1:0][ADDRESS_BITS-1:0] address_even;
  logic [1:0][ADDRESS_BITS-1:0] address_odd;

  for (genvar h = 0; h < 2; h++) begin : g_address
    logic       address_clk;
    logic [ADDRESS_BITS-1:0] even_word;
    logic [ADDRESS_BITS-1:0] odd_word;

    bms_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (issue_half[h] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (!rst_n) begin
        even_word <= '0;
        odd_word <= '0;
      end else if (issue_write[h]) begin
        even_word <= write_addr;
        odd_word <= write_addr;
      end else begin
        even_word <= read_addr_even;
        odd_word <= read_addr_odd;
      end
    end

    assign address_even[h] = even_word;
    assign address_odd[h] = odd_word;
  end

  // ==========================================================================
  // Write data registers
  // ==========================================================================

  // One register per bank, shared by both halves.
  logic [1:0][255:0] write_bank;

  for (genvar b = 0; b < 2; b++) begin : g_write
    logic         write_clk;
    logic [255:0] write_word;

    bms_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (issue_bank_write[b] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (!rst_n) begin
        write_word <= '0;
      end else begin
        write_word <= write_data[256*b +: 256];
      end
    end

    assign write_bank[b] = write_word;
  end

  // ==========================================================================
  // SRAM halves
  // ==========================================================================

  // An SRAM is clocked only in a cycle without stall, so its output holds
  // the last word read until the read registers take it.
  logic [1:0][1:0]   ram_enable;
  logic [1:0][255:0] data_even;
  logic [1:0][255:0] data_odd;

  assign ram_enable = sram_enable & {4{!stall}};

  `BMS_SRAM_WRAPPER u_half0_even (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable[0][0]),
    .write      (sram_write[0]),
    .address    (address_even[0]),
    .write_data (write_bank[0]),
    .read_data  (data_even[0])
  );

  `BMS_SRAM_WRAPPER u_half0_odd (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable[0][1]),
    .write      (sram_write[0]),
    .address    (address_odd[0]),
    .write_data (write_bank[1]),
    .read_data  (data_odd[0])
  );

  `BMS_SRAM_WRAPPER u_half1_even (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable[1][0]),
    .write      (sram_write[1]),
    .address    (address_even[1]),
    .write_data (write_bank[0]),
    .read_data  (data_even[1])
  );

  `BMS_SRAM_WRAPPER u_half1_odd (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable[1][1]),
    .write      (sram_write[1]),
    .address    (address_odd[1]),
    .write_data (write_bank[1]),
    .read_data  (data_odd[1])
  );

  // ==========================================================================
  // Half select and read registers
  // ==========================================================================

  logic         load_read;
  logic [255:0] half_even;
  logic [255:0] half_odd;
  logic [255:0] first_next;
  logic [SECOND_BITS-1:0] second_next;
  logic         first_clk;
  logic         second_clk;

  assign load_read = output_valid && !stall;
  assign half_even = output_half ? data_even[1] : data_even[0];
  assign half_odd = output_half ? data_odd[1] : data_odd[0];
  assign first_next = output_first_odd ? half_odd : half_even;
  assign second_next = output_first_odd ? half_even[SECOND_BITS-1:0] : half_odd[SECOND_BITS-1:0];

  bms_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load_read || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  bms_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_read || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    if (!rst_n) begin
      read_first <= '0;
    end else begin
      read_first <= first_next;
    end
  end

  always_ff @(posedge second_clk) begin
    if (!rst_n) begin
      read_second <= '0;
    end else begin
      read_second <= second_next;
    end
  end

endmodule

`undef BMS_SRAM_WRAPPER
