// ============================================================================
// unit_mac_lane.sv  One complex multiply-accumulate lane
// ============================================================================

module unit_mac_lane (
  input  logic        clk,
  input  logic        test_enable,

  input  logic        operand_valid,
  input  logic [31:0] sample,
  input  logic [31:0] coef,

  input  logic        product_valid,
  input  logic        sum_valid,
  input  logic        sum_first,
  input  logic        total_valid,
  input  logic [4:0]  total_shift,
  input  logic [4:0]  rounded_shift,

  output logic [31:0] result
);

  // ------------------------------------------------------------------------
  // Partial products
  // ------------------------------------------------------------------------
  // Each coefficient is split into a signed high byte and an unsigned low
  // byte, and the two halves of every product are added in the next stage,
  // because a whole 16x16 product leaves too little of the cycle.
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [7:0]  coef_i_high;
  logic signed [7:0]  coef_q_high;
  logic signed [8:0]  coef_i_low;
  logic signed [8:0]  coef_q_low;
  logic               product_clk;
  logic signed [23:0] high_ii;
  logic signed [23:0] high_qq;
  logic signed [23:0] high_iq;
  logic signed [23:0] high_qi;
  logic signed [24:0] low_ii;
  logic signed [24:0] low_qq;
  logic signed [24:0] low_iq;
  logic signed [24:0] low_qi;

  assign sample_i    = sample[15:0];
  assign sample_q    = sample[31:16];
  assign coef_i_high = coef[15:8];
  assign coef_q_high = coef[31:24];
  assign coef_i_low  = {1'b0, coef[7:0]};
  assign coef_q_low  = {1'b0, coef[23:16]};

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    high_ii <= sample_i * coef_i_high;
    high_qq <= sample_q * coef_q_high;
    high_iq <= sample_i * coef_q_high;
    high_qi <= sample_q * coef_i_high;
    low_ii  <= sample_i * coef_i_low;
    low_qq  <= sample_q * coef_q_low;
    low_iq  <= sample_i * coef_q_low;
    low_qi  <= sample_q * coef_i_low;
  end

  // ------------------------------------------------------------------------
  // Complex sum
  // ------------------------------------------------------------------------
  logic        sum_clk;
  logic [32:0] sum_i;
  logic [32:0] sum_q;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= {{1{high_ii[23]}}, high_ii, 8'd0} + {{8{low_ii[24]}}, low_ii}
           - {{1{high_qq[23]}}, high_qq, 8'd0} - {{8{low_qq[24]}}, low_qq};
    sum_q <= {{1{high_iq[23]}}, high_iq, 8'd0} + {{8{low_iq[24]}}, low_iq}
           + {{1{high_qi[23]}}, high_qi, 8'd0} + {{8{low_qi[24]}}, low_qi};
  end

  // ------------------------------------------------------------------------
  // Accumulators
  // ------------------------------------------------------------------------
  logic        accumulator_clk;
  logic [39:0] accumulator_i;
  logic [39:0] accumulator_q;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator_i <= (sum_first ? 40'd0 : accumulator_i) + {{7{sum_i[32]}}, sum_i};
    accumulator_q <= (sum_first ? 40'd0 : accumulator_q) + {{7{sum_q[32]}}, sum_q};
  end

  // ------------------------------------------------------------------------
  // Rounding
  // ------------------------------------------------------------------------
  logic               round_clk;
  logic [40:0]        round_bit;
  logic signed [40:0] rounded_i;
  logic signed [40:0] rounded_q;

  assign round_bit = (total_shift == 5'd0) ? 41'd0 : 41'd1 << (total_shift - 5'd1);

  clock_gate u_round_gate (
    .clk         (clk),
    .enable      (total_valid),
    .test_enable (test_enable),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    rounded_i <= {accumulator_i[39], accumulator_i} + round_bit;
    rounded_q <= {accumulator_q[39], accumulator_q} + round_bit;
  end

  // ------------------------------------------------------------------------
  // Shift and saturation
  // ------------------------------------------------------------------------
  function automatic logic [15:0] saturate(input logic signed [40:0] value);
    if (value > 41'sd32767) begin
      return 16'h7fff;
    end else if (value < -41'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic signed [40:0] shifted_i;
  logic signed [40:0] shifted_q;

  assign shifted_i = rounded_i >>> rounded_shift;
  assign shifted_q = rounded_q >>> rounded_shift;
  assign result    = {saturate(shifted_q), saturate(shifted_i)};

endmodule
