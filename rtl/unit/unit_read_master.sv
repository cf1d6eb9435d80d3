// ============================================================================
// unit_read_master.sv  Read requests, per-read control and responses
// ============================================================================

module unit_read_master #(
  parameter int CONTROL_WIDTH = 18,
  parameter int DEPTH         = 16,
  parameter int POINTER_WIDTH = 4,
  parameter int COUNT_WIDTH   = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  input  logic                     fire,
  input  logic [2:0]               request_bank,
  input  logic [9:0]               request_addr,
  input  logic [CONTROL_WIDTH-1:0] request_control,
  output logic                     request_blocked,
  output logic                     control_room,

  output logic                     rd_req_valid,
  input  logic                     rd_req_ready,
  output logic [2:0]               rd_req_bank,
  output logic [9:0]               rd_req_addr,
  input  logic                     rd_rsp_valid,
  input  logic [63:0]              rd_rsp_data,

  output logic                     response_valid,
  output logic [63:0]              response_data,
  output logic [CONTROL_WIDTH-1:0] response_control
);

  // ------------------------------------------------------------------------
  // Request register and skid
  // ------------------------------------------------------------------------
  // The generator sees only the skid flag, so rd_req_ready reaches no more
  // than these registers.
  logic       skid_valid;
  logic [2:0] skid_bank;
  logic [9:0] skid_addr;
  logic       accept;

  assign accept          = rd_req_valid && rd_req_ready;
  assign request_blocked = skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req_valid <= 1'b0;
      rd_req_bank  <= 3'd0;
      rd_req_addr  <= 10'd0;
      skid_valid   <= 1'b0;
    end else if (skid_valid) begin
      if (accept) begin
        rd_req_bank <= skid_bank;
        rd_req_addr <= skid_addr;
        skid_valid  <= 1'b0;
      end
    end else if (fire) begin
      if (!rd_req_valid || accept) begin
        rd_req_valid <= 1'b1;
        rd_req_bank  <= request_bank;
        rd_req_addr  <= request_addr;
      end else begin
        skid_valid <= 1'b1;
      end
    end else if (accept) begin
      rd_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire && !skid_valid) begin
      skid_bank <= request_bank;
      skid_addr <= request_addr;
    end
  end

  // ------------------------------------------------------------------------
  // Control of reads in flight
  // ------------------------------------------------------------------------
  // Control is queued when the read is generated, which keeps the request
  // order and bounds the reads in flight to the FIFO depth.
  logic [COUNT_WIDTH-1:0] control_count;

  unit_fifo #(
    .WIDTH         (CONTROL_WIDTH),
    .DEPTH         (DEPTH),
    .POINTER_WIDTH (POINTER_WIDTH),
    .COUNT_WIDTH   (COUNT_WIDTH)
  ) u_control_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (fire),
    .push_data   (request_control),
    .pop         (response_valid),
    .head_data   (response_control),
    .count       (control_count)
  );

  assign control_room = (control_count != COUNT_WIDTH'(DEPTH));

  // ------------------------------------------------------------------------
  // Response register
  // ------------------------------------------------------------------------
  logic in_flight;
  logic response_clk;

  assign in_flight = (control_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= rd_rsp_valid;
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (in_flight),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= rd_rsp_data;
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

  assert property (@(posedge clk) disable iff (!checks_on) rd_rsp_valid |-> in_flight);

endmodule
