// ============================================================================
// task_modulo_env.sv  Task queue and address generator under stated rules
// ============================================================================

module task_modulo_env #(
  parameter bit RULES = 1'b1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            task_valid,
  input  logic [128:0]    task_data,
  input  logic            done_ready,
  input  logic [1:0]      wr_ack,
  input  logic            request_blocked,
  input  logic            control_room,
  input  logic            credit_return,
  output logic [139:0]    observed,
  output logic            gen_active,
  output logic            gen_task_slot,
  output logic [1:0]      slot_load,
  output logic            done_valid,
  output logic            done_task,
  output logic [1:0]      output_issued,
  output logic [46:0]     probe
);

  logic                task_ready;
  logic                fire;
  logic [35:0]         request;
  logic                pending_valid;
  logic                pending_slot;
  logic                pending_take;
  logic [1:0]          entry_combine;
  logic [1:0][4:0]     entry_shift;
  logic [1:0][5:0]     entry_output_id;
  logic                coef_write;
  logic [7:0]          coef_write_addr;
  logic [63:0]         coef_write_data;
  logic [1:0]          slot_busy;

  task_modulo_path u_path (
    .clk             (clk),
    .rst_n           (rst_n),
    .task_valid      (task_valid),
    .task_ready      (task_ready),
    .task_data       (task_data),
    .done_valid      (done_valid),
    .done_ready      (done_ready),
    .done_task       (done_task),
    .wr_ack          (wr_ack),
    .request_blocked (request_blocked),
    .control_room    (control_room),
    .credit_return   (credit_return),
    .fire            (fire),
    .request         (request),
    .pending_valid   (pending_valid),
    .pending_slot    (pending_slot),
    .pending_take    (pending_take),
    .entry_combine   (entry_combine),
    .entry_shift     (entry_shift),
    .entry_output_id (entry_output_id),
    .coef_write      (coef_write),
    .coef_write_addr (coef_write_addr),
    .coef_write_data (coef_write_data),
    .slot_load       (slot_load),
    .slot_busy       (slot_busy),
    .output_issued   (output_issued),
    .gen_active      (gen_active),
    .gen_task_slot   (gen_task_slot),
    .probe           (probe)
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
  // Scheduler and write acknowledges
  // ------------------------------------------------------------------------
  // A task word goes only to a free queue slot. Each write is acknowledged
  // once, and a write of output k follows the last read of output k, so a
  // slot never has more acknowledges than outputs whose reads have issued
  // (interface specification, sections 6.3 and 9.3). RULES = 0 leaves them
  // out, to show that the miter fails without them.
  if (RULES) begin : g_rules
    logic [1:0][7:0] issued_q;
    logic [1:0][7:0] acked_q;

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (!rst_n || slot_load[slot]) begin
          issued_q[slot] <= 8'd0;
          acked_q[slot]  <= 8'd0;
        end else begin
          issued_q[slot] <= issued_q[slot] + 8'(output_issued[slot]);
          acked_q[slot]  <= acked_q[slot] + 8'(wr_ack[slot]);
        end
      end
    end

    always_comb begin
      if (reset_seen_q) begin
        assume ((slot_load & slot_busy) == 2'b00);
        for (int slot = 0; slot < 2; slot++) begin
          assume (!wr_ack[slot] || (acked_q[slot] < issued_q[slot]));
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Observed outputs
  // ------------------------------------------------------------------------
  assign observed = reset_seen_q ? {task_ready, done_valid, done_task, fire, request, pending_valid,
                                    pending_slot, pending_take, entry_combine, entry_shift,
                                    entry_output_id, coef_write, coef_write_addr, coef_write_data}
                                 : '0;

endmodule
