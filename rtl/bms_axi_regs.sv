// ============================================================================
// bms_axi_regs.sv
// AXI4-Lite slave and configuration registers
// ============================================================================

module bms_axi_regs #(
  parameter logic [15:0] BLOCK_CODE     = 16'hB000,
  parameter logic [7:0]  RTL_REVISION   = 8'h01,
  parameter logic [7:0]  METAL_REVISION = 8'h01
) (
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         response_enable,
  input  logic         scan_en,

  // AXI4-Lite
  // Address bits 1:0 and the upper write bytes are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  // core-domain levels
  input  logic [1:0]   status,
  input  logic [31:0]  command_count,
  input  logic [31:0]  result_count,
  input  logic [31:0]  request_count,
  input  logic [31:0]  hit_count,

  // configuration and clears
  output logic [7:0]   ref_surface,
  output logic [7:0]   tgt_surface,
  output logic         invalidate,
  output logic         counters_clear,
  output logic [1:0]   status_clear,
  output logic         ref_surface_written,
  output logic         tgt_surface_written
);

  localparam logic [9:0] CONTROL      = 10'h000;
  localparam logic [9:0] STATUS       = 10'h001;
  localparam logic [9:0] IRQ_ENABLE   = 10'h002;
  localparam logic [9:0] REF_SURFACE  = 10'h003;
  localparam logic [9:0] TGT_SURFACE  = 10'h004;
  localparam logic [9:0] CMD_COUNT    = 10'h005;
  localparam logic [9:0] RESULT_COUNT = 10'h006;
  localparam logic [9:0] FILL_COUNT   = 10'h007;
  localparam logic [9:0] HIT_COUNT    = 10'h008;
  localparam logic [9:0] ID           = 10'h009;

  logic        write_ready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        irq_q;
  logic [1:0]  irq_enable_q;
  logic        write_fire;
  logic        read_fire;
  logic        rvalid_next;
  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic        byte0;
  logic [31:0] read_value;

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  assign s_axi_awready = write_ready_q & rst_n;
  assign s_axi_wready = write_ready_q & rst_n;
  // The AXI standard's reset rule: RVALID and BVALID are 0 from the moment
  // aresetn falls, so they take the response enable, which follows the pin.
  // The readies and irq keep the synchronized reset.
  assign s_axi_bvalid = bvalid_q & response_enable;
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = arready_q & rst_n;
  assign s_axi_rvalid = rvalid_q & response_enable;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = 2'b00;
  assign irq = irq_q & rst_n;

  assign write_fire = s_axi_awvalid & s_axi_awready & s_axi_wvalid & s_axi_wready;
  assign read_fire = s_axi_arvalid & s_axi_arready;
  assign rvalid_next = read_fire | (rvalid_q & ~s_axi_rready);

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
      arready_q <= 1'b1;
      rvalid_q <= 1'b0;
    end else begin
      write_ready_q <= s_axi_awvalid & s_axi_wvalid & ~write_ready_q & ~bvalid_q;
      bvalid_q <= write_fire | (bvalid_q & ~s_axi_bready);
      arready_q <= ~rvalid_next;
      rvalid_q <= rvalid_next;
    end
  end

  // ==========================================================================
  // Register writes
  // ==========================================================================

  logic ref_write;
  logic tgt_write;
  logic irq_enable_write;
  logic surface_clk_ref;
  logic surface_clk_tgt;
  logic irq_enable_clk;

  assign write_word = s_axi_awaddr[11:2];
  assign byte0 = write_fire & s_axi_wstrb[0];
  assign ref_write = byte0 & (write_word == REF_SURFACE);
  assign tgt_write = byte0 & (write_word == TGT_SURFACE);
  assign irq_enable_write = byte0 & (write_word == IRQ_ENABLE);

  bms_clock_gate u_ref_gate (
    .clk         (aclk),
    .enable      (ref_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (surface_clk_ref)
  );

  always_ff @(posedge surface_clk_ref) begin
    if (!rst_n) begin
      ref_surface <= 8'h00;
    end else begin
      ref_surface <= s_axi_wdata[7:0];
    end
  end

  bms_clock_gate u_tgt_gate (
    .clk         (aclk),
    .enable      (tgt_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (surface_clk_tgt)
  );

  always_ff @(posedge surface_clk_tgt) begin
    if (!rst_n) begin
      tgt_surface <= 8'h01;
    end else begin
      tgt_surface <= s_axi_wdata[7:0];
    end
  end

  bms_clock_gate u_irq_enable_gate (
    .clk         (aclk),
    .enable      (irq_enable_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    if (!rst_n) begin
      irq_enable_q <= '0;
    end else begin
      irq_enable_q <= s_axi_wdata[1:0];
    end
  end

  // Clears and surface writes reach the core as levels one aclk period long.
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      invalidate <= 1'b0;
      counters_clear <= 1'b0;
      status_clear <= '0;
      ref_surface_written <= 1'b0;
      tgt_surface_written <= 1'b0;
    end else begin
      invalidate <= byte0 & (write_word == CONTROL) & s_axi_wdata[0];
      counters_clear <= byte0 & (write_word == CONTROL) & s_axi_wdata[1];
      status_clear <= (byte0 & (write_word == STATUS)) ? s_axi_wdata[1:0] : 2'b00;
      ref_surface_written <= ref_write;
      tgt_surface_written <= tgt_write;
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  logic rdata_clk;

  assign read_word = s_axi_araddr[11:2];

  always_comb begin
    case (read_word)
      STATUS:       read_value = {30'd0, status};
      IRQ_ENABLE:   read_value = {30'd0, irq_enable_q};
      REF_SURFACE:  read_value = {24'd0, ref_surface};
      TGT_SURFACE:  read_value = {24'd0, tgt_surface};
      CMD_COUNT:    read_value = command_count;
      RESULT_COUNT: read_value = result_count;
      FILL_COUNT:   read_value = request_count;
      HIT_COUNT:    read_value = hit_count;
`ifdef BMS_DEEP_BUFFER
      ID:           read_value = {BLOCK_CODE, RTL_REVISION, METAL_REVISION};
`else
      ID:           read_value = {BLOCK_CODE, RTL_REVISION, 8'h00};
`endif
      default:      read_value = 32'd0;
    endcase
  end

`ifndef BMS_DEEP_BUFFER
  // Metal revision field, ORed into the ID read from kept cells
  logic       id_select;
  logic [7:0] metal_revision;

  assign id_select = (read_word == ID);

  bms_metal_revision #(
    .VALUE (METAL_REVISION)
  ) u_metal_revision (
    .id_select (id_select),
    .revision  (metal_revision)
  );
`endif

  bms_clock_gate u_rdata_gate (
    .clk         (aclk),
    .enable      (read_fire | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
`ifdef BMS_DEEP_BUFFER
      rdata_q <= read_value;
`else
      rdata_q <= read_value | {24'd0, metal_revision};
`endif
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(status & irq_enable_q);
    end
  end

endmodule
