// ============================================================================
// write_ack_master_core.sv  Write crossbar slice of one unit, state brought out
// ============================================================================

module write_ack_master_core (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            req_valid,
  output logic            req_ready,
  input  logic [2:0]      req_bank,
  input  logic [9:0]      req_addr,
  input  logic            req_slot,
  output logic [1:0]      wr_ack,
  output logic [7:0]      bank_request,
  output logic [7:0]      bank_waited,
  output logic            bank_slot,
  input  logic [7:0]      bank_grant,
  input  logic [7:0][1:0] bank_ack,
  output logic [7:0]      skid_request,
  output logic            ready,
  output logic [1:0]      payload_slot,
  output logic            write_pointer,
  output logic            read_pointer,
  output logic [1:0]      ack_held
);

  xbar_write_master u_master (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_bank     (req_bank),
    .req_addr     (req_addr),
    .req_data     (64'd0),
    .req_slot     (req_slot),
    .wr_ack       (wr_ack),
    .bank_request (bank_request),
    .bank_sram    (),
    .bank_waited  (bank_waited),
    .bank_addr    (),
    .bank_data    (),
    .bank_slot    (bank_slot),
    .bank_grant   (bank_grant),
    .bank_ack     (bank_ack)
  );

  assign skid_request  = u_master.skid_request;
  assign ready         = u_master.ready_q;
  assign payload_slot  = u_master.payload_slot_q;
  assign write_pointer = u_master.write_pointer_q;
  assign read_pointer  = u_master.read_pointer_q;
  assign ack_held      = u_master.ack_q;

endmodule
