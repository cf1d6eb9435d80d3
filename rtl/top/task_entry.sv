// ============================================================================
// task_entry.sv  One task table entry with completion match
// ============================================================================

module task_entry (
  input  logic         clk,
  input  logic         rst_n,

  // insertion
  input  logic         write_enable,
  input  logic         insert,
  input  logic [127:0] write_descriptor,
  input  logic [3:0]   write_pending,
  input  logic [6:0]   write_distance,
  input  logic         write_free,
  input  logic         dispatched,

  // registered completion bus
  input  logic         bus_valid,
  input  logic [12:0]  bus_ref,

  // allocator events and targets
  input  logic         fill_event_valid,
  input  logic [5:0]   fill_event_id,
  input  logic         free_event_valid,
  input  logic [5:0]   free_event_id,
  input  logic [7:0]   unit_available,
  input  logic         any_unit_available,
  input  logic         egress_available,
  input  logic         unit_path_free,

  output logic         valid,
  output logic         eligible,
  output logic         egress,
  output logic [8:0]   unit_target,
  output logic [8:0]   target_select,
  output logic [127:0] descriptor
);

  logic [127:0] descriptor_q;
  logic         valid_q;
  logic [3:0]   pending_q;
  logic [6:0]   distance_q;
  logic         free_q;
  logic         eligible_q;

  logic [1:0]   kernel;
  logic [3:0]   target;
  logic [5:0]   output_id;
  logic [3:0][12:0] input_ref;
  logic [3:0]   match;
  logic         output_filled;
  logic         output_freed;
  logic         target_ok;
  logic         ready;

  assign kernel = descriptor_q[1:0];
  assign target = descriptor_q[7:4];
  assign output_id = descriptor_q[21:16];
  assign input_ref[0] = descriptor_q[41:29];
  assign input_ref[1] = descriptor_q[54:42];
  assign input_ref[2] = descriptor_q[103:91];
  assign input_ref[3] = descriptor_q[116:104];

  // completion match, flat 13-bit compare per input
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      match[i] = bus_valid && bus_ref == input_ref[i];
    end
  end

  assign output_filled = fill_event_valid && fill_event_id == output_id;
  assign output_freed = free_event_valid && free_event_id == output_id;
  assign ready = pending_q == 4'd0;
  assign egress = kernel == 2'd3;
  assign target_ok = target[3] ? any_unit_available : unit_available[target[2:0]];

  always_ff @(posedge clk) begin
    if (write_enable) begin
      descriptor_q <= write_descriptor;
    end
  end

  // free_q and distance_q track the output buffer through the fill and free
  // events, one cycle behind the allocator (distance is the named generation
  // minus the buffer's). A fill event in the current cycle already blocks the
  // entry, and a late free only delays it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      pending_q <= 4'd0;
      distance_q <= 7'd0;
      free_q <= 1'b0;
      eligible_q <= 1'b0;
    end else begin
      eligible_q <= valid_q && ready && (egress ? egress_available :
                    (free_q && !output_filled && distance_q == 7'd1 && target_ok && unit_path_free));
      if (write_enable) begin
        valid_q <= insert;
        pending_q <= write_pending;
        distance_q <= write_distance;
        free_q <= write_free;
      end else begin
        if (dispatched) begin
          valid_q <= 1'b0;
        end
        pending_q <= pending_q & ~match;
        distance_q <= distance_q - {6'd0, output_filled};
        free_q <= (free_q && !output_filled) || output_freed;
      end
    end
  end

  assign valid = valid_q;
  assign eligible = eligible_q;
  assign target_select = target[3] ? 9'h100 : 9'(1 << target[2:0]);
  assign unit_target = (valid_q && !egress) ? target_select : 9'd0;
  assign descriptor = descriptor_q;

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

  a_insert_into_free : assert property (@(posedge clk) disable iff (!checks_on)
    write_enable |-> !valid_q);

  a_dispatch_ready : assert property (@(posedge clk) disable iff (!checks_on)
    dispatched |-> valid_q && ready && eligible_q);

  a_fill_free_apart : assert property (@(posedge clk) disable iff (!checks_on)
    valid_q |-> !(output_filled && output_freed));

  a_filled_when_free : assert property (@(posedge clk) disable iff (!checks_on)
    valid_q && !egress && output_filled |-> free_q);

  a_no_double_match : assert property (@(posedge clk) disable iff (!checks_on)
    valid_q |-> (match & pending_q) == 4'd0 || (match & pending_q) == 4'd1 ||
                (match & pending_q) == 4'd2 || (match & pending_q) == 4'd4 ||
                (match & pending_q) == 4'd8);

endmodule
