// ============================================================================
// read_control_bound.sv  Bound on reads in flight of the read master
// ============================================================================

module read_control_bound #(
  parameter int BOUND = 11
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        generate_read,
  input  logic [2:0]  request_bank,
  input  logic [9:0]  request_addr,
  input  logic [17:0] request_control,
  input  logic [7:0]  bank_grant,
  input  logic [63:0] bank_rsp_data,
  input  logic        unit_rd_req_ready,
  input  logic        unit_rd_rsp_valid
);

  logic [7:0] bank_request;
  logic       rd_accept;
  logic       rd_response;
  logic [4:0] control_count;
  logic [4:0] reads_held;
  logic       path_consistent;

  read_control_path u_path (
    .clk               (clk),
    .rst_n             (rst_n),
    .generate_read     (generate_read),
    .request_bank      (request_bank),
    .request_addr      (request_addr),
    .request_control   (request_control),
    .bank_grant        (bank_grant),
    .bank_rsp_data     (bank_rsp_data),
    .unit_rd_req_ready (unit_rd_req_ready),
    .unit_rd_rsp_valid (unit_rd_rsp_valid),
    .bank_request      (bank_request),
    .rd_accept         (rd_accept),
    .rd_response       (rd_response),
    .control_count     (control_count),
    .reads_held        (reads_held),
    .path_consistent   (path_consistent)
  );

  // ------------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------------
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Environment
  // ------------------------------------------------------------------------
  // A bank grants only a master that requests it (read_bank_latency.sby).
  // At the unit boundary a
  // response answers an accepted read, in order, with no latency bound.
  logic [5:0] outstanding_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_q + 6'(rd_accept) - 6'(unit_rd_rsp_valid);
    end
  end

  always_comb begin
    assume ((bank_grant & ~bank_request) == 8'd0);
    if (reset_seen_q) begin
      assume (!unit_rd_rsp_valid || (outstanding_q != '0));
    end
  end

  // ------------------------------------------------------------------------
  // Bound
  // ------------------------------------------------------------------------
  always_comb begin
    if (reset_seen_q) begin
      assert (path_consistent);
      assert (control_count == reads_held);
      assert (control_count <= 5'(BOUND));
    end
  end

endmodule
