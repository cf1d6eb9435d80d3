// ============================================================================
// write_ack_master.sv  Unit write acknowledges never outrun accepted writes
// ============================================================================

module write_ack_master #(
  parameter bit BANK_RULE = 1'b1,
  parameter bit HELPERS   = 1'b1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            req_valid,
  input  logic [2:0]      req_bank,
  input  logic [9:0]      req_addr,
  input  logic            req_slot,
  input  logic [7:0]      bank_grant,
  input  logic [7:0][1:0] bank_ack
);

  logic            req_ready;
  logic [1:0]      wr_ack;
  logic [7:0]      bank_request;
  logic [7:0]      bank_waited;
  logic            bank_slot;
  logic [7:0]      skid_request;
  logic            ready;
  logic [1:0]      payload_slot;
  logic            write_pointer;
  logic            read_pointer;
  logic [1:0]      ack_held;

  write_ack_master_core u_core (.*);

  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen_q) begin
      assume (!rst_n);
    end
  end

  // ------------------------------------------------------------------------
  // Bank slices
  // ------------------------------------------------------------------------
  // As proved on xbar_write_bank: a bank grants only a presented write, and
  // acknowledges it three cycles later on the slot that it carried
  logic [7:0][1:0] granted;
  logic [7:0][1:0] granted_1_q;
  logic [7:0][1:0] granted_2_q;
  logic [7:0][1:0] granted_3_q;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      granted[b][1] = bank_grant[b] && bank_slot;
      granted[b][0] = bank_grant[b] && !bank_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_1_q <= '0;
      granted_2_q <= '0;
      granted_3_q <= '0;
    end else begin
      granted_1_q <= granted;
      granted_2_q <= granted_1_q;
      granted_3_q <= granted_2_q;
    end
  end

  if (BANK_RULE) begin : g_bank
    always_comb begin
      if (reset_seen_q) begin
        assume (bank_ack == (granted_3_q & {16{rst_n}}));
        assume ((bank_grant & ~(bank_request | bank_waited)) == 8'd0);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Writes accepted and not yet acknowledged, by slot
  // ------------------------------------------------------------------------
  logic [1:0]      accepted;
  logic [1:0][3:0] open_q;

  assign accepted = {2{req_valid && req_ready}} & {req_slot, !req_slot};

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        open_q[s] <= 4'd0;
      end else begin
        open_q[s] <= open_q[s] + 4'(accepted[s]) - 4'(wr_ack[s]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Claim: an acknowledge answers an accepted write of its slot
  // ------------------------------------------------------------------------
  always_comb begin
    if (reset_seen_q) begin
      for (int s = 0; s < 2; s++) begin
        assert (!wr_ack[s] || (open_q[s] != 4'd0));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Helper invariants
  // ------------------------------------------------------------------------
  // Every open write is in the head or skid entry, in a bank's tag stages,
  // or in the acknowledge register
  logic       head_valid;
  logic       skid_valid;
  logic [1:0] head_holds;
  logic [1:0] skid_holds;
  logic [1:0] granted_any_1;
  logic [1:0] granted_any_2;
  logic [1:0] granted_any_3;

  assign head_valid = bank_request != 8'd0;
  assign skid_valid = skid_request != 8'd0;

  always_comb begin
    granted_any_1 = '0;
    granted_any_2 = '0;
    granted_any_3 = '0;
    for (int b = 0; b < 8; b++) begin
      granted_any_1 = granted_any_1 | granted_1_q[b];
      granted_any_2 = granted_any_2 | granted_2_q[b];
      granted_any_3 = granted_any_3 | granted_3_q[b];
    end
    for (int s = 0; s < 2; s++) begin
      head_holds[s] = head_valid && (payload_slot[read_pointer] == 1'(s));
      skid_holds[s] = skid_valid && (payload_slot[!read_pointer] == 1'(s));
    end
  end

  if (HELPERS) begin : g_helpers
    always_comb begin
      if (reset_seen_q) begin
        assert ((bank_request & (bank_request - 8'd1)) == 8'd0);
        assert ((skid_request & (skid_request - 8'd1)) == 8'd0);
        assert (!skid_valid || head_valid);
        assert ((bank_waited == 8'd0) || (bank_waited == bank_request));
        assert (ready == !skid_valid);
        assert (write_pointer == (read_pointer ^ head_valid ^ skid_valid));
        for (int s = 0; s < 2; s++) begin
          assert (open_q[s] == 4'(head_holds[s]) + 4'(skid_holds[s]) + 4'(granted_any_1[s])
                               + 4'(granted_any_2[s]) + 4'(granted_any_3[s]) + 4'(ack_held[s]));
        end
      end
    end
  end

  // Reached in the cover task: both entries full, and an acknowledge
  always_comb begin
    if (reset_seen_q) begin
      cover (skid_valid && (payload_slot == 2'b01));
      cover (wr_ack[1] && (open_q[1] == 4'd1) && (open_q[0] == 4'd3));
    end
  end

endmodule
