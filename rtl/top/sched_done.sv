// ============================================================================
// sched_done.sv  Done collection, input releases and output completions
// ============================================================================

module sched_done (
  input  logic                      clk,
  input  logic                      rst_n,

  // unit done ports
  input  logic [7:0]                done_valid,
  output logic [7:0]                done_ready,
  input  logic [7:0]                done_task,

  // egress reader done
  input  logic                      egress_done_valid,
  output logic                      egress_done_ready,
  input  logic                      egress_done_slot,

  // queue slot records
  input  logic [7:0][1:0][5:0]      record_output,
  input  logic [7:0][1:0][3:0]      record_consumers,
  input  logic [7:0][1:0][3:0]      record_inputs,
  input  logic [7:0][1:0][3:0][5:0] record_input_id,
  input  logic [1:0][5:0]           egress_record_id,
  output logic                      slot_release_valid,
  output logic [3:0]                slot_release_source,
  output logic                      slot_release_slot,

  // completion queue
  input  logic                      admit,
  output logic [1:0]                in_flight,
  output logic                      push_valid,
  output logic [5:0]                push_id,
  output logic [3:0]                push_consumers,

  // allocator reference counts, one input per cycle
  output logic                      release_valid,
  output logic [5:0]                release_id
);

  localparam int SOURCES = 9;

  logic [SOURCES-1:0] pending_q;
  logic [SOURCES-1:0] pending_slot_q;
  logic [SOURCES-1:0] offer_valid;
  logic [SOURCES-1:0] offer_slot;
  logic [SOURCES-1:0] offer_ready;
  logic [3:0]         last_q;
  logic [3:0]         pick;
  logic [SOURCES-1:0] pick_select;
  logic               pick_slot;
  logic               pick_any;
  logic               pick_valid;
  logic [SOURCES:1][4:0] order;
  logic [15:0]        pending_wide;

  // slot record read
  logic               read_valid_q;
  logic [3:0]         read_source_q;
  logic               read_slot_q;

  // releases and completion push
  logic               push_q;
  logic [5:0]         output_id_q;
  logic [3:0]         consumers_q;
  logic [3:0]         left_q;
  logic [3:0][5:0]    input_id_q;
  logic [3:0]         lowest;
  logic [3:0]         left_next;

  assign offer_valid = {egress_done_valid, done_valid};
  assign offer_slot = {egress_done_slot, done_task};

  // One done is held per source. Ready is registered, so a source gets at most
  // one done every other cycle, far above any task rate.
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      offer_ready[s] = rst_n && !pending_q[s];
    end
  end

  assign done_ready = offer_ready[7:0];
  assign egress_done_ready = offer_ready[8];

  // round-robin from the source after the last one taken
  assign pending_wide = 16'(pending_q);

  always_comb begin
    pick = 4'd0;
    pick_any = 1'b0;
    for (int k = SOURCES; k >= 1; k--) begin
      order[k] = {1'b0, last_q} + 5'(k);
      if (order[k] >= 5'(SOURCES)) begin
        order[k] = order[k] - 5'(SOURCES);
      end
      if (pending_wide[order[k][3:0]]) begin
        pick = order[k][3:0];
        pick_any = 1'b1;
      end
    end
  end

  always_comb begin
    pick_slot = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      pick_select[s] = pick == 4'(s);
      pick_slot = pick_slot | (pick_select[s] && pending_slot_q[s]);
    end
  end

  // A done enters only when the stages after it will be empty for it.
  always_comb begin
    lowest = left_q & (~left_q + 4'd1);
    left_next = left_q & ~lowest;
  end

  assign pick_valid = pick_any && admit && !read_valid_q && left_next == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      last_q <= 4'd8;
      read_valid_q <= 1'b0;
      push_q <= 1'b0;
      left_q <= 4'd0;
    end else begin
      pending_q <= (pending_q | (offer_valid & offer_ready)) & ~(pick_valid ? pick_select : '0);
      if (pick_valid) begin
        last_q <= pick;
      end
      read_valid_q <= pick_valid;
      push_q <= 1'b0;
      left_q <= left_next;
      if (read_valid_q) begin
        push_q <= !read_source_q[3];
        left_q <= read_source_q[3] ? 4'b0001 : record_inputs[read_source_q[2:0]][read_slot_q];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (offer_valid[s] && offer_ready[s]) begin
        pending_slot_q[s] <= offer_slot[s];
      end
    end
    if (pick_valid) begin
      read_source_q <= pick;
      read_slot_q <= pick_slot;
    end
    if (read_valid_q) begin
      output_id_q <= record_output[read_source_q[2:0]][read_slot_q];
      consumers_q <= record_consumers[read_source_q[2:0]][read_slot_q];
      input_id_q <= record_input_id[read_source_q[2:0]][read_slot_q];
      if (read_source_q[3]) begin
        input_id_q[0] <= egress_record_id[read_slot_q];
      end
    end
  end

  // The slot is free again from the cycle after its record is read.
  assign slot_release_valid = read_valid_q;
  assign slot_release_source = read_source_q;
  assign slot_release_slot = read_slot_q;

  assign push_valid = push_q;
  assign push_id = output_id_q;
  assign push_consumers = consumers_q;

  always_comb begin
    release_id = input_id_q[0];
    for (int i = 3; i >= 0; i--) begin
      if (left_q[i]) begin
        release_id = input_id_q[i];
      end
    end
  end

  assign release_valid = left_q != 4'd0;
  assign in_flight = {1'b0, read_valid_q} + {1'b0, push_q};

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

  a_stage_free : assert property (@(posedge clk) disable iff (!checks_on)
    read_valid_q |-> left_next == 4'd0);

  a_inputs_named : assert property (@(posedge clk) disable iff (!checks_on)
    push_q |-> left_q != 4'd0);

endmodule
