// ============================================================================
// xbar_write.sv  Write crossbar of eight units, ring writer and banks
// ============================================================================

module xbar_write (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       req_valid,
  output logic [7:0]       req_ready,
  input  logic [7:0][2:0]  req_bank,
  input  logic [7:0][9:0]  req_addr,
  input  logic [7:0][63:0] req_data,
  input  logic [7:0]       req_slot,
  output logic [7:0][1:0]  wr_ack,

  input  logic             ring_wr_valid,
  input  logic [2:0]       ring_wr_bank,
  input  logic [9:0]       ring_wr_addr,
  input  logic [63:0]      ring_wr_data,
  output logic [7:0]       ring_wr_ack,

  output logic [7:0]       bank_wr_valid,
  output logic [7:0][9:0]  bank_wr_addr,
  output logic [7:0][63:0] bank_wr_data,

  input  logic [7:0][3:0]  read_pick_sram,
  output logic [7:0][3:0]  write_priority_sram
);

  logic [7:0][7:0]       master_request;
  logic [7:0][3:0]       master_sram;
  logic [7:0][7:0]       master_waited;
  logic [7:0][7:0]       bank_waited;
  logic [7:0][9:0]       master_addr;
  logic [7:0][63:0]      master_data;
  logic [7:0]            master_slot;
  logic [7:0][7:0]       master_grant;
  logic [7:0][7:0][1:0]  master_ack;
  logic [7:0][7:0]       bank_request;
  logic [7:0][7:0]       bank_grant;
  logic [7:0][7:0][1:0]  bank_ack;
  logic [7:0]            ring_request;
  logic [9:0]            ring_addr;
  logic [63:0]           ring_data;
  logic [7:0]            ring_ack;

  // master and bank views of the same wires
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      for (int b = 0; b < 8; b++) begin
        bank_request[b][m] = master_request[m][b];
        bank_waited[b][m] = master_waited[m][b];
        master_grant[m][b] = bank_grant[b][m];
        master_ack[m][b] = bank_ack[b][m];
      end
    end
  end

  // unit master slices
  for (genvar m = 0; m < 8; m++) begin : gen_master
    xbar_write_master u_master (
      .clk          (clk),
      .rst_n        (rst_n),
      .req_valid    (req_valid[m]),
      .req_ready    (req_ready[m]),
      .req_bank     (req_bank[m]),
      .req_addr     (req_addr[m]),
      .req_data     (req_data[m]),
      .req_slot     (req_slot[m]),
      .wr_ack       (wr_ack[m]),
      .bank_request (master_request[m]),
      .bank_sram    (master_sram[m]),
      .bank_waited  (master_waited[m]),
      .bank_addr    (master_addr[m]),
      .bank_data    (master_data[m]),
      .bank_slot    (master_slot[m]),
      .bank_grant   (master_grant[m]),
      .bank_ack     (master_ack[m])
    );
  end

  // ring writer slice
  xbar_ring_master u_ring (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_wr_valid (ring_wr_valid),
    .ring_wr_bank  (ring_wr_bank),
    .ring_wr_addr  (ring_wr_addr),
    .ring_wr_data  (ring_wr_data),
    .ring_wr_ack   (ring_wr_ack),
    .bank_request  (ring_request),
    .bank_addr     (ring_addr),
    .bank_data     (ring_data),
    .bank_ack      (ring_ack)
  );

  // bank slices
  for (genvar b = 0; b < 8; b++) begin : gen_bank
    xbar_write_bank u_bank (
      .clk                 (clk),
      .rst_n               (rst_n),
      .request             (bank_request[b]),
      .request_sram        (master_sram),
      .waited_request      (bank_waited[b]),
      .addr                (master_addr),
      .data                (master_data),
      .slot                (master_slot),
      .grant               (bank_grant[b]),
      .ack                 (bank_ack[b]),
      .ring_request        (ring_request[b]),
      .ring_addr           (ring_addr),
      .ring_data           (ring_data),
      .ring_ack            (ring_ack[b]),
      .read_pick_sram      (read_pick_sram[b]),
      .write_priority_sram (write_priority_sram[b]),
      .bank_wr_valid       (bank_wr_valid[b]),
      .bank_wr_addr        (bank_wr_addr[b]),
      .bank_wr_data        (bank_wr_data[b])
    );
  end

endmodule
