// ============================================================================
// AND2x2_ASAP7_75t_R.sv
// Behavioural AND gate for the project's own simulations
// ============================================================================

module AND2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A & B;

endmodule
