// ============================================================================
// xbar_read.sv  Read crossbar of nine masters and eight banks
// ============================================================================

module xbar_read (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [8:0]       req_valid,
  output logic [8:0]       req_ready,
  input  logic [8:0][2:0]  req_bank,
  input  logic [8:0][9:0]  req_addr,
  output logic [8:0]       rsp_valid,
  output logic [8:0][63:0] rsp_data,

  output logic [7:0]       bank_rd_valid,
  output logic [7:0][9:0]  bank_rd_addr,
  input  logic [7:0]       bank_rd_rsp_valid,
  input  logic [7:0][63:0] bank_rd_rsp_data,

  input  logic [7:0][3:0]  write_priority_sram,
  output logic [7:0][3:0]  read_pick_sram
);

  logic [8:0][7:0]  master_request;
  logic [8:0][3:0]  master_sram;
  logic [8:0][9:0]  master_addr;
  logic [8:0][7:0]  master_grant;
  logic [8:0][7:0]  master_rsp_valid;
  logic [7:0][8:0]  bank_request;
  logic [7:0][8:0]  bank_grant;
  logic [7:0][8:0]  bank_rsp_valid;
  logic [7:0][63:0] bank_rsp_data;

  // master and bank views of the same wires
  always_comb begin
    for (int m = 0; m < 9; m++) begin
      for (int b = 0; b < 8; b++) begin
        bank_request[b][m] = master_request[m][b];
        master_grant[m][b] = bank_grant[b][m];
        master_rsp_valid[m][b] = bank_rsp_valid[b][m];
      end
    end
  end

  // master slices: units 0 to 7, egress reader 8
  for (genvar m = 0; m < 9; m++) begin : gen_master
    xbar_read_master u_master (
      .clk            (clk),
      .rst_n          (rst_n),
      .req_valid      (req_valid[m]),
      .req_ready      (req_ready[m]),
      .req_bank       (req_bank[m]),
      .req_addr       (req_addr[m]),
      .rsp_valid      (rsp_valid[m]),
      .rsp_data       (rsp_data[m]),
      .bank_request   (master_request[m]),
      .bank_sram      (master_sram[m]),
      .bank_addr      (master_addr[m]),
      .bank_grant     (master_grant[m]),
      .bank_rsp_valid (master_rsp_valid[m]),
      .bank_rsp_data  (bank_rsp_data)
    );
  end

  // bank slices
  for (genvar b = 0; b < 8; b++) begin : gen_bank
    xbar_read_bank u_bank (
      .clk                 (clk),
      .rst_n               (rst_n),
      .request             (bank_request[b]),
      .request_sram        (master_sram),
      .addr                (master_addr),
      .grant               (bank_grant[b]),
      .rsp_valid           (bank_rsp_valid[b]),
      .rsp_data            (bank_rsp_data[b]),
      .write_priority_sram (write_priority_sram[b]),
      .read_pick_sram      (read_pick_sram[b]),
      .bank_rd_valid       (bank_rd_valid[b]),
      .bank_rd_addr        (bank_rd_addr[b]),
      .bank_rd_rsp_valid   (bank_rd_rsp_valid[b]),
      .bank_rd_rsp_data    (bank_rd_rsp_data[b])
    );
  end

endmodule
