// ============================================================================
// write_stage.sv  Write path stages pass on only what they hold
// ============================================================================

module write_stage #(
  parameter int STAGE      = 1,
  parameter bit READ_RULE  = 1'b1,
  parameter bit HELPERS    = 1'b1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              task_valid,
  input  logic [128:0]      task_data,
  input  logic              done_ready,
  input  logic [1:0]        wr_ack,
  input  logic              rd_req_ready,
  input  logic              rd_rsp_valid,
  input  logic [63:0]       rd_rsp_data,
  input  logic              wr_req_ready,
  input  logic [63:0]       coef_sram_rdata
);

  logic [1:0]        slot_load;
  logic [1:0]        slot_valid;
  logic [1:0][7:0]   acks_left;
  logic [1:0]        ack_seen;
  logic [1:0]        order_valid;
  logic [1:0]        order_slot;
  logic [1:0][6:0]   count_m1;
  logic [1:0]        entry_latch;
  logic              done_valid;
  logic              done_task;
  logic              gen_active;
  logic              gen_task_slot;
  logic [6:0]        output_index;
  logic              fire;
  logic              last_product;
  logic [4:0]        credits;
  logic              rd_req_valid;
  logic              read_skid;
  logic [3:0]        control_write;
  logic [3:0]        control_read;
  logic [4:0]        control_count;
  logic [15:0]       control_last;
  logic [15:0]       control_slot;
  logic [15:0]       control_latch;
  logic              response_valid;
  logic [5:1]        stage_valid;
  logic [5:1]        stage_last;
  logic [5:1]        stage_slot;
  logic              result_valid;
  logic              result_slot;
  logic [4:0]        result_write;
  logic [4:0]        result_read;
  logic [4:0]        result_count;
  logic [18:0]       result_row_slot;
  logic [18:0]       result_latch;
  logic              pop;
  logic              wr_req_valid;
  logic              wr_req_slot;
  logic              write_skid;
  logic              write_skid_slot;
  logic              write_skid_latch;

  write_path_core u_core (.*);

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
  // Environment
  // ------------------------------------------------------------------------
  // Task words, acknowledges and the write port are free. A read is
  // answered once, in request order (interface specification, section 9.3)
  logic [7:0] reads_open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_open_q <= 8'd0;
    end else begin
      reads_open_q <= reads_open_q + 8'(rd_req_valid && rd_req_ready) - 8'(rd_rsp_valid);
    end
  end

  if (READ_RULE) begin : g_read
    always_comb begin
      if (reset_seen_q) begin
        assume (!rd_rsp_valid || (reads_open_q != 8'd0));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Rows held by the control FIFO
  // ------------------------------------------------------------------------
  logic [15:0] control_held;

  always_comb begin
    for (int row = 0; row < 16; row++) begin
      control_held[row] = (4'(row) >= control_read) ? (5'(4'(row) - control_read) < control_count)
                                                     : (5'(5'(row) + 5'd16 - 5'(control_read)) < control_count);
    end
  end

  // Control FIFO rows are clock gated. Each row enable comes from flops
  // alone, so it holds from one rising edge to the next and the falling
  // edge samples what the row's latch passes
  logic [15:0] control_enable;
  logic [15:0] control_at_fall;

  always_comb begin
    for (int row = 0; row < 16; row++) begin
      control_enable[row] = fire && (control_write == 4'(row));
    end
  end

  always_ff @(negedge clk) begin
    control_at_fall <= control_enable;
  end

  if ((STAGE == 1) || (STAGE == 3)) begin : g_latches
    always_comb begin
      if (clk) begin
        assert (control_latch == control_at_fall);
      end else begin
        assert (control_at_fall == control_enable);
      end
    end
  end

  // Control FIFO pointers and read skid
  if (HELPERS && ((STAGE == 1) || (STAGE == 3))) begin : g_fifo
    always_comb begin
      if (reset_seen_q) begin
        assert ((control_count <= 5'd16) && (control_write == 4'(5'(control_read) + control_count)));
        assert (!read_skid || rd_req_valid);
        assert (9'(control_count) == 9'(rd_req_valid) + 9'(read_skid) + 9'(reads_open_q) + 9'(response_valid));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stage 1: control FIFO of the read master
  // ------------------------------------------------------------------------
  // Last reads of each slot pushed and not yet popped
  if (STAGE == 1) begin : g_control
    logic [1:0]      pushed;
    logic [1:0]      popped;
    logic [1:0][8:0] open_q;
    logic [1:0][8:0] held;

    assign pushed = {2{fire && last_product}} & {gen_task_slot, !gen_task_slot};
    assign popped = {2{response_valid && control_last[control_read]}}
                  & {control_slot[control_read], !control_slot[control_read]};

    always_ff @(posedge clk) begin
      for (int s = 0; s < 2; s++) begin
        if (!rst_n) begin
          open_q[s] <= 9'd0;
        end else begin
          open_q[s] <= open_q[s] + 9'(pushed[s]) - 9'(popped[s]);
        end
      end
    end

    always_comb begin
      for (int s = 0; s < 2; s++) begin
        held[s] = 9'd0;
        for (int row = 0; row < 16; row++) begin
          held[s] = held[s] + 9'(control_held[row] && control_last[row] && (control_slot[row] == 1'(s)));
        end
      end
    end

    always_comb begin
      if (reset_seen_q) begin
        assert (!response_valid || (control_count != 5'd0));
        for (int s = 0; s < 2; s++) begin
          assert (!popped[s] || (open_q[s] != 9'd0));
          if (HELPERS) begin
            assert (open_q[s] == held[s]);
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stage 2: MAC pipe
  // ------------------------------------------------------------------------
  // Last reads of each slot answered and not yet a result
  if (STAGE == 2) begin : g_mac
    logic [1:0]      answered;
    logic [1:0]      resulted;
    logic [1:0][8:0] open_q;
    logic [1:0][8:0] held;

    assign answered = {2{response_valid && control_last[control_read]}}
                    & {control_slot[control_read], !control_slot[control_read]};
    assign resulted = {2{result_valid}} & {result_slot, !result_slot};

    always_ff @(posedge clk) begin
      for (int s = 0; s < 2; s++) begin
        if (!rst_n) begin
          open_q[s] <= 9'd0;
        end else begin
          open_q[s] <= open_q[s] + 9'(answered[s]) - 9'(resulted[s]);
        end
      end
    end

    always_comb begin
      for (int s = 0; s < 2; s++) begin
        held[s] = 9'(resulted[s]);
        for (int k = 1; k <= 5; k++) begin
          held[s] = held[s] + 9'(stage_valid[k] && stage_last[k] && (stage_slot[k] == 1'(s)));
        end
      end
    end

    always_comb begin
      if (reset_seen_q) begin
        for (int s = 0; s < 2; s++) begin
          assert (!resulted[s] || (open_q[s] != 9'd0));
          if (HELPERS) begin
            assert (open_q[s] == held[s]);
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stage 3: result credits
  // ------------------------------------------------------------------------
  // Each output takes a credit when its last read issues and gives it back
  // when its result leaves the FIFO, so the FIFO is never pushed full
  if (STAGE == 3) begin : g_credit
    logic [8:0] rows_taken;

    always_comb begin
      rows_taken = 9'(credits) + 9'(result_valid) + 9'(result_count);
      for (int row = 0; row < 16; row++) begin
        rows_taken = rows_taken + 9'(control_held[row] && control_last[row]);
      end
      for (int k = 1; k <= 5; k++) begin
        rows_taken = rows_taken + 9'(stage_valid[k] && stage_last[k]);
      end
    end

    always_comb begin
      if (reset_seen_q) begin
        assert (!result_valid || (result_count != 5'd19));
        if (HELPERS) begin
          assert (rows_taken == 9'd19);
          assert (result_count <= 5'd19);
        end
      end
    end
  end

endmodule
