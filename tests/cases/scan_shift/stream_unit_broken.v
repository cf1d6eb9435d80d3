// ============================================================================
// stream_unit_broken.v  Four-chain netlist with chain 2 cut
// ============================================================================
// Chain 2 is cut after its second flop: the third flop takes SI from a tie
// cell.

module stream_unit (clk,
    rst_n,
    test_mode,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire gate_test;
 wire gated_clk;
 wire enable;
 wire tie_low;
 wire c0_1;
 wire c0_2;
 wire c0_3;
 wire c1_1;
 wire c1_1_n;
 wire c1_2;
 wire c1_3;
 wire c2_1;
 wire c2_2;
 wire c2_3;
 wire c3_1;
 wire c3_2;
 wire c3_3;
 wire se_buf;
 wire spare;

 OR2x2_ASAP7_75t_R gate_test_or (.A(scan_en),
    .B(test_mode),
    .Y(gate_test));
 AND2x2_ASAP7_75t_R enable_and (.A(rst_n),
    .B(c0_1),
    .Y(enable));
 ICGx1_ASAP7_75t_L clockgate_0 (.CLK(clk),
    .ENA(enable),
    .SE(gate_test),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en),
    .Y(se_buf));
 TIELOx1_ASAP7_75t_R tie_0 (.L(tie_low));

 SDFHx1_ASAP7_75t_L \c0_q[0]  (.CLK(clk), .D(rst_n), .SE(se_buf), .SI(scan_in[0]), .QN(c0_1));
 SDFHx1_ASAP7_75t_L \c0_q[1]  (.CLK(clk), .D(c0_1), .SE(se_buf), .SI(c0_1), .QN(c0_2));
 SDFHx1_ASAP7_75t_L \c0_q[2]  (.CLK(clk), .D(c0_2), .SE(se_buf), .SI(c0_2), .QN(c0_3));

 SDFHx1_ASAP7_75t_L \c1_q[0]  (.CLK(clk), .D(rst_n), .SE(se_buf), .SI(scan_in[1]), .QN(c1_1));
 INVx1_ASAP7_75t_R c1_inv (.A(c1_1), .Y(c1_1_n));
 SDFHx1_ASAP7_75t_L \c1_q[1]  (.CLK(clk), .D(c1_1), .SE(se_buf), .SI(c1_1_n), .QN(c1_2));
 SDFHx1_ASAP7_75t_L \c1_q[2]  (.CLK(clk), .D(c1_2), .SE(se_buf), .SI(c1_2), .QN(c1_3));

 SDFHx1_ASAP7_75t_L \c2_q[0]  (.CLK(clk), .D(rst_n), .SE(se_buf), .SI(scan_in[2]), .QN(c2_1));
 SDFHx1_ASAP7_75t_L \c2_q[1]  (.CLK(clk), .D(c2_1), .SE(se_buf), .SI(c2_1), .QN(c2_2));
 SDFHx1_ASAP7_75t_L \c2_q[2]  (.CLK(clk), .D(c2_2), .SE(se_buf), .SI(tie_low), .QN(c2_3));

 SDFHx1_ASAP7_75t_L \c3_q[0]  (.CLK(gated_clk), .D(rst_n), .SE(se_buf), .SI(scan_in[3]), .QN(c3_1));
 SDFHx1_ASAP7_75t_L \c3_q[1]  (.CLK(gated_clk), .D(c3_1), .SE(se_buf), .SI(c3_1), .QN(c3_2));
 SDFHx1_ASAP7_75t_L \c3_q[2]  (.CLK(gated_clk), .D(c3_2), .SE(se_buf), .SI(c3_2), .QN(c3_3));

 assign scan_out[0] = c0_3;
 assign scan_out[1] = c1_3;
 assign scan_out[2] = c2_3;
 assign scan_out[3] = c3_3;
endmodule
