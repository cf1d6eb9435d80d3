// ============================================================================
// apb_core_port.sv  Core-domain end of the register handshake
// ============================================================================

module apb_core_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        bridge_running,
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
  logic        running_seen;
  logic        low_seen_q;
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

  sync_bit u_running_sync (
    .clk (clk),
    .d   (bridge_running),
    .q   (running_seen)
  );

  assign start = request_seen & ~ack_q & ~busy_q & ~refuse_q;

  // From a core reset until the bridge has seen it, every request is acknowledged at
  // once with an error. bridge_running is the bridge's view of the core reset, and the
  // bridge ends every core access at an edge with it low. The port leaves its refusal
  // once it has seen bridge_running low after its own reset and then high, with no
  // request pending. The reset lasts at least as many cycles as the synchronizer is
  // deep, so every sample used after it was taken after the reset began, and that low
  // withdrew every request raised before the reset. A request pending at a core reset
  // of any width therefore ends with an error and is never carried out after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      reg_req_q <= 1'b0;
      refuse_q <= 1'b1;
      low_seen_q <= 1'b0;
      ack_q <= request_seen;
    end else if (refuse_q) begin
      ack_q <= request_seen;
      if (~running_seen) begin
        low_seen_q <= 1'b1;
      end else if (low_seen_q & ~request_seen) begin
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

  // requests are carried out only after the bridge has been seen in and out of the reset
  assert property (@(posedge clk) disable iff (!checks_on) !refuse_q |-> low_seen_q);

endmodule
