// ============================================================================
// addr_reset_env.sv  Address generator as the read master samples it
// ============================================================================

module addr_reset_env (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pending_valid,
  input  logic                 pending_slot,
  input  logic [1:0]           entry_combine,
  input  logic [1:0][6:0]      entry_products_m1,
  input  logic [1:0][6:0]      entry_inner_stride,
  input  logic [1:0][6:0]      entry_outer_stride,
  input  logic [1:0][7:0]      entry_coef_stride,
  input  logic [1:0][8:0]      entry_coef_modulo,
  input  logic [1:0][6:0]      entry_base,
  input  logic [1:0][6:0]      entry_count_m1,
  input  logic [1:0][7:0]      entry_coef_base,
  input  logic [1:0][3:0][5:0] entry_input_id,
  input  logic                 request_blocked,
  input  logic                 control_room,
  input  logic                 credit_return,
  output logic                 pending_take,
  output logic                 fire,
  output logic [35:0]          request
);

  logic [2:0] request_bank;
  logic [9:0] request_addr;
  logic [7:0] coef_addr;
  logic       first_product;
  logic       last_product;
  logic [6:0] output_index;
  logic       task_slot;
  logic       take;
  logic       fire_out;

  unit_addr_gen u_addr_gen (
    .clk                (clk),
    .rst_n              (rst_n),
    .pending_valid      (pending_valid),
    .pending_slot       (pending_slot),
    .pending_take       (take),
    .entry_combine      (entry_combine),
    .entry_products_m1  (entry_products_m1),
    .entry_inner_stride (entry_inner_stride),
    .entry_outer_stride (entry_outer_stride),
    .entry_coef_stride  (entry_coef_stride),
    .entry_coef_modulo  (entry_coef_modulo),
    .entry_base         (entry_base),
    .entry_count_m1     (entry_count_m1),
    .entry_coef_base    (entry_coef_base),
    .entry_input_id     (entry_input_id),
    .request_blocked    (request_blocked),
    .control_room       (control_room),
    .credit_return      (credit_return),
    .fire               (fire_out),
    .request_bank       (request_bank),
    .request_addr       (request_addr),
    .coef_addr          (coef_addr),
    .first_product      (first_product),
    .last_product       (last_product),
    .output_index       (output_index),
    .task_slot          (task_slot)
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
  // The read master takes the request fields only in a cycle with fire
  // (control FIFO push, request register or skid load), so they are
  // compared in those cycles alone.
  assign pending_take = reset_seen_q && take;
  assign fire         = reset_seen_q && fire_out;
  assign request      = fire ? {request_bank, request_addr, coef_addr, first_product, last_product,
                                output_index, task_slot} : 36'd0;

endmodule
