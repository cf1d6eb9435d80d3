// ============================================================================
// xbar_write_bank.sv  Write arbitration and ring queue for one bank
// ============================================================================

module xbar_write_bank (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       request,
  input  logic [7:0][3:0]  request_sram,
  input  logic [7:0]       waited_request,
  input  logic [7:0][9:0]  addr,
  input  logic [7:0][63:0] data,
  input  logic [7:0]       slot,
  output logic [7:0]       grant,
  output logic [7:0][1:0]  ack,

  input  logic             ring_request,
  input  logic [9:0]       ring_addr,
  input  logic [63:0]      ring_data,
  output logic             ring_ack,

  input  logic [3:0]       read_pick_sram,
  output logic [3:0]       write_priority_sram,

  output logic             bank_wr_valid,
  output logic [9:0]       bank_wr_addr,
  output logic [63:0]      bank_wr_data
);

  // A full queue always writes in that cycle, so a fourth entry would never be filled
  localparam int DEPTH = 3;

  logic [DEPTH-1:0]        occupied_q;
  logic [DEPTH-1:0]        write_at_q;
  logic [DEPTH-1:0]        read_at_q;
  logic [DEPTH-1:0][9:0]   queue_addr_q;
  logic [DEPTH-1:0][63:0]  queue_data_q;
  logic [9:0]              head_addr;
  logic [63:0]             head_data;
  logic                    queue_push;
  logic                    queue_pop;
  logic                    queue_ready;
  logic                    forced;
  logic [3:0]              head_sram;

  logic [7:1]              mask_q;
  logic [7:0]              waited_pick;
  logic [7:1]              waited_next_mask;
  logic [7:0]              plain_pick;
  logic [7:1]              plain_next_mask;
  logic [7:0]              unit_pick;
  logic [7:0]              clear_of_read;
  logic [3:0]              waited_sram;
  logic                    any_waited;
  logic                    take_queue;
  logic                    grant_queue;
  logic                    grant_unit;
  logic [9:0]              unit_addr;
  logic [63:0]             unit_data;
  logic                    unit_slot;
  logic [2:0]              unit_master;

  logic                    wr_valid_q;
  logic [9:0]              wr_addr_q;
  logic [63:0]             wr_data_q;
  logic                    tag2_unit_q;
  logic                    tag2_ring_q;
  logic [2:0]              tag2_master_q;
  logic                    tag2_slot_q;
  logic                    tag3_unit_q;
  logic                    tag3_ring_q;
  logic [2:0]              tag3_master_q;
  logic                    tag3_slot_q;
  logic [7:0][1:0]         ack_q;
  logic                    ring_ack_q;

  // ---------------------------------------------------------------------------
  // Ring write queue
  // ---------------------------------------------------------------------------

  assign queue_push = ring_request;
  assign queue_ready = occupied_q[0];
  assign forced = occupied_q[DEPTH-1];

  // Entries stay in place and one-hot pointers rotate over them, so an entry
  // is written only on its own enable and the head is a three-way AND-OR.
  always_comb begin
    head_addr = '0;
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_addr = head_addr | (queue_addr_q[i] & {10{read_at_q[i]}});
      head_data = head_data | (queue_data_q[i] & {64{read_at_q[i]}});
    end
  end

  always_comb begin
    head_sram = '0;
    head_sram[head_addr[1:0]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied_q <= '0;
      write_at_q <= DEPTH'(1);
      read_at_q <= DEPTH'(1);
    end else begin
      if (queue_push & ~queue_pop) begin
        occupied_q <= {occupied_q[DEPTH-2:0], 1'b1};
      end else if (queue_pop & ~queue_push) begin
        occupied_q <= {1'b0, occupied_q[DEPTH-1:1]};
      end
      if (queue_push) begin
        write_at_q <= {write_at_q[DEPTH-2:0], write_at_q[DEPTH-1]};
      end
      if (queue_pop) begin
        read_at_q <= {read_at_q[DEPTH-2:0], read_at_q[DEPTH-1]};
      end
    end
  end

  // A push into a full queue meets the forced pop of the same entry, which
  // reads the old word at the same edge.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (queue_push && write_at_q[i]) begin
        queue_addr_q[i] <= ring_addr;
        queue_data_q[i] <= ring_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write choice
  // ---------------------------------------------------------------------------

  assign any_waited = |waited_request;

  xbar_rr_pick #(
    .N (8)
  ) u_waited_pick (
    .request       (waited_request),
    .priority_mask (mask_q),
    .pick          (waited_pick),
    .next_mask     (waited_next_mask)
  );

  xbar_rr_pick #(
    .N (8)
  ) u_plain_pick (
    .request       (request),
    .priority_mask (mask_q),
    .pick          (plain_pick),
    .next_mask     (plain_next_mask)
  );

  always_comb begin
    waited_sram = '0;
    for (int m = 0; m < 8; m++) begin
      waited_sram = waited_sram | (request_sram[m] & {4{waited_pick[m]}});
      clear_of_read[m] = ~|(request_sram[m] & read_pick_sram);
    end
  end

  // SRAM of a forced queue write or a waited unit write, where the read waits
  assign write_priority_sram = forced ? head_sram : (waited_sram & {4{any_waited}});

  // Order: forced queue head, waited unit write, queue head, unit write.
  // The last two wait for a read on their SRAM.
  assign take_queue = forced | (~any_waited & queue_ready);
  assign grant_queue = forced | (~any_waited & queue_ready & ~|(head_sram & read_pick_sram));
  assign grant = any_waited ? (waited_pick & {8{~forced}}) : (plain_pick & clear_of_read & {8{~queue_ready}});
  assign grant_unit = |grant;
  assign queue_pop = grant_queue;

  assign unit_pick = any_waited ? waited_pick : plain_pick;

  always_comb begin
    unit_addr = '0;
    unit_data = '0;
    unit_slot = 1'b0;
    unit_master = '0;
    for (int m = 0; m < 8; m++) begin
      unit_addr = unit_addr | (addr[m] & {10{unit_pick[m]}});
      unit_data = unit_data | (data[m] & {64{unit_pick[m]}});
      unit_slot = unit_slot | (slot[m] & unit_pick[m]);
      unit_master = unit_master | (3'(m) & {3{unit_pick[m]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Granted write and acknowledge pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '0;
      wr_valid_q <= 1'b0;
      tag2_unit_q <= 1'b0;
      tag2_ring_q <= 1'b0;
      tag3_unit_q <= 1'b0;
      tag3_ring_q <= 1'b0;
      ack_q <= '0;
      ring_ack_q <= 1'b0;
    end else begin
      if (grant_unit) begin
        mask_q <= any_waited ? waited_next_mask : plain_next_mask;
      end
      wr_valid_q <= grant_queue | grant_unit;
      tag2_unit_q <= grant_unit;
      tag2_ring_q <= grant_queue;
      tag3_unit_q <= tag2_unit_q;
      tag3_ring_q <= tag2_ring_q;
      for (int m = 0; m < 8; m++) begin
        ack_q[m][1] <= tag3_unit_q & (tag3_master_q == 3'(m)) & tag3_slot_q;
        ack_q[m][0] <= tag3_unit_q & (tag3_master_q == 3'(m)) & ~tag3_slot_q;
      end
      ring_ack_q <= tag3_ring_q;
    end
  end

  // The granted write is held inverted, so the port needs no inverters and
  // the queue and unit words reach it from inverting flop outputs.
  always_ff @(posedge clk) begin
    wr_addr_q <= ~(take_queue ? head_addr : unit_addr);
    wr_data_q <= ~(take_queue ? head_data : unit_data);
    tag2_master_q <= unit_master;
    tag2_slot_q <= unit_slot;
    tag3_master_q <= tag2_master_q;
    tag3_slot_q <= tag2_slot_q;
  end

  assign bank_wr_valid = wr_valid_q & rst_n;
  assign bank_wr_addr = ~wr_addr_q;
  assign bank_wr_data = ~wr_data_q;
  assign ack = ack_q & {16{rst_n}};
  assign ring_ack = ring_ack_q & rst_n;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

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

  assert property (@(posedge clk) disable iff (!checks_on) !(queue_push && occupied_q[DEPTH-1] && !queue_pop));
  assert property (@(posedge clk) disable iff (!checks_on) $onehot(write_at_q) && $onehot(read_at_q));
  assert property (@(posedge clk) disable iff (!checks_on) (write_at_q == read_at_q) == (occupied_q == '0 || forced));
  assert property (@(posedge clk) disable iff (!checks_on) forced |-> grant_queue);
  assert property (@(posedge clk) disable iff (!checks_on) !(grant_queue && grant_unit));
  assert property (@(posedge clk) disable iff (!checks_on) $onehot0(grant));
  assert property (@(posedge clk) disable iff (!checks_on) (grant & ~request) == 8'd0);
  assert property (@(posedge clk) disable iff (!checks_on) $onehot0(read_pick_sram));

endmodule
