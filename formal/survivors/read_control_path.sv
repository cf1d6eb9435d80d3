// ============================================================================
// read_control_path.sv  Unit read master behind a read crossbar slice
// ============================================================================

module read_control_path #(
  parameter bit CROSSBAR = 1'b1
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
  input  logic        unit_rd_rsp_valid,
  output logic [7:0]  bank_request,
  output logic        rd_accept,
  output logic        rd_response,
  output logic [4:0]  control_count,
  output logic [4:0]  reads_held,
  output logic        path_consistent
);

  // ------------------------------------------------------------------------
  // Address generator side
  // ------------------------------------------------------------------------
  // The generator fires only while the skid is empty and the control FIFO
  // has room, and is otherwise free.
  logic request_blocked;
  logic control_room;
  logic fire;

  assign fire = generate_read && !request_blocked && control_room;

  // ------------------------------------------------------------------------
  // Unit read master
  // ------------------------------------------------------------------------
  logic        rd_req_valid;
  logic        rd_req_ready;
  logic [2:0]  rd_req_bank;
  logic [9:0]  rd_req_addr;
  logic        rd_rsp_valid;
  logic [63:0] rd_rsp_data;
  logic        response_valid;
  logic [63:0] response_data;
  logic [17:0] response_control;

  // functional mode, so the clock gates see no test enable
  unit_read_master #(
    .CONTROL_WIDTH (18),
    .DEPTH         (16),
    .POINTER_WIDTH (4),
    .COUNT_WIDTH   (5)
  ) u_read_master (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .fire             (fire),
    .request_bank     (request_bank),
    .request_addr     (request_addr),
    .request_control  (request_control),
    .request_blocked  (request_blocked),
    .control_room     (control_room),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .rd_req_bank      (rd_req_bank),
    .rd_req_addr      (rd_req_addr),
    .rd_rsp_valid     (rd_rsp_valid),
    .rd_rsp_data      (rd_rsp_data),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .response_control (response_control)
  );

  assign control_count = u_read_master.control_count;
  assign rd_accept     = rd_req_valid && rd_req_ready;
  assign rd_response   = rd_rsp_valid;

  // ------------------------------------------------------------------------
  // Read crossbar slice and bank pipeline
  // ------------------------------------------------------------------------
  if (CROSSBAR) begin : g_crossbar
    logic [3:0] bank_sram;
    logic [9:0] bank_addr;
    logic [7:0] granted_q [5];

    xbar_read_master u_xbar_master (
      .clk            (clk),
      .rst_n          (rst_n),
      .req_valid      (rd_req_valid),
      .req_ready      (rd_req_ready),
      .req_bank       (rd_req_bank),
      .req_addr       (rd_req_addr),
      .rsp_valid      (rd_rsp_valid),
      .rsp_data       (rd_rsp_data),
      .bank_request   (bank_request),
      .bank_sram      (bank_sram),
      .bank_addr      (bank_addr),
      .bank_grant     (bank_grant),
      .bank_rsp_valid (granted_q[4]),
      .bank_rsp_data  ({8{bank_rsp_data}})
    );

    // One read at most in each register on the way: request register and
    // skid of the unit, head and skid of the slice, five bank stages, the
    // slice's response register and the unit's response register.
    always_comb begin
      reads_held = 5'(rd_req_valid) + 5'(u_read_master.skid_valid)
                 + 5'(|u_xbar_master.head_request) + 5'(|u_xbar_master.skid_request)
                 + 5'(u_xbar_master.rsp_valid_q) + 5'(response_valid);
      for (int stage = 0; stage < 5; stage++) begin
        reads_held = reads_held + 5'(|granted_q[stage]);
      end
    end

    // skid entries sit behind full request registers, and the slice is
    // ready exactly when it has a free entry
    assign path_consistent = (!u_read_master.skid_valid || rd_req_valid)
                          && (!(|u_xbar_master.skid_request) || (|u_xbar_master.head_request))
                          && (u_xbar_master.ready_q == !((|u_xbar_master.head_request) && (|u_xbar_master.skid_request)));

    // The bank slice answers a granted read five cycles after its grant and
    // grants only a requesting master, both proved in read_bank_latency.sby.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int stage = 0; stage < 5; stage++) begin
          granted_q[stage] <= 8'd0;
        end
      end else begin
        granted_q[0] <= bank_grant;
        for (int stage = 1; stage < 5; stage++) begin
          granted_q[stage] <= granted_q[stage-1];
        end
      end
    end
  end else begin : g_unit_boundary
    assign rd_req_ready = unit_rd_req_ready;
    assign rd_rsp_valid = unit_rd_rsp_valid;
    assign rd_rsp_data  = bank_rsp_data;
    assign bank_request = 8'd0;
    assign reads_held      = control_count;
    assign path_consistent = 1'b1;
  end

endmodule
