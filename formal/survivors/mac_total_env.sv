// ============================================================================
// mac_total_env.sv  MAC pipeline results as the write master takes them
// ============================================================================

module mac_total_env (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            response_valid,
  input  logic [63:0]     response_data,
  input  logic [17:0]     response_control,
  input  logic            coef_write,
  input  logic [7:0]      coef_write_addr,
  input  logic [63:0]     coef_write_data,
  input  logic [1:0][4:0] entry_shift,
  input  logic [63:0]     coef_sram_rdata,
  output logic [74:0]     coef_port,
  output logic            result_valid,
  output logic [71:0]     result
);

  logic        coef_ce;
  logic        coef_we;
  logic [7:0]  coef_sram_addr;
  logic [63:0] coef_sram_wdata;
  logic        valid_out;
  logic [63:0] result_data;
  logic [6:0]  result_index;
  logic        result_slot;

  // functional mode, so the clock gates see no test enable
  unit_mac_pipe u_mac_pipe (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .response_control (response_control),
    .coef_write       (coef_write),
    .coef_write_addr  (coef_write_addr),
    .coef_write_data  (coef_write_data),
    .entry_shift      (entry_shift),
    .coef_ce          (coef_ce),
    .coef_we          (coef_we),
    .coef_sram_addr   (coef_sram_addr),
    .coef_sram_wdata  (coef_sram_wdata),
    .coef_sram_rdata  (coef_sram_rdata),
    .result_valid     (valid_out),
    .result_data      (result_data),
    .result_index     (result_index),
    .result_slot      (result_slot)
  );

  // ------------------------------------------------------------------------
  // Reset first
  // ------------------------------------------------------------------------
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen_q) begin
      assume (!rst_n);
    end
  end

  // ------------------------------------------------------------------------
  // Observed outputs
  // ------------------------------------------------------------------------
  // The write master pushes {result_slot, result_index, result_data} into
  // its result FIFO only with result_valid, so the result is compared in
  // those cycles alone.
  assign coef_port    = reset_seen_q ? {coef_ce, coef_we, coef_sram_addr, coef_sram_wdata} : '0;
  assign result_valid = reset_seen_q && valid_out;
  assign result       = result_valid ? {result_slot, result_index, result_data} : '0;

endmodule
