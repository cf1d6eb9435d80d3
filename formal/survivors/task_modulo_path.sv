// ============================================================================
// task_modulo_path.sv  Task queue feeding the address generator
// ============================================================================

module task_modulo_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         task_valid,
  output logic         task_ready,
  input  logic [128:0] task_data,
  output logic         done_valid,
  input  logic         done_ready,
  output logic         done_task,
  input  logic [1:0]   wr_ack,
  input  logic         request_blocked,
  input  logic         control_room,
  input  logic         credit_return,
  output logic         fire,
  output logic [35:0]  request,
  output logic         pending_valid,
  output logic         pending_slot,
  output logic         pending_take,
  output logic [1:0]       entry_combine,
  output logic [1:0][4:0]  entry_shift,
  output logic [1:0][5:0]  entry_output_id,
  output logic             coef_write,
  output logic [7:0]       coef_write_addr,
  output logic [63:0]      coef_write_data,
  output logic [1:0]   slot_load,
  output logic [1:0]   slot_busy,
  output logic [1:0]   output_issued,
  output logic         gen_active,
  output logic         gen_task_slot,
  output logic [46:0]  probe
);

  logic [1:0][6:0]      entry_products_m1;
  logic [1:0][6:0]      entry_inner_stride;
  logic [1:0][6:0]      entry_outer_stride;
  logic [1:0][7:0]      entry_coef_stride;
  logic [1:0][8:0]      entry_coef_modulo;
  logic [1:0][6:0]      entry_base;
  logic [1:0][6:0]      entry_count_m1;
  logic [1:0][7:0]      entry_coef_base;
  logic [1:0][3:0][5:0] entry_input_id;
  logic [2:0]           request_bank;
  logic [9:0]           request_addr;
  logic [7:0]           coef_addr;
  logic                 first_product;
  logic                 last_product;
  logic [6:0]           output_index;
  logic                 task_slot;

  // functional mode, so the clock gates see no test enable
  unit_task_queue u_task_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .task_valid         (task_valid),
    .task_ready         (task_ready),
    .task_data          (task_data),
    .done_valid         (done_valid),
    .done_ready         (done_ready),
    .done_task          (done_task),
    .wr_ack             (wr_ack),
    .pending_valid      (pending_valid),
    .pending_slot       (pending_slot),
    .pending_take       (pending_take),
    .entry_combine      (entry_combine),
    .entry_products_m1  (entry_products_m1),
    .entry_inner_stride (entry_inner_stride),
    .entry_outer_stride (entry_outer_stride),
    .entry_coef_stride  (entry_coef_stride),
    .entry_coef_modulo  (entry_coef_modulo),
    .entry_base         (entry_base),
    .entry_count_m1     (entry_count_m1),
    .entry_coef_base    (entry_coef_base),
    .entry_shift        (entry_shift),
    .entry_output_id    (entry_output_id),
    .entry_input_id     (entry_input_id),
    .coef_write         (coef_write),
    .coef_write_addr    (coef_write_addr),
    .coef_write_data    (coef_write_data)
  );

  unit_addr_gen #(
    .CREDITS      (19),
    .CREDIT_WIDTH (5)
  ) u_addr_gen (
    .clk                (clk),
    .rst_n              (rst_n),
    .pending_valid      (pending_valid),
    .pending_slot       (pending_slot),
    .pending_take       (pending_take),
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
    .fire               (fire),
    .request_bank       (request_bank),
    .request_addr       (request_addr),
    .coef_addr          (coef_addr),
    .first_product      (first_product),
    .last_product       (last_product),
    .output_index       (output_index),
    .task_slot          (task_slot)
  );

  assign request = {request_bank, request_addr, coef_addr, first_product, last_product, output_index, task_slot};

  // ------------------------------------------------------------------------
  // Slot events for the environment
  // ------------------------------------------------------------------------
  assign slot_load     = u_task_queue.load;
  assign slot_busy     = u_task_queue.entry_valid;
  assign output_issued = {2{fire && last_product}} & {task_slot, !task_slot};
  assign gen_active    = u_addr_gen.active;
  assign gen_task_slot = task_slot;

  // State for the helper invariants of task_modulo_load.sv, which is read
  // apart from the RTL and so cannot name it
  assign probe = {output_index,                                      // 46:40
                  u_task_queue.g_slot_state[1].valid,                // 39
                  u_task_queue.g_slot_state[0].valid,                // 38
                  u_task_queue.g_slot_state[1].left,                 // 37:30
                  u_task_queue.g_slot_state[0].left,                 // 29:22
                  u_task_queue.ack_seen,                             // 21:20
                  u_task_queue.order_valid,                          // 19:18
                  u_task_queue.order_slot,                           // 17:16
                  entry_count_m1[1],                                 // 15:9
                  entry_count_m1[0],                                 // 8:2
                  u_task_queue.g_entry[1].u_entry_gate.u_icg.enable_latch,  // 1
                  u_task_queue.g_entry[0].u_entry_gate.u_icg.enable_latch}; // 0

endmodule
