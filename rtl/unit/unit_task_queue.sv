// ============================================================================
// unit_task_queue.sv  Task entries by slot, payload and done report
// ============================================================================

module unit_task_queue (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  task_valid,
  output logic                  task_ready,
  input  logic [128:0]          task_data,

  output logic                  done_valid,
  input  logic                  done_ready,
  output logic                  done_task,
  input  logic [1:0]            wr_ack,

  output logic                  pending_valid,
  output logic                  pending_slot,
  input  logic                  pending_take,

  output logic [1:0]            entry_combine,
  output logic [1:0][6:0]       entry_products_m1,
  output logic [1:0][6:0]       entry_inner_stride,
  output logic [1:0][6:0]       entry_outer_stride,
  output logic [1:0][7:0]       entry_coef_stride,
  output logic [1:0][8:0]       entry_coef_modulo,
  output logic [1:0][6:0]       entry_base,
  output logic [1:0][6:0]       entry_count_m1,
  output logic [1:0][7:0]       entry_coef_base,
  output logic [1:0][4:0]       entry_shift,
  output logic [1:0][5:0]       entry_output_id,
  output logic [1:0][3:0][5:0]  entry_input_id,

  output logic                  coef_write,
  output logic [7:0]            coef_write_addr,
  output logic [63:0]           coef_write_data
);

  localparam logic [1:0] KERNEL_COMBINE   = 2'd1;
  localparam logic [1:0] KERNEL_COEF_LOAD = 2'd2;
  localparam logic [1:0] KERNEL_EGRESS    = 2'd3;

  // ------------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------------
  logic         beat_valid;
  logic         beat_offered;
  logic [128:0] beat_data;
  logic         beat;

  // The scheduler dispatches only into a free slot and sends a coefficient
  // load only to an idle unit, so every beat can be taken once out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid   <= 1'b0;
      beat_offered <= 1'b0;
      task_ready   <= 1'b0;
    end else begin
      beat_valid   <= task_valid;
      beat_offered <= task_ready;
      task_ready   <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= task_data;
  end

  assign beat = beat_valid && beat_offered;

  // ------------------------------------------------------------------------
  // Task word fields
  // ------------------------------------------------------------------------
  logic [63:0] beat0;
  logic [63:0] beat1;
  logic [1:0]  kernel;
  logic        task_slot;
  logic        combine_task;
  logic        payload_active;
  logic        task_word;
  logic        coef_load_word;
  logic        payload_beat;
  logic [1:0]  load;

  assign beat0        = beat_data[63:0];
  assign beat1        = beat_data[127:64];
  assign kernel       = beat0[1:0];
  assign task_slot    = beat_data[128];
  assign combine_task = (kernel == KERNEL_COMBINE);

  assign payload_beat   = beat && payload_active;
  assign coef_load_word = beat && !payload_active && (kernel == KERNEL_COEF_LOAD);
  assign task_word      = beat && !payload_active && (kernel != KERNEL_COEF_LOAD);
  assign load[0]        = task_word && !task_slot;
  assign load[1]        = task_word && task_slot;

  // combine runs as a mac with one product per input, all on the same word
  logic [6:0] decoded_products_m1;
  logic [6:0] decoded_inner_stride;
  logic [6:0] decoded_outer_stride;
  logic [7:0] decoded_coef_stride;
  logic [8:0] decoded_coef_modulo;

  always_comb begin
    if (combine_task) begin
      decoded_products_m1  = {5'd0, beat0[3:2]};
      decoded_inner_stride = 7'd0;
      decoded_outer_stride = 7'd1;
      decoded_coef_stride  = 8'd1;
      decoded_coef_modulo  = 9'd256;
    end else begin
      decoded_products_m1  = beat1[33:27];
      decoded_inner_stride = beat1[40:34];
      decoded_outer_stride = beat1[47:41];
      decoded_coef_stride  = beat1[55:48];
      decoded_coef_modulo  = (beat1[63:56] == 8'd0) ? 9'd256 : {1'b0, beat1[63:56]};
    end
  end

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------
  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic            entry_clk;
    logic            combine;
    logic [6:0]      products_m1;
    logic [6:0]      inner_stride;
    logic [6:0]      outer_stride;
    logic [7:0]      coef_stride;
    logic [8:0]      coef_modulo;
    logic [6:0]      base;
    logic [6:0]      count_m1;
    logic [7:0]      coef_base;
    logic [4:0]      shift;
    logic [5:0]      output_id;
    logic [3:0][5:0] input_id;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load[slot]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      combine      <= combine_task;
      products_m1  <= decoded_products_m1;
      inner_stride <= decoded_inner_stride;
      outer_stride <= decoded_outer_stride;
      coef_stride  <= decoded_coef_stride;
      coef_modulo  <= decoded_coef_modulo;
      shift        <= beat1[4:0];
      base         <= beat1[11:5];
      count_m1     <= beat1[18:12];
      coef_base    <= beat1[26:19];
      output_id    <= beat0[21:16];
      input_id[0]  <= beat0[34:29];
      input_id[1]  <= beat0[47:42];
      input_id[2]  <= beat1[32:27];
      input_id[3]  <= beat1[45:40];
    end

    assign entry_combine[slot]      = combine;
    assign entry_products_m1[slot]  = products_m1;
    assign entry_inner_stride[slot] = inner_stride;
    assign entry_outer_stride[slot] = outer_stride;
    assign entry_coef_stride[slot]  = coef_stride;
    assign entry_coef_modulo[slot]  = coef_modulo;
    assign entry_base[slot]         = base;
    assign entry_count_m1[slot]     = count_m1;
    assign entry_coef_base[slot]    = coef_base;
    assign entry_shift[slot]        = shift;
    assign entry_output_id[slot]    = output_id;
    assign entry_input_id[slot]     = input_id;
  end

  // ------------------------------------------------------------------------
  // Tasks not yet started, oldest first
  // ------------------------------------------------------------------------
  logic [1:0] order_valid;
  logic [1:0] order_slot;
  logic [1:0] order_valid_next;
  logic [1:0] order_slot_next;

  always_comb begin
    order_valid_next = order_valid;
    order_slot_next  = order_slot;
    if (pending_take) begin
      order_valid_next = {1'b0, order_valid[1]};
      order_slot_next  = {order_slot[1], order_slot[1]};
    end
    if (task_word) begin
      if (!order_valid_next[0]) begin
        order_valid_next[0] = 1'b1;
        order_slot_next[0]  = task_slot;
      end else begin
        order_valid_next[1] = 1'b1;
        order_slot_next[1]  = task_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= 2'b00;
      order_slot  <= 2'b00;
    end else begin
      order_valid <= order_valid_next;
      order_slot  <= order_slot_next;
    end
  end

  assign pending_valid = order_valid[0];
  assign pending_slot  = order_slot[0];

  // ------------------------------------------------------------------------
  // Write acknowledges and done report
  // ------------------------------------------------------------------------
  logic [1:0]      ack_seen;
  logic [1:0]      entry_valid;
  logic [1:0][7:0] acks_left;
  logic [1:0]      finished;
  logic            done_taken;

  assign done_taken = done_valid && done_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_seen <= 2'b00;
    end else begin
      ack_seen <= wr_ack;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot_state
    logic       valid;
    logic [7:0] left;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        left  <= 8'd0;
      end else if (load[slot]) begin
        valid <= 1'b1;
        left  <= {1'b0, beat1[18:12]} + 8'd1;
      end else begin
        if (done_taken && (done_task == 1'(slot))) begin
          valid <= 1'b0;
        end
        if (ack_seen[slot]) begin
          left <= left - 8'd1;
        end
      end
    end

    assign entry_valid[slot] = valid;
    assign acks_left[slot]   = left;
    assign finished[slot]    = valid && (left == 8'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_task  <= 1'b0;
    end else if (done_valid) begin
      if (done_ready) begin
        done_valid <= 1'b0;
      end
    end else if (finished != 2'b00) begin
      done_valid <= 1'b1;
      done_task  <= !finished[0];
    end
  end

  // ------------------------------------------------------------------------
  // Coefficient payload
  // ------------------------------------------------------------------------
  logic [7:0] payload_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_active  <= 1'b0;
      payload_left    <= 8'd0;
      coef_write_addr <= 8'd0;
    end else if (coef_load_word) begin
      payload_active  <= 1'b1;
      payload_left    <= beat1[34:27];
      coef_write_addr <= beat1[26:19];
    end else if (payload_beat) begin
      payload_left    <= payload_left - 8'd1;
      coef_write_addr <= coef_write_addr + 8'd1;
      if (payload_left == 8'd0) begin
        payload_active <= 1'b0;
      end
    end
  end

  assign coef_write      = payload_beat;
  assign coef_write_data = beat_data[63:0];

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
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

  assert property (@(posedge clk) disable iff (!checks_on) task_word |-> !entry_valid[task_slot]);
  assert property (@(posedge clk) disable iff (!checks_on) task_word |-> kernel != KERNEL_EGRESS);
  assert property (@(posedge clk) disable iff (!checks_on) coef_load_word |-> entry_valid == 2'b00);
  assert property (@(posedge clk) disable iff (!checks_on) ack_seen[0] |-> entry_valid[0] && acks_left[0] != 8'd0);
  assert property (@(posedge clk) disable iff (!checks_on) ack_seen[1] |-> entry_valid[1] && acks_left[1] != 8'd0);

endmodule
