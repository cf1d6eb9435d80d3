// ============================================================================
// egress_reader.sv  Egress task reads and AXI4-Stream output
// ============================================================================

module egress_reader (
  input  logic        clk,
  input  logic        rst_n,

  // dispatched egress task
  input  logic        task_valid,
  input  logic        task_slot,
  input  logic [5:0]  task_buffer,
  input  logic [6:0]  task_base,
  input  logic [6:0]  task_count_m1,
  input  logic [7:0]  task_tag,

  // done
  output logic        done_valid,
  output logic        done_slot,
  input  logic        done_ready,

  // read master
  output logic        egr_rd_req_valid,
  input  logic        egr_rd_req_ready,
  output logic [2:0]  egr_rd_req_bank,
  output logic [9:0]  egr_rd_req_addr,
  input  logic        egr_rd_rsp_valid,
  input  logic [63:0] egr_rd_rsp_data,

  // egress port
  output logic [63:0] egress_tdata,
  output logic        egress_tvalid,
  input  logic        egress_tready,
  output logic        egress_tlast,
  output logic [7:0]  egress_tuser
);

  // A word of credit returns ten cycles after its request is made, so ten
  // words keep the port at full rate when reads meet no contention.
  localparam int DEPTH = 10;

  logic [1:0][5:0] buffer_q;
  logic [1:0][6:0] base_q;
  logic [1:0][6:0] count_m1_q;
  logic [1:0][7:0] tag_q;
  logic [1:0]      reading_q;

  // ==========================================================================
  // Read requests, in slot order, one word of credit each
  // ==========================================================================

  logic       read_slot_q;
  logic [6:0] read_word_q;
  logic       request_q;
  logic [2:0] request_bank_q;
  logic [9:0] request_addr_q;
  logic [3:0] reserved_q;
  logic       request_free;
  logic       issue;
  logic       pop;
  logic       read_last;

  assign request_free = !request_q || egr_rd_req_ready;
  assign issue = reading_q[read_slot_q] && reserved_q < 4'(DEPTH) && request_free;
  assign read_last = read_word_q == count_m1_q[read_slot_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q <= 2'd0;
      read_slot_q <= 1'b0;
      read_word_q <= 7'd0;
      request_q <= 1'b0;
      reserved_q <= 4'd0;
    end else begin
      if (task_valid) begin
        reading_q[task_slot] <= 1'b1;
      end
      if (issue) begin
        request_q <= 1'b1;
        if (read_last) begin
          reading_q[read_slot_q] <= 1'b0;
          read_slot_q <= !read_slot_q;
          read_word_q <= 7'd0;
        end else begin
          read_word_q <= read_word_q + 7'd1;
        end
      end else if (egr_rd_req_ready) begin
        request_q <= 1'b0;
      end
      reserved_q <= reserved_q + {3'd0, issue} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (task_valid) begin
      buffer_q[task_slot] <= task_buffer;
      base_q[task_slot] <= task_base;
      count_m1_q[task_slot] <= task_count_m1;
      tag_q[task_slot] <= task_tag;
    end
    if (issue) begin
      request_bank_q <= buffer_q[read_slot_q][5:3];
      request_addr_q <= {buffer_q[read_slot_q][2:0], base_q[read_slot_q] + read_word_q};
    end
  end

  assign egr_rd_req_valid = rst_n && request_q;
  assign egr_rd_req_bank = request_bank_q;
  assign egr_rd_req_addr = request_addr_q;

  // ==========================================================================
  // Response buffer
  // ==========================================================================

  logic [DEPTH-1:0][63:0] fifo_q;
  logic [3:0]             fifo_write_q;
  logic [3:0]             fifo_read_q;
  logic [3:0]             fifo_count_q;
  logic [63:0]            fifo_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_q <= 4'd0;
      fifo_read_q <= 4'd0;
      fifo_count_q <= 4'd0;
    end else begin
      if (egr_rd_rsp_valid) begin
        fifo_write_q <= (fifo_write_q == 4'(DEPTH - 1)) ? 4'd0 : fifo_write_q + 4'd1;
      end
      if (pop) begin
        fifo_read_q <= (fifo_read_q == 4'(DEPTH - 1)) ? 4'd0 : fifo_read_q + 4'd1;
      end
      fifo_count_q <= fifo_count_q + {3'd0, egr_rd_rsp_valid} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (egr_rd_rsp_valid && fifo_write_q == 4'(i)) begin
        fifo_q[i] <= egr_rd_rsp_data;
      end
    end
  end

  always_comb begin
    fifo_head = 64'd0;
    for (int i = 0; i < DEPTH; i++) begin
      fifo_head = fifo_head | ((fifo_read_q == 4'(i)) ? fifo_q[i] : 64'd0);
    end
  end

  // ==========================================================================
  // Output register, held while egress_tready is low
  // ==========================================================================

  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic        out_last_q;
  logic [7:0]  out_tag_q;
  logic        out_slot_q;
  logic        send_slot_q;
  logic [6:0]  send_word_q;
  logic        send_last;
  logic        leave;
  logic [1:0]  done_q;

  assign pop = fifo_count_q != 4'd0 && (!out_valid_q || egress_tready);
  assign send_last = send_word_q == count_m1_q[send_slot_q];
  assign leave = out_valid_q && egress_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
      send_slot_q <= 1'b0;
      send_word_q <= 7'd0;
      done_q <= 2'd0;
    end else begin
      if (pop) begin
        out_valid_q <= 1'b1;
        out_last_q <= send_last;
        if (send_last) begin
          send_slot_q <= !send_slot_q;
          send_word_q <= 7'd0;
        end else begin
          send_word_q <= send_word_q + 7'd1;
        end
      end else if (egress_tready) begin
        out_valid_q <= 1'b0;
      end
      if (leave && out_last_q) begin
        done_q[out_slot_q] <= 1'b1;
      end
      if (done_valid && done_ready) begin
        done_q[done_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data_q <= fifo_head;
      out_tag_q <= tag_q[send_slot_q];
      out_slot_q <= send_slot_q;
    end
  end

  assign egress_tvalid = rst_n && out_valid_q;
  assign egress_tdata = out_data_q;
  assign egress_tlast = out_last_q;
  assign egress_tuser = out_tag_q;

  assign done_valid = done_q != 2'd0;
  assign done_slot = !done_q[0];

  // ==========================================================================
  // Assertions
  // ==========================================================================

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

  a_fifo_room : assert property (@(posedge clk) disable iff (!checks_on)
    egr_rd_rsp_valid |-> fifo_count_q < 4'(DEPTH) || pop);

  a_credit : assert property (@(posedge clk) disable iff (!checks_on)
    fifo_count_q <= reserved_q);

  a_task_into_idle_slot : assert property (@(posedge clk) disable iff (!checks_on)
    task_valid |-> !reading_q[task_slot] && !done_q[task_slot]);

  a_output_held : assert property (@(posedge clk) disable iff (!checks_on)
    out_valid_q && !egress_tready |-> !pop);

endmodule
