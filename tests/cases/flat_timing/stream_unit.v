// ============================================================================
// stream_unit.v  Two-cell unit netlist for the flat timing case
// ============================================================================

module stream_unit (clk,
    task_valid,
    done_valid);
  input clk;
  input task_valid;
  output done_valid;

  wire clknet_0_clk;

  BUFx12f_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
  DFFHQNx1_ASAP7_75t_R done_valid_q (.CLK(clknet_0_clk),
    .D(task_valid),
    .QN(done_valid));
endmodule
