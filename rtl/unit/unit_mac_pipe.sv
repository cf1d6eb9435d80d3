// ============================================================================
// unit_mac_pipe.sv  Coefficient read, operand stages and MAC lanes
// ============================================================================

module unit_mac_pipe #(
  parameter int LANES         = 2,
  parameter int CONTROL_WIDTH = 18
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  input  logic                     response_valid,
  input  logic [63:0]              response_data,
  input  logic [CONTROL_WIDTH-1:0] response_control,

  input  logic                     coef_write,
  input  logic [7:0]               coef_write_addr,
  input  logic [63:0]              coef_write_data,
  input  logic [1:0][4:0]          entry_shift,

  output logic                     coef_ce,
  output logic                     coef_we,
  output logic [7:0]               coef_sram_addr,
  output logic [63:0]              coef_sram_wdata,
  input  logic [63:0]              coef_sram_rdata,

  output logic                     result_valid,
  output logic [63:0]              result_data,
  output logic [6:0]               result_index,
  output logic                     result_slot
);

  // ------------------------------------------------------------------------
  // Coefficient SRAM port
  // ------------------------------------------------------------------------
  assign coef_ce         = response_valid || coef_write;
  assign coef_we         = coef_write;
  assign coef_sram_addr  = coef_write ? coef_write_addr : response_control[7:0];
  assign coef_sram_wdata = coef_write_data;

  // ------------------------------------------------------------------------
  // Stage valids and control
  // ------------------------------------------------------------------------
  logic       valid1;
  logic       valid2;
  logic       valid3;
  logic       valid4;
  logic       valid5;
  logic       first1;
  logic       first2;
  logic       first3;
  logic       first4;
  logic       last1;
  logic       last2;
  logic       last3;
  logic       last4;
  logic       last5;
  logic [7:0] tag1;
  logic [7:0] tag2;
  logic [7:0] tag3;
  logic [7:0] tag4;
  logic [7:0] tag5;
  logic [7:0] tag6;
  logic [4:0] shift5;
  logic [4:0] shift6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1       <= 1'b0;
      valid2       <= 1'b0;
      valid3       <= 1'b0;
      valid4       <= 1'b0;
      valid5       <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      valid1       <= response_valid;
      valid2       <= valid1;
      valid3       <= valid2;
      valid4       <= valid3;
      valid5       <= valid4;
      result_valid <= valid5 && last5;
    end
  end

  // output index and task slot travel as one tag
  always_ff @(posedge clk) begin
    first1 <= response_control[8];
    last1  <= response_control[9];
    tag1   <= response_control[17:10];
    first2 <= first1;
    last2  <= last1;
    tag2   <= tag1;
    first3 <= first2;
    last3  <= last2;
    tag3   <= tag2;
    first4 <= first3;
    last4  <= last3;
    tag4   <= tag3;
    last5  <= last4;
    tag5   <= tag4;
    shift5 <= entry_shift[tag4[7]];
    tag6   <= tag5;
    shift6 <= shift5;
  end

  assign result_index = tag6[6:0];
  assign result_slot  = tag6[7];

  // ------------------------------------------------------------------------
  // Operands
  // ------------------------------------------------------------------------
  // The coefficient is registered straight out of its SRAM, and the sample
  // waits one stage to meet it.
  logic        sample_clk;
  logic        operand_clk;
  logic [63:0] sample1;
  logic [63:0] sample2;
  logic [63:0] coef2;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (response_valid),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample1 <= response_data;
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    sample2 <= sample1;
    coef2   <= coef_sram_rdata;
  end

  // ------------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    unit_mac_lane u_lane (
      .clk           (clk),
      .test_enable   (test_enable),
      .operand_valid (valid2),
      .sample        (sample2[32*lane +: 32]),
      .coef          (coef2[32*lane +: 32]),
      .product_valid (valid3),
      .sum_valid     (valid4),
      .sum_first     (first4),
      .total_valid   (valid5 && last5),
      .total_shift   (shift5),
      .rounded_shift (shift6),
      .result        (result_data[32*lane +: 32])
    );
  end

  // Assertions only, removed by synthesis. The flag starts clear and is set
  // by the first reset, so that no check judges a state that was never reset.
  logic reset_seen_q = 1'b0;
  logic checks_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  assign checks_on = rst_n && reset_seen_q;

  assert property (@(posedge clk) disable iff (!checks_on) !(response_valid && coef_write));

endmodule
