// ============================================================================
// xbar_write_master.sv  Write crossbar slice of one unit
// ============================================================================

module xbar_write_master (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            req_valid,
  output logic            req_ready,
  input  logic [2:0]      req_bank,
  input  logic [9:0]      req_addr,
  input  logic [63:0]     req_data,
  input  logic            req_slot,
  output logic [1:0]      wr_ack,

  output logic [7:0]      bank_request,
  output logic [3:0]      bank_sram,
  output logic [7:0]      bank_waited,
  output logic [9:0]      bank_addr,
  output logic [63:0]     bank_data,
  output logic            bank_slot,
  input  logic [7:0]      bank_grant,
  input  logic [7:0][1:0] bank_ack
);

  logic [7:0]       port_bank;
  logic [3:0]       port_sram;
  logic             push;
  logic             pop;
  logic             head_valid;
  logic             head_free;
  logic [7:0]       leave_head_request;
  logic [7:0]       stay_head_request;
  logic [7:0]       leave_skid_request;
  logic [7:0]       stay_skid_request;
  logic             leave_ready;
  logic             stay_ready;
  logic [7:0]       head_request;
  logic [3:0]       head_sram;
  logic             head_waited_once;
  logic [7:0]       head_waited_request;
  logic             skid_valid;
  logic [7:0]       skid_request;
  logic [3:0]       skid_sram;
  logic             ready_q;
  logic [1:0][9:0]  payload_addr_q;
  logic [1:0][63:0] payload_data_q;
  logic [1:0]       payload_slot_q;
  logic             write_pointer_q;
  logic             read_pointer_q;
  logic [1:0]       ack_next;
  logic [1:0]       ack_q;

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

  // head request once it has waited two cycles, by bank, straight from a flop for the bank slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_waited_once <= 1'b0;
      head_waited_request <= '0;
    end else begin
      head_waited_once <= ~pop & head_valid;
      head_waited_request <= (~pop & head_waited_once) ? head_request : 8'd0;
    end
  end

  // payload in arrival order, so a grant moves only the read pointer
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
      payload_data_q[write_pointer_q] <= req_data;
      payload_slot_q[write_pointer_q] <= req_slot;
    end
  end

  assign bank_request = head_request;
  assign bank_sram = head_sram;
  assign bank_waited = head_waited_request;
  assign bank_addr = payload_addr_q[read_pointer_q];
  assign bank_data = payload_data_q[read_pointer_q];
  assign bank_slot = payload_slot_q[read_pointer_q];

  // ---------------------------------------------------------------------------
  // Write acknowledge by slot
  // ---------------------------------------------------------------------------

  always_comb begin
    ack_next = '0;
    for (int b = 0; b < 8; b++) begin
      ack_next = ack_next | bank_ack[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 2'd0;
    end else begin
      ack_q <= ack_next;
    end
  end

  assign req_ready = ready_q & rst_n;
  assign wr_ack = ack_q & {2{rst_n}};

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic [7:0] ack_from_bank;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      ack_from_bank[b] = |bank_ack[b];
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

  // one write granted per cycle, so at most one acknowledge per cycle
  assert property (@(posedge clk) disable iff (!checks_on) $onehot0(bank_grant));
  assert property (@(posedge clk) disable iff (!checks_on) skid_valid |-> head_valid);
  assert property (@(posedge clk) disable iff (!checks_on) (bank_grant & ~head_request) == 8'd0);
  assert property (@(posedge clk) disable iff (!checks_on) $onehot0(ack_from_bank));
  assert property (@(posedge clk) disable iff (!checks_on) $onehot0(ack_next));
  assert property (@(posedge clk) disable iff (!checks_on) head_valid |-> head_sram == (4'd1 << bank_addr[1:0]));

endmodule
