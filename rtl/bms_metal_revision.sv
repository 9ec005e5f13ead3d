// ============================================================================
// bms_metal_revision.sv
// Metal revision field from tie cells
// ============================================================================

// Each bit has a tie-low and a tie-high cell of its own and an AND gate with
// the ID read decode. A metal-only change sets a bit by moving the gate's B
// input from the tie-low net to the tie-high net, so it needs no spare cell.
// Synthesis and the layout flow keep all three cells and the decode net.
module bms_metal_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  input  logic       id_select,
  output logic [7:0] revision
);

  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic tie_low;
    logic tie_high;

    TIELOx1_ASAP7_75t_R u_tie_low (
      .L (tie_low)
    );

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H (tie_high)
    );

    AND2x2_ASAP7_75t_R u_gate (
      .A (id_select),
      .B (VALUE[i] ? tie_high : tie_low),
      .Y (revision[i])
    );
  end

endmodule
