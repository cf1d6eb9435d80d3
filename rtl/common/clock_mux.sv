// ============================================================================
// clock_mux.sv  Static test bypass mux for one clock domain
// ============================================================================

module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  // test_mode is static in every mode, so the select never switches a running clock
  assign clk_out = test_mode ? test_clk : functional_clk;

endmodule
