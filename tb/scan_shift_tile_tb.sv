// ============================================================================
// scan_shift_tile_tb.sv  Shift through every chain of the tile netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tile_tb;

  localparam int      CHAINS    = 8;
  localparam realtime TEST_HALF = 5.0;

  logic              test_clk;
  logic              ref_clk;
  logic              apb_clk;
  logic              rst_n;
  logic              apb_rst_n;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Only the clocks, resets and test ports are driven: in shift every scan
  // flop takes SI, so the functional inputs are left open.
  bba_tile dut (
    .ref_clk   (ref_clk),
    .rst_n     (rst_n),
    .apb_clk   (apb_clk),
    .apb_rst_n (apb_rst_n),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // test clock, high at the start so that the first edge is a falling one
  initial begin
    test_clk = 1'b1;
    forever #(TEST_HALF) test_clk = ~test_clk;
  end

  // functional clocks stopped, since the bypass must not need them
  initial begin
    ref_clk = 1'b0;
    apb_clk = 1'b0;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
  end

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clk       (test_clk),
    .scan_out  (scan_out),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in)
  );

endmodule
