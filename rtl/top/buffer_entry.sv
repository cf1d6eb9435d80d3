// ============================================================================
// buffer_entry.sv  State, generation and count of one buffer
// ============================================================================

module buffer_entry (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checks_on,

  input  logic        complete_hit,
  input  logic [3:0]  complete_consumers,
  input  logic        fill_hit,
  input  logic        ring_hit,
  input  logic [15:0] ring_segment,
  input  logic        release_hit,

  output logic [1:0]  state,
  output logic [6:0]  generation,
  output logic [3:0]  count,
  output logic [15:0] segment,
  output logic        segment_valid,
  output logic        freed,
  output logic        underflow
);

  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] FILLING  = 2'd1;
  localparam logic [1:0] COMPLETE = 2'd2;

  // The generation is held inverted, so the lookups take it from the flops'
  // inverting outputs without inverters.
  logic [1:0] state_q;
  logic [6:0] generation_q;
  logic [3:0] count_q;
  logic [15:0] segment_q;
  logic       segment_valid_q;

  logic [1:0] state_completed;
  logic [3:0] count_completed;
  logic       count_zero;
  logic [1:0] state_next;
  logic [3:0] count_next;

  // completion first, then the release of the same cycle
  always_comb begin
    state_completed = complete_hit ? COMPLETE : state_q;
    count_completed = complete_hit ? complete_consumers : count_q;
    count_zero = count_completed == 4'd0;

    state_next = state_completed;
    count_next = count_completed;
    if (release_hit && !count_zero) begin
      count_next = count_completed - 4'd1;
      if (count_completed == 4'd1) begin
        state_next = FREE;
      end
    end
    if (fill_hit) begin
      state_next = FILLING;
    end
  end

  assign underflow = release_hit && count_zero;
  assign freed = release_hit && count_completed == 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= FREE;
      generation_q <= 7'h7F;
      count_q <= 4'd0;
      segment_valid_q <= 1'b0;
    end else begin
      state_q <= state_next;
      count_q <= count_next;
      // a step of the fill rather than an enable, which would come late
      generation_q <= generation_q - {6'd0, fill_hit};
      if (ring_hit) begin
        segment_valid_q <= 1'b1;
      end
    end
  end

  // The segment number has no reset. It reads as 0 through segment_valid until
  // the first ring fill of the buffer.
  always_ff @(posedge clk) begin
    if (ring_hit) begin
      segment_q <= ring_segment;
    end
  end

  assign state = state_q;
  assign generation = ~generation_q;
  assign count = count_q;
  assign segment = segment_q;
  assign segment_valid = segment_valid_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_complete_filling : assert property (@(posedge clk) disable iff (!checks_on)
    complete_hit |-> state_q == FILLING);

  a_fill_free : assert property (@(posedge clk) disable iff (!checks_on)
    fill_hit |-> state_q == FREE && !complete_hit);

  a_count_nonzero_when_complete : assert property (@(posedge clk) disable iff (!checks_on)
    (state_q == COMPLETE) == (count_q != 4'd0));

  a_state_encoding : assert property (@(posedge clk) disable iff (!checks_on)
    state_q != 2'd3);

endmodule
