// ============================================================================
// read_bank_latency.sv  Grant to response latency of a read bank slice
// ============================================================================

module read_bank_latency (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [8:0]      request,
  input  logic [8:0][3:0] request_sram,
  input  logic [8:0][9:0] addr,
  input  logic [3:0]      write_priority_sram,
  input  logic            bank_rd_rsp_valid,
  input  logic [63:0]     bank_rd_rsp_data
);

  logic [8:0]  grant;
  logic [8:0]  rsp_valid;
  logic [63:0] rsp_data;
  logic [3:0]  read_pick_sram;
  logic        bank_rd_valid;
  logic [9:0]  bank_rd_addr;

  xbar_read_bank u_bank (
    .clk                 (clk),
    .rst_n               (rst_n),
    .request             (request),
    .request_sram        (request_sram),
    .addr                (addr),
    .grant               (grant),
    .rsp_valid           (rsp_valid),
    .rsp_data            (rsp_data),
    .write_priority_sram (write_priority_sram),
    .read_pick_sram      (read_pick_sram),
    .bank_rd_valid       (bank_rd_valid),
    .bank_rd_addr        (bank_rd_addr),
    .bank_rd_rsp_valid   (bank_rd_rsp_valid),
    .bank_rd_rsp_data    (bank_rd_rsp_data)
  );

  // ------------------------------------------------------------------------
  // Grants five cycles back
  // ------------------------------------------------------------------------
  logic [8:0] granted_q [5];
  logic       reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
      for (int stage = 0; stage < 5; stage++) begin
        granted_q[stage] <= 9'd0;
      end
    end else begin
      granted_q[0] <= grant;
      for (int stage = 1; stage < 5; stage++) begin
        granted_q[stage] <= granted_q[stage-1];
      end
    end
  end

  always_comb begin
    if (reset_seen_q && rst_n) begin
      assert ((grant & ~request) == 9'd0);
      assert ((grant & (grant - 9'd1)) == 9'd0);
      assert (rsp_valid == granted_q[4]);
    end
  end

endmodule
