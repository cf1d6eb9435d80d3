// ============================================================================
// task_modulo_load.sv  Survivor E, part 2: no load of the working slot
// ============================================================================
//
// Part 2 of the decomposed proof of survivor E. On the original task queue
// and address generator (task_modulo_path.sv), under the rules of the
// scheduler and write master that task_modulo_env.sv states, the queue never
// loads the slot whose task the address generator is working on. That is the
// one rule that part 1 (task_modulo_pair.sv) assumes. RULES = 0 leaves the
// environment's rules out, to show that the claim needs them.

module task_modulo_load #(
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
  input  logic            credit_return
);

  logic [139:0] observed;
  logic         gen_active;
  logic         gen_task_slot;
  logic [1:0]   slot_load;
  logic         done_valid;
  logic         done_task;
  logic [1:0]   output_issued;
  logic [46:0]  probe;

  task_modulo_env #(
    .RULES (RULES)
  ) u_env (
    .clk             (clk),
    .rst_n           (rst_n),
    .task_valid      (task_valid),
    .task_data       (task_data),
    .done_ready      (done_ready),
    .wr_ack          (wr_ack),
    .request_blocked (request_blocked),
    .control_room    (control_room),
    .credit_return   (credit_return),
    .observed        (observed),
    .gen_active      (gen_active),
    .gen_task_slot   (gen_task_slot),
    .slot_load       (slot_load),
    .done_valid      (done_valid),
    .done_task       (done_task),
    .output_issued   (output_issued),
    .probe           (probe)
  );

  // ------------------------------------------------------------------------
  // State of the original path, as task_modulo_path.sv brings it out
  // ------------------------------------------------------------------------
  logic [6:0]      output_index;
  logic [1:0]      valid;
  logic [1:0][7:0] left;
  logic [1:0]      ack_seen;
  logic [1:0]      order_valid;
  logic [1:0]      order_slot;
  logic [1:0][6:0] count_m1;
  logic [1:0]      entry_latch;

  assign output_index = probe[46:40];
  assign valid        = probe[39:38];
  assign left         = probe[37:22];
  assign ack_seen     = probe[21:20];
  assign order_valid  = probe[19:18];
  assign order_slot   = probe[17:16];
  assign count_m1     = probe[15:2];
  assign entry_latch  = probe[1:0];

  // The load that each entry's clock gate let through at the last rising
  // edge: load comes from registers alone, so it holds from one rising edge
  // to the next, and the falling edge samples what the gate's latch holds
  // while the clock is high
  logic [1:0] load_at_fall;

  always_ff @(negedge clk) begin
    load_at_fall <= slot_load;
  end

  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Claim: the queue never loads the slot of the running task
  // ------------------------------------------------------------------------
  always_comb begin
    if (reset_seen_q) begin
      assert (!(gen_active && slot_load[gen_task_slot]));
    end
  end

  // Reached in the cover task: the other slot loaded while a task runs, and
  // a done report taken
  always_comb begin
    if (reset_seen_q) begin
      cover (gen_active && slot_load[!gen_task_slot]);
      cover (done_valid && done_ready);
    end
  end

  // ------------------------------------------------------------------------
  // Helper invariants, each proved with the claim. They state how far a
  // slot's task has come: waiting in the order queue with nothing issued,
  // running with output_index outputs issued, or issued in full; and that
  // the acknowledges count down the slot's outputs
  // ------------------------------------------------------------------------
  // The environment's counts of outputs issued and writes acknowledged for
  // each slot since it was loaded; without the rules there are none, and
  // the bounded run needs no helpers
  if (RULES) begin : g_helpers
    logic [1:0][7:0] issued_q;
    logic [1:0][7:0] acked_q;

    assign issued_q = u_env.g_rules.issued_q;
    assign acked_q  = u_env.g_rules.acked_q;

    always_comb begin
      if (reset_seen_q) begin
        for (int slot = 0; slot < 2; slot++) begin
          assert (acked_q[slot] <= issued_q[slot]);
          assert (issued_q[slot] <= 8'(count_m1[slot]) + 8'd1);
          if (valid[slot]) begin
            assert (left[slot] + acked_q[slot] == 8'(count_m1[slot]) + 8'd1 + 8'(ack_seen[slot]));
          end else begin
            assert (acked_q[slot] == issued_q[slot]);
            assert (!ack_seen[slot]);
          end
          if (order_valid[0] && (order_slot[0] == 1'(slot))) begin
            assert (valid[slot] && (issued_q[slot] == 8'd0));
            assert (!(gen_active && (gen_task_slot == 1'(slot))));
          end
          if (order_valid[1] && (order_slot[1] == 1'(slot))) begin
            assert (valid[slot] && (issued_q[slot] == 8'd0));
            assert (!(gen_active && (gen_task_slot == 1'(slot))));
          end
        end
        if (order_valid[1]) begin
          assert (order_valid[0] && (order_slot[0] != order_slot[1]));
        end
        if (gen_active) begin
          assert (valid[gen_task_slot]);
          assert (issued_q[gen_task_slot] == 8'(output_index));
          assert (output_index <= count_m1[gen_task_slot]);
        end
        if (done_valid) begin
          assert (valid[done_task] && (left[done_task] == 8'd0));
        end
      end
    end
  end

  // The entry clock gates hold what load was at the last rising edge, from
  // power-up on, reset or not
  always_comb begin
    if (clk) begin
      assert (entry_latch == load_at_fall);
    end else begin
      assert (load_at_fall == slot_load);
    end
  end

endmodule
