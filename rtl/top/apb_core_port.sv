// ============================================================================
// apb_core_port.sv  Core-domain end of the register handshake
// ============================================================================

module apb_core_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  output logic        down_req,
  input  logic        down_ack,
  input  logic        hold_write,
  input  logic [11:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        ack,
  output logic [31:0] rsp_rdata,
  output logic        rsp_err,

  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  logic        request_seen;
  logic        down_ack_seen;
  logic        down_req_q;
  logic        refuse_q;
  logic        start;
  logic        busy_q;
  logic        reg_req_q;
  logic        ack_q;
  logic        rsp_load;
  logic        reg_write_q;
  logic [11:0] reg_addr_q;
  logic [31:0] reg_wdata_q;
  logic [31:0] rsp_rdata_q;
  logic        rsp_err_q;

  sync_bit u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  sync_bit u_down_ack_sync (
    .clk (clk),
    .d   (down_ack),
    .q   (down_ack_seen)
  );

  assign start = request_seen & ~ack_q & ~busy_q & ~refuse_q;

  // From a core reset until the bridge has acknowledged it, every request is
  // acknowledged at once with an error. The port tells the bridge of the reset with
  // down_req, a four-phase handshake: down_req rises, in reset or after it, only once
  // down_ack is seen low, and falls only once down_ack is seen high, with the reset
  // over and no request pending. The bridge acknowledges only with no core access in
  // flight, having ended any with an error, and starts none while it sees down_req
  // high. Each acknowledge answers a down_req raised since the port's refusal began,
  // so a request raised before a core reset of any width, and still pending at it,
  // ends with an error and is never carried out after the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      reg_req_q <= 1'b0;
      refuse_q <= 1'b1;
      down_req_q <= down_req_q | ~down_ack_seen;
      ack_q <= request_seen;
    end else if (refuse_q) begin
      ack_q <= request_seen;
      if (~down_req_q) begin
        down_req_q <= ~down_ack_seen;
      end else if (down_ack_seen & ~request_seen) begin
        down_req_q <= 1'b0;
        refuse_q <= 1'b0;
      end
    end else begin
      reg_req_q <= start;
      if (start) begin
        busy_q <= 1'b1;
      end else if (reg_ack) begin
        busy_q <= 1'b0;
      end
      if (reg_ack) begin
        ack_q <= 1'b1;
      end else if (~request_seen) begin
        ack_q <= 1'b0;
      end
    end
  end

  // request taken from the held APB registers
  always_ff @(posedge clk) begin
    if (start & rst_n) begin
      reg_write_q <= hold_write;
      reg_addr_q <= hold_addr;
      reg_wdata_q <= hold_wdata;
    end
  end

  // response held until the next request
  assign rsp_load = (rst_n & ~refuse_q) ? reg_ack : (request_seen & ~ack_q);

  always_ff @(posedge clk) begin
    if (rsp_load) begin
      rsp_rdata_q <= reg_rdata & {32{rst_n & ~refuse_q}};
      rsp_err_q <= reg_err | ~rst_n | refuse_q;
    end
  end

  assign reg_req = reg_req_q;
  assign reg_write = reg_write_q;
  assign reg_addr = reg_addr_q;
  assign reg_wdata = reg_wdata_q;
  assign down_req = down_req_q;
  assign ack = ack_q;
  assign rsp_rdata = rsp_rdata_q;
  assign rsp_err = rsp_err_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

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

  // exactly one acknowledge per request, possibly in the cycle of reg_req
  assert property (@(posedge clk) disable iff (!checks_on) reg_ack |-> busy_q);

  // down_req is low whenever requests are carried out
  assert property (@(posedge clk) disable iff (!checks_on) !refuse_q |-> !down_req_q);

endmodule
