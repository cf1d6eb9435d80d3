// ============================================================================
// scan_shift_unit_tb.sv  Shift through every chain of the unit netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_unit_tb;

  localparam int      CHAINS     = 4;
  localparam realtime TEST_HALF  = 5.0;

  logic              clk;
  logic              rst_n;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Only the clock and the test ports are driven: in shift every scan flop
  // takes SI, so the functional inputs are left open.
  stream_unit dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // test clock, high at the start so that the first edge is a falling one
  initial begin
    clk = 1'b1;
    forever #(TEST_HALF) clk = ~clk;
  end

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clk       (clk),
    .scan_out  (scan_out),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in)
  );

  initial begin
    rst_n = 1'b1;
  end

endmodule
