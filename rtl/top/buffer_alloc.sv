// ============================================================================
// buffer_alloc.sv  Buffer allocator for the 64 buffers
// ============================================================================

module buffer_alloc (
  input  logic              clk,
  input  logic              rst_n,

  // completion bus
  input  logic              bus_valid,
  input  logic [5:0]        bus_id,
  input  logic [3:0]        bus_consumers,

  // fill starts
  input  logic              dispatch_fill_valid,
  input  logic [5:0]        dispatch_fill_id,
  input  logic              ring_fill_valid,
  input  logic [63:0]       ring_fill_mask,
  input  logic [15:0]       ring_segment,

  // one input of a done task
  input  logic              release_valid,
  input  logic [5:0]        release_id,

  output logic [63:0][1:0]  buffer_state,
  output logic [63:0][6:0]  buffer_generation,
  output logic [63:0][3:0]  buffer_count,
  output logic [63:0][15:0] buffer_segment,
  output logic [63:0]       buffer_segment_valid,
  output logic [63:0]       buffer_free,
  output logic              underflow,

  // fill and free events for the task table, one of each per cycle
  output logic              fill_event_valid,
  output logic [5:0]        fill_event_id,
  output logic              free_event_valid,
  output logic [5:0]        free_event_id,
  output logic [63:0]       announce_pending,
  output logic              announce_busy
);

  logic [63:0] complete_hit;
  logic [63:0] dispatch_hit;
  logic [63:0] ring_hit;
  logic [63:0] release_hit;
  logic [63:0] underflow_hit;
  logic [63:0] freed_hit;

  // id decode
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      complete_hit[b] = bus_valid && bus_id == 6'(b);
      dispatch_hit[b] = dispatch_fill_valid && dispatch_fill_id == 6'(b);
      ring_hit[b] = ring_fill_valid && ring_fill_mask[b];
      release_hit[b] = release_valid && release_id == 6'(b);
    end
  end

  // The buffer records reset from a registered copy of the reset, one cycle
  // after the rest of the core. Nothing reaches a buffer in the first cycle out
  // of reset, and a timed reset lets their enables become clock gates.
  logic entry_rst_n_q;

  always_ff @(posedge clk) begin
    entry_rst_n_q <= rst_n;
  end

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

  for (genvar b = 0; b < 64; b++) begin : g_buffer
    buffer_entry u_entry (
      .clk                (clk),
      .rst_n              (entry_rst_n_q),
      // assertions only: they wait for both the reset and its copy to end
      .checks_on          (checks_on && entry_rst_n_q),
      .complete_hit       (complete_hit[b]),
      .complete_consumers (bus_consumers),
      .fill_hit           (dispatch_hit[b] || ring_hit[b]),
      .ring_hit           (ring_hit[b]),
      .ring_segment       (ring_segment),
      .release_hit        (release_hit[b]),
      .state              (buffer_state[b]),
      .generation         (buffer_generation[b]),
      .count              (buffer_count[b]),
      .segment            (buffer_segment[b]),
      .segment_valid      (buffer_segment_valid[b]),
      .freed              (freed_hit[b]),
      .underflow          (underflow_hit[b])
    );

    assign buffer_free[b] = buffer_state[b] == 2'd0;
  end

  assign underflow = underflow_hit != 64'd0;

  // ==========================================================================
  // Events for the task table
  // ==========================================================================

  // Fill starts of a segment are announced one per cycle, lowest id first;
  // dispatch waits meanwhile, so no other fill event competes with them.
  logic [63:0] pending_q;
  logic [63:0] announce;
  logic [5:0]  announce_id;
  logic        fill_event_q;
  logic [5:0]  fill_event_id_q;
  logic        free_event_q;
  logic [5:0]  free_event_id_q;
  logic        announce_busy_q;
  logic [63:0] pending_next;

  always_comb begin
    announce_id = 6'd0;
    for (int b = 63; b >= 0; b--) begin
      if (pending_q[b]) begin
        announce_id = 6'(b);
      end
    end
  end

  assign announce = (pending_q != 64'd0) ? 64'(1) << announce_id : 64'd0;
  assign pending_next = (pending_q & ~announce) | (ring_fill_valid ? ring_fill_mask : 64'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 64'd0;
      fill_event_q <= 1'b0;
      free_event_q <= 1'b0;
      announce_busy_q <= 1'b0;
    end else begin
      pending_q <= pending_next;
      fill_event_q <= dispatch_fill_valid || pending_q != 64'd0;
      free_event_q <= freed_hit != 64'd0;
      announce_busy_q <= pending_next != 64'd0 || pending_q != 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    fill_event_id_q <= dispatch_fill_valid ? dispatch_fill_id : announce_id;
    free_event_id_q <= release_id;
  end

  assign fill_event_valid = fill_event_q;
  assign fill_event_id = fill_event_id_q;
  assign free_event_valid = free_event_q;
  assign free_event_id = free_event_id_q;
  assign announce_pending = pending_q;

  // Busy while fills wait and in the cycle their last announcement is seen.
  assign announce_busy = announce_busy_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // a segment start takes the buffer, so dispatch never fills it in that cycle
  a_one_fill_source : assert property (@(posedge clk) disable iff (!checks_on)
    (dispatch_hit & ring_hit) == 64'd0);

  a_no_dispatch_while_announcing : assert property (@(posedge clk) disable iff (!checks_on)
    dispatch_fill_valid |-> pending_q == 64'd0);

  a_announce_before_refill : assert property (@(posedge clk) disable iff (!checks_on)
    ring_fill_valid |-> (pending_q & ring_fill_mask) == 64'd0);

endmodule
