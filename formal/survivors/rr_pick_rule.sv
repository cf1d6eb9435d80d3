// ============================================================================
// rr_pick_rule.sv  Round-robin rule on the crossbar picker
// ============================================================================

module rr_pick_rule #(
  parameter int N = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         take
);

  localparam int INDEX_WIDTH = $clog2(N);

  // ------------------------------------------------------------------------
  // Picker and its mask register
  // ------------------------------------------------------------------------
  logic [N-1:1] mask_q;
  logic [N-1:0] pick;
  logic [N-1:1] next_mask;
  logic         granted;

  xbar_rr_pick #(
    .N (N)
  ) u_pick (
    .request       (request),
    .priority_mask (mask_q),
    .pick          (pick),
    .next_mask     (next_mask)
  );

  // A pick that waits for a read or a queue write leaves the mask, so the
  // grant is a free input.
  assign granted = take && (request != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '0;
    end else if (granted) begin
      mask_q <= next_mask;
    end
  end

  // ------------------------------------------------------------------------
  // Shadow record of the last grant
  // ------------------------------------------------------------------------
  logic                   last_valid_q;
  logic [INDEX_WIDTH-1:0] last_q;
  logic [INDEX_WIDTH-1:0] pick_index;

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < N; i++) begin
      if (pick[i]) begin
        pick_index = INDEX_WIDTH'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid_q <= 1'b0;
      last_q       <= '0;
    end else if (granted) begin
      last_valid_q <= 1'b1;
      last_q       <= pick_index;
    end
  end

  // ------------------------------------------------------------------------
  // Expected pick
  // ------------------------------------------------------------------------
  logic [N-1:0] above_pick;
  logic [N-1:0] lowest_pick;
  logic [N-1:0] expected;

  always_comb begin
    above_pick  = '0;
    lowest_pick = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (request[i]) begin
        lowest_pick = N'(1) << i;
      end
      if (request[i] && last_valid_q && (INDEX_WIDTH'(i) > last_q)) begin
        above_pick = N'(1) << i;
      end
    end
  end

  assign expected = (above_pick != '0) ? above_pick : lowest_pick;

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  // States before the first reset are not judged.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen_q) begin
      assert (pick == expected);
      assert ((pick & (pick - N'(1))) == '0);
      assert ((pick & ~request) == '0);
      assert ((request == '0) || (pick != '0));
    end
  end

endmodule
