// ============================================================================
// write_ack_bank.sv  Bank slice acknowledges answer its own grants
// ============================================================================

module write_ack_bank (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       request,
  input  logic [7:0][3:0]  request_sram,
  input  logic [7:0]       waited_request,
  input  logic [7:0][9:0]  addr,
  input  logic [7:0][63:0] data,
  input  logic [7:0]       slot,
  input  logic             ring_request,
  input  logic [9:0]       ring_addr,
  input  logic [63:0]      ring_data,
  input  logic [3:0]       read_pick_sram
);

  logic [7:0]      grant;
  logic [7:0][1:0] ack;

  xbar_write_bank u_bank (
    .clk                 (clk),
    .rst_n               (rst_n),
    .request             (request),
    .request_sram        (request_sram),
    .waited_request      (waited_request),
    .addr                (addr),
    .data                (data),
    .slot                (slot),
    .grant               (grant),
    .ack                 (ack),
    .ring_request        (ring_request),
    .ring_addr           (ring_addr),
    .ring_data           (ring_data),
    .ring_ack            (),
    .read_pick_sram      (read_pick_sram),
    .write_priority_sram (),
    .bank_wr_valid       (),
    .bank_wr_addr        (),
    .bank_wr_data        ()
  );

  // ------------------------------------------------------------------------
  // Grants by master and slot, three cycles back
  // ------------------------------------------------------------------------
  // A cycle in reset clears a grant on its way, as it clears the tags
  logic [7:0][1:0] granted;
  logic [7:0][1:0] granted_1_q;
  logic [7:0][1:0] granted_2_q;
  logic [7:0][1:0] granted_3_q;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      granted[m][1] = grant[m] && slot[m];
      granted[m][0] = grant[m] && !slot[m];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_1_q <= '0;
      granted_2_q <= '0;
      granted_3_q <= '0;
    end else begin
      granted_1_q <= granted;
      granted_2_q <= granted_1_q;
      granted_3_q <= granted_2_q;
    end
  end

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
  // Claims
  // ------------------------------------------------------------------------
  // Each acknowledge is the grant of its master and slot three cycles
  // earlier, and a grant goes only to a master that presents a write
  always_comb begin
    if (reset_seen_q) begin
      assert (ack == (granted_3_q & {16{rst_n}}));
      assert ((grant & ~(request | waited_request)) == 8'd0);
      assert ((grant & (grant - 8'd1)) == 8'd0);
    end
  end

  // Reached in the cover task: an acknowledge of each slot
  always_comb begin
    if (reset_seen_q) begin
      cover (ack[5][1]);
      cover (ack[2][0]);
    end
  end

endmodule
