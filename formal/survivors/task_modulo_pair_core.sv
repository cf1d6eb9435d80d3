// ============================================================================
// task_modulo_pair_core.sv  Original and mutant task queue, each feeding its
//                           own address generator, on the same inputs
// ============================================================================
//
// unit_task_queue_mut is the mutant copy with its module renamed, so that
// both queues elaborate in one design. The core is read with the RTL, whose
// assertions read_slang cannot read, and brings out the original's internal
// state that the rule of task_modulo_pair.sv names; the checks stand in
// task_modulo_pair.sv, read on its own.

module task_modulo_pair_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         task_valid,
  input  logic [128:0] task_data,
  input  logic         done_ready,
  input  logic [1:0]   wr_ack,
  input  logic         request_blocked,
  input  logic         control_room,
  input  logic         credit_return,
  output logic         queue_equal,
  output logic         gen_equal,
  output logic         gold_active,
  output logic [1:0]   gold_load,
  output logic         gold_task_slot,
  output logic         modulo_apart,
  output logic [4:0]   helper
);

  // ------------------------------------------------------------------------
  // Queue and address generator outputs of one copy
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic                 task_ready;
    logic                 done_valid;
    logic                 done_task;
    logic                 pending_valid;
    logic                 pending_slot;
    logic [1:0]           entry_combine;
    logic [1:0][6:0]      entry_products_m1;
    logic [1:0][6:0]      entry_inner_stride;
    logic [1:0][6:0]      entry_outer_stride;
    logic [1:0][7:0]      entry_coef_stride;
    logic [1:0][8:0]      entry_coef_modulo;
    logic [1:0][6:0]      entry_base;
    logic [1:0][6:0]      entry_count_m1;
    logic [1:0][7:0]      entry_coef_base;
    logic [1:0][4:0]      entry_shift;
    logic [1:0][5:0]      entry_output_id;
    logic [1:0][3:0][5:0] entry_input_id;
    logic                 coef_write;
    logic [7:0]           coef_write_addr;
    logic [63:0]          coef_write_data;
  } queue_out_t;

  typedef struct packed {
    logic       pending_take;
    logic       fire;
    logic [2:0] request_bank;
    logic [9:0] request_addr;
    logic [7:0] coef_addr;
    logic       first_product;
    logic       last_product;
    logic [6:0] output_index;
    logic       task_slot;
  } gen_out_t;

  queue_out_t q_gold, q_gate;
  gen_out_t   g_gold, g_gate;

  // functional mode, so the clock gates see no test enable
  unit_task_queue u_queue_gold (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .task_valid         (task_valid),
    .task_ready         (q_gold.task_ready),
    .task_data          (task_data),
    .done_valid         (q_gold.done_valid),
    .done_ready         (done_ready),
    .done_task          (q_gold.done_task),
    .wr_ack             (wr_ack),
    .pending_valid      (q_gold.pending_valid),
    .pending_slot       (q_gold.pending_slot),
    .pending_take       (g_gold.pending_take),
    .entry_combine      (q_gold.entry_combine),
    .entry_products_m1  (q_gold.entry_products_m1),
    .entry_inner_stride (q_gold.entry_inner_stride),
    .entry_outer_stride (q_gold.entry_outer_stride),
    .entry_coef_stride  (q_gold.entry_coef_stride),
    .entry_coef_modulo  (q_gold.entry_coef_modulo),
    .entry_base         (q_gold.entry_base),
    .entry_count_m1     (q_gold.entry_count_m1),
    .entry_coef_base    (q_gold.entry_coef_base),
    .entry_shift        (q_gold.entry_shift),
    .entry_output_id    (q_gold.entry_output_id),
    .entry_input_id     (q_gold.entry_input_id),
    .coef_write         (q_gold.coef_write),
    .coef_write_addr    (q_gold.coef_write_addr),
    .coef_write_data    (q_gold.coef_write_data)
  );

  unit_task_queue_mut u_queue_gate (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .task_valid         (task_valid),
    .task_ready         (q_gate.task_ready),
    .task_data          (task_data),
    .done_valid         (q_gate.done_valid),
    .done_ready         (done_ready),
    .done_task          (q_gate.done_task),
    .wr_ack             (wr_ack),
    .pending_valid      (q_gate.pending_valid),
    .pending_slot       (q_gate.pending_slot),
    .pending_take       (g_gate.pending_take),
    .entry_combine      (q_gate.entry_combine),
    .entry_products_m1  (q_gate.entry_products_m1),
    .entry_inner_stride (q_gate.entry_inner_stride),
    .entry_outer_stride (q_gate.entry_outer_stride),
    .entry_coef_stride  (q_gate.entry_coef_stride),
    .entry_coef_modulo  (q_gate.entry_coef_modulo),
    .entry_base         (q_gate.entry_base),
    .entry_count_m1     (q_gate.entry_count_m1),
    .entry_coef_base    (q_gate.entry_coef_base),
    .entry_shift        (q_gate.entry_shift),
    .entry_output_id    (q_gate.entry_output_id),
    .entry_input_id     (q_gate.entry_input_id),
    .coef_write         (q_gate.coef_write),
    .coef_write_addr    (q_gate.coef_write_addr),
    .coef_write_data    (q_gate.coef_write_data)
  );

  unit_addr_gen #(
    .CREDITS      (19),
    .CREDIT_WIDTH (5)
  ) u_gen_gold (
    .clk                (clk),
    .rst_n              (rst_n),
    .pending_valid      (q_gold.pending_valid),
    .pending_slot       (q_gold.pending_slot),
    .pending_take       (g_gold.pending_take),
    .entry_combine      (q_gold.entry_combine),
    .entry_products_m1  (q_gold.entry_products_m1),
    .entry_inner_stride (q_gold.entry_inner_stride),
    .entry_outer_stride (q_gold.entry_outer_stride),
    .entry_coef_stride  (q_gold.entry_coef_stride),
    .entry_coef_modulo  (q_gold.entry_coef_modulo),
    .entry_base         (q_gold.entry_base),
    .entry_count_m1     (q_gold.entry_count_m1),
    .entry_coef_base    (q_gold.entry_coef_base),
    .entry_input_id     (q_gold.entry_input_id),
    .request_blocked    (request_blocked),
    .control_room       (control_room),
    .credit_return      (credit_return),
    .fire               (g_gold.fire),
    .request_bank       (g_gold.request_bank),
    .request_addr       (g_gold.request_addr),
    .coef_addr          (g_gold.coef_addr),
    .first_product      (g_gold.first_product),
    .last_product       (g_gold.last_product),
    .output_index       (g_gold.output_index),
    .task_slot          (g_gold.task_slot)
  );

  unit_addr_gen #(
    .CREDITS      (19),
    .CREDIT_WIDTH (5)
  ) u_gen_gate (
    .clk                (clk),
    .rst_n              (rst_n),
    .pending_valid      (q_gate.pending_valid),
    .pending_slot       (q_gate.pending_slot),
    .pending_take       (g_gate.pending_take),
    .entry_combine      (q_gate.entry_combine),
    .entry_products_m1  (q_gate.entry_products_m1),
    .entry_inner_stride (q_gate.entry_inner_stride),
    .entry_outer_stride (q_gate.entry_outer_stride),
    .entry_coef_stride  (q_gate.entry_coef_stride),
    .entry_coef_modulo  (q_gate.entry_coef_modulo),
    .entry_base         (q_gate.entry_base),
    .entry_count_m1     (q_gate.entry_count_m1),
    .entry_coef_base    (q_gate.entry_coef_base),
    .entry_input_id     (q_gate.entry_input_id),
    .request_blocked    (request_blocked),
    .control_room       (control_room),
    .credit_return      (credit_return),
    .fire               (g_gate.fire),
    .request_bank       (g_gate.request_bank),
    .request_addr       (g_gate.request_addr),
    .coef_addr          (g_gate.coef_addr),
    .first_product      (g_gate.first_product),
    .last_product       (g_gate.last_product),
    .output_index       (g_gate.output_index),
    .task_slot          (g_gate.task_slot)
  );

  // ------------------------------------------------------------------------
  // Outputs for the checks. The modulo entries themselves differ (256
  // against 0); they reach nothing but the address generator, whose outputs
  // are compared
  // ------------------------------------------------------------------------
  queue_out_t q_gold_seen, q_gate_seen;

  always_comb begin
    q_gold_seen = q_gold;
    q_gate_seen = q_gate;
    q_gold_seen.entry_coef_modulo = '0;
    q_gate_seen.entry_coef_modulo = '0;
  end

  assign queue_equal    = (q_gold_seen == q_gate_seen);
  assign gen_equal      = (g_gold == g_gate);
  assign gold_active    = u_gen_gold.active;
  assign gold_load      = u_queue_gold.load;
  assign gold_task_slot = g_gold.task_slot;

  // a request issues while the two copies hold different modulo values for
  // the running task, so that the claim is seen to judge the mutation
  assign modulo_apart   = g_gold.fire && u_gen_gold.active && (g_gold.coef_addr != 8'd0)
                          && (q_gold.entry_coef_modulo[g_gold.task_slot] != q_gate.entry_coef_modulo[g_gold.task_slot]);

  // ------------------------------------------------------------------------
  // Helper invariants for the induction, asserted by task_modulo_pair.sv.
  // The queues share all but their modulo entries once identical logic is
  // merged; the address generators stay two copies
  // ------------------------------------------------------------------------
  logic [8:0] modulo_gold;
  logic [8:0] modulo_gate;

  assign modulo_gold = q_gold.entry_coef_modulo[u_gen_gold.task_slot];
  assign modulo_gate = q_gate.entry_coef_modulo[u_gen_gold.task_slot];

  // each modulo entry is equal in both copies, or 256 against 0
  assign helper[0] = ((q_gold.entry_coef_modulo[0] == q_gate.entry_coef_modulo[0])
                      || ((q_gold.entry_coef_modulo[0] == 9'd256) && (q_gate.entry_coef_modulo[0] == 9'd0)))
                  && ((q_gold.entry_coef_modulo[1] == q_gate.entry_coef_modulo[1])
                      || ((q_gold.entry_coef_modulo[1] == 9'd256) && (q_gate.entry_coef_modulo[1] == 9'd0)));

  // the address generators' state is equal but for bit 8 of the offset
  assign helper[1] = (u_gen_gold.active       == u_gen_gate.active)
                  && (u_gen_gold.task_slot    == u_gen_gate.task_slot)
                  && (u_gen_gold.product      == u_gen_gate.product)
                  && (u_gen_gold.output_index == u_gen_gate.output_index)
                  && (u_gen_gold.word         == u_gen_gate.word)
                  && (u_gen_gold.output_start == u_gen_gate.output_start)
                  && (u_gen_gold.credits      == u_gen_gate.credits)
                  && (u_gen_gold.coef_offset[7:0] == u_gen_gate.coef_offset[7:0]);

  // a running task with equal modulo values has equal offsets
  assign helper[2] = !u_gen_gold.active || (modulo_gold != modulo_gate)
                  || (u_gen_gold.coef_offset == u_gen_gate.coef_offset);

  // a running task with a modulo of 256 keeps the original's offset below 256
  assign helper[3] = !u_gen_gold.active || (modulo_gold != 9'd256)
                  || (u_gen_gold.coef_offset < 9'd256);

  // the queues' registers that outputs do not show are equal
  assign helper[4] = (u_queue_gold.beat_valid     == u_queue_gate.beat_valid)
                  && (u_queue_gold.beat_offered   == u_queue_gate.beat_offered)
                  && (u_queue_gold.beat_data      == u_queue_gate.beat_data)
                  && (u_queue_gold.payload_active == u_queue_gate.payload_active)
                  && (u_queue_gold.payload_left   == u_queue_gate.payload_left)
                  && (u_queue_gold.order_valid    == u_queue_gate.order_valid)
                  && (u_queue_gold.order_slot     == u_queue_gate.order_slot)
                  && (u_queue_gold.ack_seen       == u_queue_gate.ack_seen)
                  && (u_queue_gold.g_slot_state[0].valid == u_queue_gate.g_slot_state[0].valid)
                  && (u_queue_gold.g_slot_state[1].valid == u_queue_gate.g_slot_state[1].valid)
                  && (u_queue_gold.g_slot_state[0].left  == u_queue_gate.g_slot_state[0].left)
                  && (u_queue_gold.g_slot_state[1].left  == u_queue_gate.g_slot_state[1].left)
                  && (u_queue_gold.g_entry[0].u_entry_gate.u_icg.enable_latch
                      == u_queue_gate.g_entry[0].u_entry_gate.u_icg.enable_latch)
                  && (u_queue_gold.g_entry[1].u_entry_gate.u_icg.enable_latch
                      == u_queue_gate.g_entry[1].u_entry_gate.u_icg.enable_latch);

endmodule
