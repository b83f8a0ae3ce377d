// ============================================================================
// INVx1_ASAP7_75t_R.sv : behavioural model of the ASAP7 inverter
// ============================================================================

module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
