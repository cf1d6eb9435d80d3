// ============================================================================
// clock_mux.sv  Static test bypass mux for one clock domain
// ============================================================================

module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_mode;

  // Kit cells rather than an expression: synthesis keeps them as written, so
  // the registers behind them count as clocked and their enables can become
  // clock gates. test_mode is static in every mode, so the select never
  // switches a running clock.
  INVx2_ASAP7_75t_L u_select_inv (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1 (functional_clk),
    .A2 (functional_mode),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
