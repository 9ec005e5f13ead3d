// ============================================================================
// INVx1_ASAP7_75t_R.sv
// Behavioural inverter for the project's own simulations
// ============================================================================

module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
