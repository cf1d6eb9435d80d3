// ============================================================================
// bba_pll.sv  PLL black box, ports only
// ============================================================================

module bba_pll (
  input  logic       ref_clk,
  input  logic       pll_en,
  input  logic [5:0] pll_mult,
  input  logic [1:0] pll_bw,
  output logic       clk_out,
  output logic       lock
);

endmodule
