// ============================================================================
// task_age.sv  Age matrix and oldest-request select
// ============================================================================

module task_age #(
  parameter int ENTRIES = 32
) (
  input  logic               clk,
  input  logic [ENTRIES-1:0] insert,
  input  logic [ENTRIES-1:0] request,
  output logic [ENTRIES-1:0] grant
);

  // one flop per pair: set when the lower-numbered entry is the older
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_pair
      logic lower_older_q;

      always_ff @(posedge clk) begin
        if (insert[i] || insert[j]) begin
          lower_older_q <= insert[j];
        end
      end

      assign older[i][j] = lower_older_q;
      assign older[j][i] = !lower_older_q;
    end
  end

  // an entry wins when no older entry requests
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      grant[e] = request[e];
      for (int j = 0; j < ENTRIES; j++) begin
        if (request[j] && older[j][e]) begin
          grant[e] = 1'b0;
        end
      end
    end
  end

endmodule
