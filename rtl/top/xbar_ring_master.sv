// ============================================================================
// xbar_ring_master.sv  Write crossbar slice of the ring-buffer writer
// ============================================================================

module xbar_ring_master (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_wr_valid,
  input  logic [2:0]  ring_wr_bank,
  input  logic [9:0]  ring_wr_addr,
  input  logic [63:0] ring_wr_data,
  output logic [7:0]  ring_wr_ack,

  output logic [7:0]  bank_request,
  output logic [9:0]  bank_addr,
  output logic [63:0] bank_data,
  input  logic [7:0]  bank_ack
);

  logic [7:0]  port_bank;
  logic [7:0]  request_q;
  logic [9:0]  addr_q;
  logic [63:0] data_q;
  logic [7:0]  ack_q;

  // bank decode
  always_comb begin
    port_bank = '0;
    port_bank[ring_wr_bank] = ring_wr_valid;
  end

  // registered once on the way to the bank queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
    end else begin
      request_q <= port_bank;
    end
  end

  // Held inverted, so that this stage and the bank queues take their data
  // from inverting flop outputs without inverters.
  always_ff @(posedge clk) begin
    if (ring_wr_valid) begin
      addr_q <= ~ring_wr_addr;
      data_q <= ~ring_wr_data;
    end
  end

  assign bank_request = request_q;
  assign bank_addr = ~addr_q;
  assign bank_data = ~data_q;

  // acknowledge, one bit per bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= '0;
    end else begin
      ack_q <= bank_ack;
    end
  end

  assign ring_wr_ack = ack_q & {8{rst_n}};

endmodule
