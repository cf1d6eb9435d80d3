// ============================================================================
// INVx2_ASAP7_75t_L.sv  Inverter model for four-state simulation
// ============================================================================

module INVx2_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
