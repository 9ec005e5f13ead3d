// ============================================================================
// bms_tb_pkg.sv
// Testbench types, texel source and golden sums
// ============================================================================

// The deep-buffer part's RTL define selects the bench's expectation too.
// BMS_TB_DEEP_BUFFER alone sets it over the released RTL, which must fail.
`ifdef BMS_DEEP_BUFFER
`define BMS_TB_DEEP_BUFFER
`endif

package bms_tb_pkg;

  // ==========================================================================
  // Part
  // ==========================================================================
  // A metal change's design file sets the released parts' metal revision
  // for the RTL and the bench alike.
`ifdef BMS_METAL_REVISION
  localparam logic [7:0]  METAL_REVISION = `BMS_METAL_REVISION;
`else
  localparam logic [7:0]  METAL_REVISION = 8'h00;
`endif

  // BMS_TB_HALF_SLOTS gives the model fewer slots a half than the part, so
  // that the bench's check of slot reuse can be seen to fire.
`ifdef BMS_TB_DEEP_BUFFER
`ifdef BMS_TB_HALF_SLOTS
  localparam int          HALF_SLOTS = `BMS_TB_HALF_SLOTS;
`else
  localparam int          HALF_SLOTS = 8;
`endif
  localparam logic [31:0] ID_VALUE   = 32'hB001_0200;
`else
  localparam int          HALF_SLOTS = 1;
  localparam logic [31:0] ID_VALUE   = 32'hB000_0300 | {24'd0, METAL_REVISION};
`endif
  localparam int          BUFFER_SLOTS = 2 * HALF_SLOTS;
  localparam bit          DEEP_PART    = HALF_SLOTS > 1;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_CONTROL      = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h008;
  localparam logic [11:0] REG_REF_SURFACE  = 12'h00C;
  localparam logic [11:0] REG_TGT_SURFACE  = 12'h010;
  localparam logic [11:0] REG_CMD_COUNT    = 12'h014;
  localparam logic [11:0] REG_RESULT_COUNT = 12'h018;
  localparam logic [11:0] REG_FILL_COUNT   = 12'h01C;
  localparam logic [11:0] REG_HIT_COUNT    = 12'h020;
  localparam logic [11:0] REG_ID           = 12'h024;

  localparam logic [31:0] CONTROL_INVALIDATE     = 32'h0000_0001;
  localparam logic [31:0] CONTROL_CLEAR_COUNTERS = 32'h0000_0002;
  localparam logic [1:0]  STATUS_FILL_ERROR      = 2'b01;
  localparam logic [1:0]  STATUS_FORMAT_ERROR    = 2'b10;

  // Counter indices, in register order
  localparam int COUNT_CMD    = 0;
  localparam int COUNT_RESULT = 1;
  localparam int COUNT_FILL   = 2;
  localparam int COUNT_HIT    = 3;

  // Largest sums of one channel over 256 texels
  localparam logic [31:0] LARGEST_SSD = 32'd16_646_400;
  localparam logic [31:0] LARGEST_SAD = 32'd65_280;

  // ==========================================================================
  // Command word
  // ==========================================================================
  typedef struct packed {
    logic [9:0]  reserved;
    logic [15:0] tag;
    logic        ssd;
    logic [3:0]  height_m1;
    logic        wide;
    logic [15:0] tgt_y;
    logic [15:0] tgt_x;
    logic [15:0] ref_y;
    logic [15:0] ref_x;
  } command_t;

  // Footprint key, compared whole for residency
  typedef struct packed {
    logic [7:0]  surface;
    logic [15:0] x;
    logic [15:0] y;
    logic        wide;
    logic [3:0]  height_m1;
  } footprint_t;

  function automatic command_t make_command(
    logic [15:0] ref_x,
    logic [15:0] ref_y,
    logic [15:0] tgt_x,
    logic [15:0] tgt_y,
    int          width,
    int          height,
    bit          ssd,
    logic [15:0] tag
  );
    command_t command;
    command           = '0;
    command.ref_x     = ref_x;
    command.ref_y     = ref_y;
    command.tgt_x     = tgt_x;
    command.tgt_y     = tgt_y;
    command.wide      = (width == 16);
    command.height_m1 = 4'(height - 1);
    command.ssd       = ssd;
    command.tag       = tag;
    return command;
  endfunction

  function automatic footprint_t footprint_of(
    logic [7:0]  surface,
    logic [15:0] x,
    logic [15:0] y,
    logic        wide,
    logic [3:0]  height_m1
  );
    footprint_t footprint;
    footprint.surface   = surface;
    footprint.x         = {x[15:3], 3'b000};
    footprint.y         = y;
    footprint.wide      = wide;
    footprint.height_m1 = height_m1;
    return footprint;
  endfunction

  // ==========================================================================
  // Texel source of the cache model
  // ==========================================================================
  function automatic logic [31:0] texel(logic [7:0] surface, logic [15:0] x, logic [15:0] y);
    logic [31:0] h;
    if (surface == 8'hFF) return 32'hFFFF_FFFF;
    if (surface == 8'hFE) return 32'h0000_0000;
    h = 32'(x) * 32'h9E37_79B1 + 32'(y) * 32'h85EB_CA77 + 32'(surface) * 32'hC2B2_AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // The even group of the pair always goes to bits 255:0, so an odd x/8
  // puts its own group in the upper half.
  function automatic logic [511:0] fill_word(logic [7:0] surface, logic [15:0] x, logic [15:0] y);
    logic [511:0] word;
    logic [15:0]  texel_x;
    logic [12:0]  group;
    word = '0;
    for (int j = 0; j < 16; j++) begin
      texel_x = x + 16'(j);
      group   = texel_x[15:3];
      word[256 * int'(group[0]) + 32 * (j % 8) +: 32] = texel(surface, texel_x, y);
    end
    return word;
  endfunction

  // ==========================================================================
  // Golden sums
  // ==========================================================================
  function automatic logic [127:0] golden_sums(command_t command, logic [7:0] ref_surface, logic [7:0] tgt_surface);
    logic [31:0] sums [4];
    logic [31:0] reference;
    logic [31:0] target;
    int          width;
    int          difference;
    width = command.wide ? 16 : 8;
    for (int c = 0; c < 4; c++) sums[c] = '0;
    for (int r = 0; r <= int'(command.height_m1); r++) begin
      for (int i = 0; i < width; i++) begin
        reference = texel(ref_surface, command.ref_x + 16'(i), command.ref_y + 16'(r));
        target    = texel(tgt_surface, command.tgt_x + 16'(i), command.tgt_y + 16'(r));
        for (int c = 0; c < 4; c++) begin
          difference = int'(reference[8 * c +: 8]) - int'(target[8 * c +: 8]);
          if (command.ssd) sums[c] = sums[c] + 32'(difference * difference);
          else             sums[c] = sums[c] + 32'(difference < 0 ? -difference : difference);
        end
      end
    end
    return {sums[3], sums[2], sums[1], sums[0]};
  endfunction

endpackage
