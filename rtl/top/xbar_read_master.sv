// ============================================================================
// xbar_read_master.sv  Read crossbar slice of one master
// ============================================================================

module xbar_read_master (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             req_valid,
  output logic             req_ready,
  input  logic [2:0]       req_bank,
  input  logic [9:0]       req_addr,
  output logic             rsp_valid,
  output logic [63:0]      rsp_data,

  output logic [7:0]       bank_request,
  output logic [3:0]       bank_sram,
  output logic [9:0]       bank_addr,
  input  logic [7:0]       bank_grant,
  input  logic [7:0]       bank_rsp_valid,
  input  logic [7:0][63:0] bank_rsp_data
);

  logic [7:0]      port_bank;
  logic [3:0]      port_sram;
  logic            push;
  logic            pop;
  logic            head_valid;
  logic            head_free;
  logic [7:0]      leave_head_request;
  logic [7:0]      stay_head_request;
  logic [7:0]      leave_skid_request;
  logic [7:0]      stay_skid_request;
  logic            leave_ready;
  logic            stay_ready;
  logic [7:0]      head_request;
  logic [3:0]      head_sram;
  logic            skid_valid;
  logic [7:0]      skid_request;
  logic [3:0]      skid_sram;
  logic            ready_q;
  logic [1:0][9:0] payload_addr_q;
  logic            write_pointer_q;
  logic            read_pointer_q;
  logic            rsp_valid_q;
  logic [63:0]     rsp_data_next;
  logic [63:0]     rsp_data_q;

  // bank and SRAM decode
  always_comb begin
    port_bank = '0;
    port_bank[req_bank] = 1'b1;
    port_sram = '0;
    port_sram[req_addr[1:0]] = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Request: head and skid entries
  // ---------------------------------------------------------------------------

  assign push = req_valid & ready_q;
  assign pop = |bank_grant;
  assign head_valid = |head_request;
  assign skid_valid = |skid_request;
  assign head_free = ~head_valid | pop;

  // The skid is empty whenever the head is. Both outcomes of the grant are ready early
  // and the grant only selects between them, because it arrives late from across the strip.
  assign leave_head_request = skid_valid ? skid_request : (push ? port_bank : 8'd0);
  assign stay_head_request = head_valid ? head_request : (push ? port_bank : 8'd0);
  assign leave_skid_request = (skid_valid & push) ? port_bank : 8'd0;
  assign stay_skid_request = head_valid ? (push ? port_bank : skid_request) : 8'd0;
  assign leave_ready = ~(skid_valid & push);
  assign stay_ready = ~(head_valid & (skid_valid | push));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_request <= '0;
      skid_request <= '0;
      ready_q <= 1'b1;
    end else begin
      head_request <= pop ? leave_head_request : stay_head_request;
      skid_request <= pop ? leave_skid_request : stay_skid_request;
      ready_q <= pop ? leave_ready : stay_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_sram <= skid_valid ? skid_sram : port_sram;
    end
    if (push) begin
      skid_sram <= port_sram;
    end
  end

  // address in arrival order, so a grant moves only the read pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= ~write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= ~read_pointer_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      payload_addr_q[write_pointer_q] <= req_addr;
    end
  end

  assign bank_request = head_request;
  assign bank_sram = head_sram;
  assign bank_addr = payload_addr_q[read_pointer_q];

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  always_comb begin
    rsp_data_next = '0;
    for (int b = 0; b < 8; b++) begin
      rsp_data_next = rsp_data_next | (bank_rsp_data[b] & {64{bank_rsp_valid[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= |bank_rsp_valid;
    end
  end

  // Held inverted, so the flops' inverting outputs drive the port without
  // inverters and the bank select folds into OR-AND cells.
  always_ff @(posedge clk) begin
    rsp_data_q <= ~rsp_data_next;
  end

  assign req_ready = ready_q & rst_n;
  // The response valid is not masked by the reset. Every reader resets on the
  // same edge, and a mask would keep the egress buffer's write enables off the
  // clock gates.
  assign rsp_valid = rsp_valid_q;
  assign rsp_data = ~rsp_data_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic [7:0] granted_bank;
  logic       port_to_head;

  assign granted_bank = pop ? head_request : 8'd0;
  assign port_to_head = push & head_free & ~skid_valid;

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

  // a response comes from the bank granted five cycles before, so in request order
  assert property (@(posedge clk) disable iff (!checks_on)
    $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5)
    |-> bank_rsp_valid == $past(granted_bank, 5));

  // taken into an empty slice and granted at once: rd_rsp_valid 7 cycles after the unit's request register
  assert property (@(posedge clk) disable iff (!checks_on)
    $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5) && $past(rst_n, 6)
    && $past(port_to_head, 7) && $past(pop, 6)
    |-> rsp_valid_q);

  assert property (@(posedge clk) disable iff (!checks_on) $onehot0(bank_grant));
  assert property (@(posedge clk) disable iff (!checks_on) skid_valid |-> head_valid);
  assert property (@(posedge clk) disable iff (!checks_on) (bank_grant & ~head_request) == 8'd0);
  assert property (@(posedge clk) disable iff (!checks_on) $onehot0(bank_rsp_valid));
  assert property (@(posedge clk) disable iff (!checks_on) head_valid |-> head_sram == (4'd1 << bank_addr[1:0]));

endmodule
