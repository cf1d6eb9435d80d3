// ============================================================================
// ring_writer.sv  Antenna ring-buffer writer for sample ingress
// ============================================================================

module ring_writer (
  input  logic              clk,
  input  logic              rst_n,

  // sample ingress
  input  logic [63:0]       ingress_tdata,
  input  logic              ingress_tvalid,
  output logic              ingress_tready,
  input  logic              ingress_tlast,
  input  logic [3:0]        ingress_tuser,

  // configuration
  input  logic [15:0]       ingress_ctrl,
  input  logic [15:0][5:0]  ring_first,
  input  logic [15:0][2:0]  ring_length_m1,
  input  logic [15:0][3:0]  ring_consumers,

  // allocator
  input  logic [63:0]       buffer_free,
  output logic              fill_valid,
  output logic [63:0]       fill_mask,
  output logic [15:0]       fill_segment,
  output logic              ring_block,

  // completion queue
  output logic              push_valid,
  output logic [5:0]        push_id,
  output logic [3:0]        push_consumers,
  input  logic              push_ready,

  // write master
  output logic              ring_wr_valid,
  output logic [2:0]        ring_wr_bank,
  output logic [9:0]        ring_wr_addr,
  output logic [63:0]       ring_wr_data,
  input  logic [7:0]        ring_wr_ack,

  // status
  output logic [15:0]       applied,
  output logic [31:0]       segment_count,
  output logic [31:0]       drop_count
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic        in_last_q;
  logic [3:0]  in_user_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ingress_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= ingress_tdata;
    in_last_q <= ingress_tlast;
    in_user_q <= ingress_tuser;
  end

  assign ingress_tready = rst_n;

  // ==========================================================================
  // Frames and segment boundaries
  // ==========================================================================

  logic              synced_q;
  logic              frame_start_q;
  logic [6:0]        frame_q;
  logic [15:0]       applied_q;
  logic [15:0][2:0]  position_q;
  logic [15:0][5:0]  segment_id_q;
  logic [15:0][3:0]  segment_consumers_q;
  logic [63:0]       mask_q;
  logic              any_enabled_q;

  logic              beat;
  logic              boundary;
  logic [6:0]        beat_frame;
  logic [15:0]       newly_enabled;
  logic [15:0][2:0]  position_used;
  logic [15:0][5:0]  next_id;
  logic [63:0]       next_mask;

  assign beat = in_valid_q && synced_q;
  assign boundary = beat && frame_start_q && (applied_q == 16'd0 || frame_q == 7'd127);

  always_comb begin
    if (boundary) begin
      beat_frame = 7'd0;
    end else if (frame_start_q) begin
      beat_frame = frame_q + 7'd1;
    end else begin
      beat_frame = frame_q;
    end
  end

  // The ring position restarts when an antenna's enable is applied.
  assign newly_enabled = ingress_ctrl & ~applied_q;

  always_comb begin
    next_mask = 64'd0;
    for (int a = 0; a < 16; a++) begin
      position_used[a] = newly_enabled[a] ? 3'd0 : position_q[a];
      next_id[a] = ring_first[a] + {3'd0, position_used[a]};
      if (ingress_ctrl[a]) begin
        next_mask[next_id[a]] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Segment check, one cycle after the boundary beat
  // ==========================================================================

  // r1_data_q holds the beat inverted, so each data stage takes the one
  // before it from its flops' inverting outputs without inverters.
  logic        r1_valid_q;
  logic [63:0] r1_data_q;
  logic [3:0]  r1_user_q;
  logic [6:0]  r1_frame_q;
  logic        r1_boundary_q;
  logic        r1_last_q;
  logic        written_q;
  logic [31:0] segment_count_q;
  logic [31:0] segment_count_next;
  logic [15:0] segment_number_n_q;
  logic [31:0] drop_count_q;

  logic        check;
  logic        busy;
  logic        go;
  logic        written;
  logic        write;
  logic        segment_end;

  assign check = r1_valid_q && r1_boundary_q && any_enabled_q;
  assign busy = (mask_q & ~buffer_free) != 64'd0;
  assign go = check && !busy;
  assign written = r1_boundary_q ? go : written_q;
  assign write = r1_valid_q && applied_q[r1_user_q] && written;
  assign segment_end = r1_valid_q && r1_last_q && r1_frame_q == 7'd127 && written;

  assign fill_valid = go;
  assign fill_mask = mask_q;
  assign fill_segment = ~segment_number_n_q;

  // Dispatch pauses in the cycle of a segment check, because its eligibility
  // was worked out before the fill start. The allocator holds it after that.
  assign ring_block = check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced_q <= 1'b0;
      frame_start_q <= 1'b0;
      frame_q <= 7'd0;
      applied_q <= 16'd0;
      position_q <= '0;
      any_enabled_q <= 1'b0;
      r1_valid_q <= 1'b0;
      written_q <= 1'b0;
    end else begin
      // discard until the first frame end
      if (in_valid_q && !synced_q && in_last_q) begin
        synced_q <= 1'b1;
        frame_start_q <= 1'b1;
      end
      if (beat) begin
        frame_start_q <= in_last_q;
        frame_q <= beat_frame;
      end
      if (boundary) begin
        applied_q <= ingress_ctrl;
        position_q <= position_used;
        any_enabled_q <= ingress_ctrl != 16'd0;
      end

      r1_valid_q <= beat;

      if (go) begin
        for (int a = 0; a < 16; a++) begin
          if (applied_q[a]) begin
            position_q[a] <= (position_q[a] >= ring_length_m1[a]) ? 3'd0 : position_q[a] + 3'd1;
          end
        end
      end

      if (r1_valid_q && r1_boundary_q) begin
        written_q <= go;
      end
    end
  end

  // The counts reset from a registered copy of the reset, one cycle after the
  // rest of the core. No segment check comes in the first cycle out of reset,
  // and a timed reset lets their enables become clock gates.
  logic count_rst_n_q;

  always_ff @(posedge clk) begin
    count_rst_n_q <= rst_n;
  end

  // The segment number goes to all 64 buffer records from a copy of its own,
  // held inverted, so that the count's carry chain does not drive them.
  assign segment_count_next = segment_count_q + 32'd1;

  always_ff @(posedge clk) begin
    if (!count_rst_n_q) begin
      segment_count_q <= 32'd0;
      segment_number_n_q <= 16'hFFFF;
      drop_count_q <= 32'd0;
    end else begin
      if (check) begin
        segment_count_q <= segment_count_next;
        segment_number_n_q <= ~segment_count_next[15:0];
      end
      if (check && busy) begin
        drop_count_q <= drop_count_q + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (boundary) begin
      segment_id_q <= next_id;
      segment_consumers_q <= ring_consumers;
      mask_q <= next_mask;
    end
    r1_data_q <= ~in_data_q;
    r1_user_q <= in_user_q;
    r1_frame_q <= beat_frame;
    r1_boundary_q <= boundary;
    r1_last_q <= in_last_q;
  end

  // ==========================================================================
  // Write register
  // ==========================================================================

  logic        write_q;
  logic [2:0]  write_bank_q;
  logic [9:0]  write_addr_q;
  logic [63:0] write_data_q;
  logic        end_q;
  logic [5:0]  write_id;

  assign write_id = segment_id_q[r1_user_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      end_q <= 1'b0;
    end else begin
      write_q <= write;
      end_q <= segment_end;
    end
  end

  always_ff @(posedge clk) begin
    write_bank_q <= write_id[5:3];
    write_addr_q <= {write_id[2:0], r1_frame_q};
    write_data_q <= ~r1_data_q;
  end

  assign ring_wr_valid = rst_n && write_q;
  assign ring_wr_bank = write_bank_q;
  assign ring_wr_addr = write_addr_q;
  assign ring_wr_data = write_data_q;

  // ==========================================================================
  // Segment completion after every write has been acknowledged
  // ==========================================================================

  logic [7:0][3:0]   outstanding_q;
  logic [7:0][3:0]   outstanding_next;
  logic [7:0][3:0]   drain_q;
  logic              waiting_q;
  logic [15:0]       complete_mask_q;
  logic [15:0][5:0]  complete_id_q;
  logic [15:0][3:0]  complete_consumers_q;
  logic              drained;
  logic [3:0]        push_antenna;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      outstanding_next[b] = outstanding_q[b] + {3'd0, write_q && write_bank_q == 3'(b)} - {3'd0, ring_wr_ack[b]};
    end
  end

  assign drained = drain_q == '0;

  always_comb begin
    push_antenna = 4'd0;
    for (int a = 15; a >= 0; a--) begin
      if (complete_mask_q[a]) begin
        push_antenna = 4'(a);
      end
    end
  end

  assign push_valid = waiting_q && drained && complete_mask_q != 16'd0;
  assign push_id = complete_id_q[push_antenna];
  assign push_consumers = complete_consumers_q[push_antenna];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      drain_q <= '0;
      waiting_q <= 1'b0;
      complete_mask_q <= 16'd0;
    end else begin
      outstanding_q <= outstanding_next;
      if (end_q) begin
        drain_q <= outstanding_next;
        waiting_q <= 1'b1;
      end else begin
        for (int b = 0; b < 8; b++) begin
          if (ring_wr_ack[b] && drain_q[b] != 4'd0) begin
            drain_q[b] <= drain_q[b] - 4'd1;
          end
        end
      end
      if (segment_end) begin
        complete_mask_q <= applied_q;
      end else if (push_valid && push_ready) begin
        complete_mask_q[push_antenna] <= 1'b0;
        if (complete_mask_q == (16'd1 << push_antenna)) begin
          waiting_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (segment_end) begin
      complete_id_q <= segment_id_q;
      complete_consumers_q <= segment_consumers_q;
    end
  end

  assign applied = applied_q;
  assign segment_count = segment_count_q;
  assign drop_count = drop_count_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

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

  a_completions_pushed : assert property (@(posedge clk) disable iff (!checks_on)
    segment_end |-> complete_mask_q == 16'd0 && !waiting_q);

  a_no_boundary_during_check : assert property (@(posedge clk) disable iff (!checks_on)
    go |-> !boundary);

  a_outstanding_range : assert property (@(posedge clk) disable iff (!checks_on)
    outstanding_q[0] < 4'd12 && outstanding_q[1] < 4'd12 && outstanding_q[2] < 4'd12 &&
    outstanding_q[3] < 4'd12 && outstanding_q[4] < 4'd12 && outstanding_q[5] < 4'd12 &&
    outstanding_q[6] < 4'd12 && outstanding_q[7] < 4'd12);

endmodule
