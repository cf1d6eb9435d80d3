// ============================================================================
// xbar_rr_pick.sv  Round-robin pick among crossbar requests
// ============================================================================

module xbar_rr_pick #(
  parameter int N = 9
) (
  input  logic [N-1:0] request,
  input  logic [N-1:1] priority_mask,
  output logic [N-1:0] pick,
  output logic [N-1:1] next_mask
);

  logic [N-1:0] masked;
  logic [N-1:0] masked_below;
  logic [N-1:0] request_below;
  logic [N-1:0] masked_pick;
  logic [N-1:0] request_pick;

  assign masked = request & {priority_mask, 1'b0};

  // lowest request above the last grant, else lowest request
  for (genvar i = 0; i < N; i++) begin : gen_below
    localparam logic [N-1:0] LOWER = (N'(1) << i) - N'(1);

    assign masked_below[i] = |(masked & LOWER);
    assign request_below[i] = |(request & LOWER);
  end

  assign masked_pick = masked & ~masked_below;
  assign request_pick = request & ~request_below;
  assign pick = (|masked) ? masked_pick : request_pick;

  // positions above the pick go first next time
  for (genvar i = 1; i < N; i++) begin : gen_next
    localparam logic [N-1:0] LOWER = (N'(1) << i) - N'(1);

    assign next_mask[i] = |(pick & LOWER);
  end

endmodule
