// ============================================================================
// bms_gather_unused.sv
// Rotate proved blind to texels outside the pass
// ============================================================================

// Two rotates take the same shift and load, and read registers that agree
// only on the texels that a pass at that shift uses: first texels shift to
// shift+T-1 below 8, and second texels below shift+T-8. Their outputs must
// stay equal, and equal to the span texels shift to shift+T-1. DROP_LAST or
// DROP_FIRST leaves the last or first used texel free, and must fail.
module bms_gather_unused #(
  parameter int TEXELS_PER_PASS = 8,
  parameter int DROP_LAST       = 0,
  parameter int DROP_FIRST      = 0
) (
  input logic                          clk,
  input logic                          rst_n,
  input logic                          load,
  input logic [2:0]                    shift,
  input logic [255:0]                  first_a,
  input logic [32*TEXELS_PER_PASS-33:0] second_a,
  input logic [255:0]                  first_b,
  input logic [32*TEXELS_PER_PASS-33:0] second_b
);

  localparam int T = TEXELS_PER_PASS;

  // ==========================================================================
  // Used texels
  // ==========================================================================

  // Span texel s is first texel s below 8 and second texel s-8 above.
  logic [15:0] used;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      used[s] = (s >= int'(shift)) && (s < int'(shift) + T);
      if (DROP_LAST != 0 && s == int'(shift) + T - 1) begin
        used[s] = 1'b0;
      end
      if (DROP_FIRST != 0 && s == int'(shift)) begin
        used[s] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (used[s]) begin
        assume (first_a[32*s +: 32] == first_b[32*s +: 32]);
      end
    end
    for (int s = 8; s < 7 + T; s++) begin
      if (used[s]) begin
        assume (second_a[32*(s-8) +: 32] == second_b[32*(s-8) +: 32]);
      end
    end
  end

  // ==========================================================================
  // Two rotates
  // ==========================================================================

  logic [32*T-1:0] rotated_a;
  logic [32*T-1:0] rotated_b;

  bms_gather #(
    .TEXELS_PER_PASS (T)
  ) u_gather_a (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .load    (load),
    .shift   (shift),
    .first   (first_a),
    .second  (second_a),
    .rotated (rotated_a)
  );

  bms_gather #(
    .TEXELS_PER_PASS (T)
  ) u_gather_b (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .load    (load),
    .shift   (shift),
    .first   (first_b),
    .second  (second_b),
    .rotated (rotated_b)
  );

  // ==========================================================================
  // Expected rotate
  // ==========================================================================

  logic [255+32*(T-1):0] span;
  logic [32*T-1:0]       expected_next;
  logic [32*T-1:0]       expected;

  assign span = {second_a, first_a};

  always_comb begin
    for (int i = 0; i < T; i++) begin
      expected_next[32*i +: 32] = span[32*(int'(shift) + i) +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= '0;
    end else if (load) begin
      expected <= expected_next;
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (started) begin
      assert (rotated_a == rotated_b);
      assert (rotated_a == expected);
    end
  end

endmodule
