// ============================================================================
// write_window.sv  Acknowledges of a slot stay within its own task
// ============================================================================

module write_window #(
  parameter bit PIPE_RULE = 1'b1,
  parameter bit HELPERS   = 1'b1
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

  logic         task_ready;
  logic         done_valid;
  logic         done_task;
  logic         fire;
  logic [35:0]  request;
  logic         pending_valid;
  logic         pending_slot;
  logic         pending_take;
  logic [1:0]   slot_load;
  logic [1:0]   slot_busy;
  logic [1:0]   output_issued;
  logic         gen_active;
  logic         gen_task_slot;
  logic [46:0]  probe;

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
    .entry_combine   (),
    .entry_shift     (),
    .entry_output_id (),
    .coef_write      (),
    .coef_write_addr (),
    .coef_write_data (),
    .slot_load       (slot_load),
    .slot_busy       (slot_busy),
    .output_issued   (output_issued),
    .gen_active      (gen_active),
    .gen_task_slot   (gen_task_slot),
    .probe           (probe)
  );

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

  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Environment
  // ------------------------------------------------------------------------
  // Outputs issued and not yet acknowledged, by slot, counted from reset.
  // The read master, MAC pipe, write master and write crossbar each pass on
  // an output of a slot only while they hold one (write_stage.sby and
  // write_ack.sby), so an acknowledge comes only while this count is above 0
  logic [1:0][8:0] pipe_open_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        pipe_open_q[s] <= 9'd0;
      end else begin
        pipe_open_q[s] <= pipe_open_q[s] + 9'(output_issued[s]) - 9'(wr_ack[s]);
      end
    end
  end

  always_comb begin
    if (!reset_seen_q) begin
      assume (!rst_n);
    end else begin
      assume ((slot_load & slot_busy) == 2'b00);
      if (PIPE_RULE) begin
        for (int s = 0; s < 2; s++) begin
          assume (!wr_ack[s] || (pipe_open_q[s] != 9'd0));
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Claim: the second rule of task_modulo_env.sv
  // ------------------------------------------------------------------------
  logic [1:0][7:0] issued_q;
  logic [1:0][7:0] acked_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n || slot_load[s]) begin
        issued_q[s] <= 8'd0;
        acked_q[s]  <= 8'd0;
      end else begin
        issued_q[s] <= issued_q[s] + 8'(output_issued[s]);
        acked_q[s]  <= acked_q[s] + 8'(wr_ack[s]);
      end
    end
  end

  always_comb begin
    if (reset_seen_q) begin
      for (int s = 0; s < 2; s++) begin
        assert (!wr_ack[s] || (acked_q[s] < issued_q[s]));
      end
    end
  end

  // Reached in the cover task: the last acknowledge of a task and its done
  always_comb begin
    if (reset_seen_q && rst_n) begin
      cover (wr_ack[1] && (acked_q[1] == 8'd1) && (issued_q[1] == 8'd2));
      cover (done_valid && done_ready && (issued_q[0] == 8'd2));
    end
  end

  // ------------------------------------------------------------------------
  // Helper invariants
  // ------------------------------------------------------------------------
  // The counts of task_modulo_load.sv, with the outputs on their way
  // bounded by the task's own outputs
  logic [1:0] load_at_fall;

  always_ff @(negedge clk) begin
    load_at_fall <= slot_load;
  end

  always_comb begin
    if (clk) begin
      assert (entry_latch == load_at_fall);
    end else begin
      assert (load_at_fall == slot_load);
    end
  end

  if (HELPERS) begin : g_helpers
    always_comb begin
      if (reset_seen_q) begin
        for (int s = 0; s < 2; s++) begin
          assert (acked_q[s] <= issued_q[s]);
          assert (issued_q[s] <= 8'(count_m1[s]) + 8'd1);
          assert (9'(issued_q[s]) == 9'(acked_q[s]) + pipe_open_q[s]);
          if (valid[s]) begin
            assert (left[s] + acked_q[s] == 8'(count_m1[s]) + 8'd1 + 8'(ack_seen[s]));
          end else begin
            assert (pipe_open_q[s] == 9'd0);
            assert (!ack_seen[s]);
          end
          if (order_valid[0] && (order_slot[0] == 1'(s))) begin
            assert (valid[s] && (issued_q[s] == 8'd0));
            assert (!(gen_active && (gen_task_slot == 1'(s))));
          end
          if (order_valid[1] && (order_slot[1] == 1'(s))) begin
            assert (valid[s] && (issued_q[s] == 8'd0));
            assert (!(gen_active && (gen_task_slot == 1'(s))));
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

endmodule
