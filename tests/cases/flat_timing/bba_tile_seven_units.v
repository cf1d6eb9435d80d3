// ============================================================================
// bba_tile_seven_units.v  Top netlist that lost its last unit instance
// ============================================================================

module bba_tile (ref_clk,
    pll_en,
    task_valid,
    done_valid);
  input ref_clk;
  input pll_en;
  input task_valid;
  output [6:0] done_valid;

  wire core_clk;
  wire lock;

  bba_pll u_pll (.ref_clk(ref_clk),
    .pll_en(pll_en),
    .clk_out(core_clk),
    .lock(lock));
  stream_unit u_unit0 (.clk(core_clk),
    .task_valid(task_valid),
    .done_valid(done_valid[0]));
  stream_unit u_unit1 (.clk(core_clk),
    .task_valid(task_valid),
    .done_valid(done_valid[1]));
  stream_unit u_unit2 (.clk(core_clk),
    .task_valid(task_valid),
    .done_valid(done_valid[2]));
  stream_unit u_unit3 (.clk(core_clk),
    .task_valid(task_valid),
    .done_valid(done_valid[3]));
  stream_unit u_unit4 (.clk(core_clk),
    .task_valid(task_valid),
    .done_valid(done_valid[4]));
  stream_unit u_unit5 (.clk(core_clk),
    .task_valid(task_valid),
    .done_valid(done_valid[5]));
  stream_unit u_unit6 (.clk(core_clk),
    .task_valid(task_valid),
    .done_valid(done_valid[6]));
endmodule
