// ============================================================================
// xbar_read_bank.sv  Read arbitration and response return for one bank
// ============================================================================

module xbar_read_bank (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [8:0]      request,
  input  logic [8:0][3:0] request_sram,
  input  logic [8:0][9:0] addr,
  output logic [8:0]      grant,
  output logic [8:0]      rsp_valid,
  output logic [63:0]     rsp_data,

  input  logic [3:0]      write_priority_sram,
  output logic [3:0]      read_pick_sram,

  output logic            bank_rd_valid,
  output logic [9:0]      bank_rd_addr,
  input  logic            bank_rd_rsp_valid,
  input  logic [63:0]     bank_rd_rsp_data
);

  logic [8:1]  mask_q;
  logic [8:0]  pick;
  logic [8:1]  next_mask;
  logic [8:0]  conflict;
  logic [9:0]  pick_addr;
  logic        granted;
  logic        rd_valid_q;
  logic [9:0]  rd_addr_q;
  logic [3:0]  pick_master;
  logic [3:0]  tag2_master_q;
  logic [3:0]  tag3_master_q;
  logic [3:0]  tag4_master_q;
  logic [3:0]  tag5_master_q;
  logic        tag3_valid_q;
  logic        tag4_valid_q;
  logic        tag5_valid_q;
  logic [8:0]  rsp_valid_q;
  logic [63:0] rsp_data_q;

  // round-robin pick
  xbar_rr_pick #(
    .N (9)
  ) u_pick (
    .request       (request),
    .priority_mask (mask_q),
    .pick          (pick),
    .next_mask     (next_mask)
  );

  // the pick waits behind a priority write on its SRAM
  always_comb begin
    read_pick_sram = '0;
    pick_addr = '0;
    pick_master = '0;
    for (int m = 0; m < 9; m++) begin
      conflict[m] = |(request_sram[m] & write_priority_sram);
      read_pick_sram = read_pick_sram | (request_sram[m] & {4{pick[m]}});
      pick_addr = pick_addr | (addr[m] & {10{pick[m]}});
      pick_master = pick_master | (4'(m) & {4{pick[m]}});
    end
  end

  assign grant = pick & ~conflict;
  assign granted = |grant;

  // granted read and the master it returns to
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '0;
      rd_valid_q <= 1'b0;
      tag3_valid_q <= 1'b0;
      tag4_valid_q <= 1'b0;
      tag5_valid_q <= 1'b0;
      rsp_valid_q <= '0;
    end else begin
      if (granted) begin
        mask_q <= next_mask;
      end
      rd_valid_q <= granted;
      tag3_valid_q <= rd_valid_q;
      tag4_valid_q <= tag3_valid_q;
      tag5_valid_q <= tag4_valid_q;
      for (int m = 0; m < 9; m++) begin
        rsp_valid_q[m] <= tag5_valid_q & (tag5_master_q == 4'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_addr_q <= ~pick_addr;
    tag2_master_q <= pick_master;
    tag3_master_q <= tag2_master_q;
    tag4_master_q <= tag3_master_q;
    tag5_master_q <= tag4_master_q;
  end

  always_ff @(posedge clk) begin
    if (tag5_valid_q) begin
      rsp_data_q <= bank_rd_rsp_data;
    end
  end

  assign bank_rd_valid = rd_valid_q & rst_n;
  // the address is held inverted, so the port needs no inverters
  assign bank_rd_addr = ~rd_addr_q;
  assign rsp_valid = rsp_valid_q & {9{rst_n}};
  assign rsp_data = rsp_data_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic [3:0] request_sram_any;

  always_comb begin
    request_sram_any = '0;
    for (int m = 0; m < 9; m++) begin
      request_sram_any = request_sram_any | (request_sram[m] & {4{request[m]}});
    end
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

  // the bank returns every granted read three cycles later
  assert property (@(posedge clk) disable iff (!checks_on)
    $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)
    |-> bank_rd_rsp_valid == $past(rd_valid_q, 3));

  // a lone read clear of a priority write is granted in the cycle it is presented
  assert property (@(posedge clk) disable iff (!checks_on)
    $onehot(request) && (request_sram_any & write_priority_sram) == 4'd0
    |-> grant == request);

  assert property (@(posedge clk) disable iff (!checks_on) bank_rd_rsp_valid == tag5_valid_q);
  assert property (@(posedge clk) disable iff (!checks_on) $onehot0(pick));
  assert property (@(posedge clk) disable iff (!checks_on) (pick & ~request) == 9'd0);
  assert property (@(posedge clk) disable iff (!checks_on) $onehot0(write_priority_sram));

endmodule
