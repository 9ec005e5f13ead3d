// ============================================================================
// bms_valid_reset_miter.sv
// Footprint buffer against its copy without the read-valid reset
// ============================================================================

`ifdef BMS_DEEP_BUFFER
`define MITER_ADDRESS_BITS 8
`else
`define MITER_ADDRESS_BITS 6
`endif

// Both copies take the same inputs and SRAM read data and start from any
// state, the mutant's output_valid included. The buffer's outputs and the
// SRAM pins must agree once the first core reset has lasted two edges.
// The buffer's inputs are free, so the proof holds for whatever the rest
// of the block drives.
module bms_valid_reset_miter #(
  parameter int ADDRESS_BITS    = `MITER_ADDRESS_BITS,
  parameter int MIN_RESET_EDGES = 2
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    scan_mode,
  input logic                    stall,
  input logic                    read_valid,
  input logic                    read_half,
  input logic [ADDRESS_BITS-1:0] read_addr_even,
  input logic [ADDRESS_BITS-1:0] read_addr_odd,
  input logic                    read_first_odd,
  input logic                    read_first_held,
  input logic [2:0]              read_shift,
  input logic                    write_valid,
  input logic                    write_half,
  input logic [1:0]              write_banks,
  input logic [ADDRESS_BITS-1:0] write_addr,
  input logic [511:0]            write_data,
  input logic [3:0][255:0]       ram_data
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic core_rst_n;
  logic first_reset_edge;
  logic compare;

  bms_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  bms_miter_reset #(
    .MIN_RESET_EDGES (MIN_RESET_EDGES)
  ) u_reset_rule (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .core_rst_n       (core_rst_n),
    .first_reset_edge (first_reset_edge),
    .compare          (compare)
  );

  // ==========================================================================
  // Design and mutant
  // ==========================================================================

  logic [255:0] design_first;
  logic [223:0] design_second;
  logic [255:0] mutant_first;
  logic [223:0] mutant_second;

  bms_footprint #(
    .TEXELS_PER_PASS (8),
    .ADDRESS_BITS    (ADDRESS_BITS)
  ) u_design (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .stall           (stall),
    .read_valid      (read_valid),
    .read_half       (read_half),
    .read_addr_even  (read_addr_even),
    .read_addr_odd   (read_addr_odd),
    .read_first_odd  (read_first_odd),
    .read_first_held (read_first_held),
    .read_shift      (read_shift),
    .write_valid     (write_valid),
    .write_half      (write_half),
    .write_banks     (write_banks),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .read_first      (design_first),
    .read_second     (design_second)
  );

  bms_footprint_mutant #(
    .TEXELS_PER_PASS (8),
    .ADDRESS_BITS    (ADDRESS_BITS)
  ) u_mutant (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .stall           (stall),
    .read_valid      (read_valid),
    .read_half       (read_half),
    .read_addr_even  (read_addr_even),
    .read_addr_odd   (read_addr_odd),
    .read_first_odd  (read_first_odd),
    .read_first_held (read_first_held),
    .read_shift      (read_shift),
    .write_valid     (write_valid),
    .write_half      (write_half),
    .write_banks     (write_banks),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .read_first      (mutant_first),
    .read_second     (mutant_second)
  );

  // shared read data
  assign u_design.u_half0_even.u_ram.read_word = ram_data[0];
  assign u_design.u_half0_odd.u_ram.read_word = ram_data[1];
  assign u_design.u_half1_even.u_ram.read_word = ram_data[2];
  assign u_design.u_half1_odd.u_ram.read_word = ram_data[3];
  assign u_mutant.u_half0_even.u_ram.read_word = ram_data[0];
  assign u_mutant.u_half0_odd.u_ram.read_word = ram_data[1];
  assign u_mutant.u_half1_even.u_ram.read_word = ram_data[2];
  assign u_mutant.u_half1_odd.u_ram.read_word = ram_data[3];

  // ==========================================================================
  // Comparison
  // ==========================================================================

  always_comb begin
    if (compare) begin
      // outputs
      assert (mutant_first == design_first);
      assert (mutant_second == design_second);

      // SRAM pins
      assert (u_mutant.ram_enable == u_design.ram_enable);
      assert (u_mutant.sram_write == u_design.sram_write);
      assert (u_mutant.address_even == u_design.address_even);
      assert (u_mutant.address_odd == u_design.address_odd);
      assert (u_mutant.write_bank == u_design.write_bank);

`ifndef MITER_NO_LEMMAS
      // The mutant's flag differs only after the first edge of a reset,
      // and the next edge is a reset edge too.
      assert (u_mutant.sram_enable == u_design.sram_enable);
      assert (u_mutant.access_valid == u_design.access_valid);
      assert (u_mutant.access_half == u_design.access_half);
      assert (u_mutant.access_first_odd == u_design.access_first_odd);
      assert (u_mutant.output_half == u_design.output_half);
      assert (u_mutant.output_first_odd == u_design.output_first_odd);
      assert (u_mutant.output_valid == u_design.output_valid || first_reset_edge);
      if (first_reset_edge) begin
        assert (!core_rst_n);
      end
`endif
    end
  end

endmodule

`undef MITER_ADDRESS_BITS
