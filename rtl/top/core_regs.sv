// ============================================================================
// core_regs.sv  Core-domain registers and unit counters
// ============================================================================

module core_regs (
  input  logic              clk,
  input  logic              rst_n,

  // register bus from the bridge
  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [11:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  output logic              reg_err,

  // ingress configuration
  output logic [15:0]       ingress_ctrl,
  output logic [15:0][5:0]  ring_first,
  output logic [15:0][2:0]  ring_length_m1,
  output logic [15:0][3:0]  ring_consumers,
  input  logic [15:0]       ingress_applied,
  input  logic [31:0]       segment_count,
  input  logic [31:0]       drop_count,

  // error events
  input  logic              underflow,
  input  logic              stale,
  input  logic [4:0]        check_failed,
  input  logic              discarded,
  input  logic [5:0]        table_occupancy,

  // unit counters
  input  logic [7:0]        unit_busy,
  input  logic              macs_valid,
  input  logic [7:0]        macs_unit,
  input  logic [15:0]       macs_amount,

  // buffer state
  input  logic [63:0][1:0]  buffer_state,
  input  logic [63:0][6:0]  buffer_generation,
  input  logic [63:0][3:0]  buffer_count,
  input  logic [63:0][15:0] buffer_segment,
  input  logic [63:0]       buffer_segment_valid
);

  // ==========================================================================
  // Request register
  // ==========================================================================

  logic        request_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [15:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  // no register field lies above bit 15
  logic unused_wdata;

  assign unused_wdata = ^reg_wdata[31:16];

  always_ff @(posedge clk) begin
    if (reg_req) begin
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata[15:0];
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic aligned;
  logic select_ctrl;
  logic select_applied;
  logic select_segments;
  logic select_drops;
  logic select_sched_error;
  logic select_desc_error;
  logic select_table;
  logic select_ring;
  logic select_busy;
  logic select_macs;
  logic select_buffer;
  logic known;
  logic write;

  assign aligned = addr_q[1:0] == 2'd0;
  assign select_ctrl = aligned && addr_q == 12'h100;
  assign select_applied = aligned && addr_q == 12'h104;
  assign select_segments = aligned && addr_q == 12'h108;
  assign select_drops = aligned && addr_q == 12'h10C;
  assign select_sched_error = aligned && addr_q == 12'h110;
  assign select_desc_error = aligned && addr_q == 12'h114;
  assign select_table = aligned && addr_q == 12'h118;
  assign select_ring = aligned && addr_q[11:6] == 6'b000101;
  assign select_busy = aligned && addr_q[11:5] == 7'b0001100;
  assign select_macs = aligned && addr_q[11:5] == 7'b0001101;
  assign select_buffer = aligned && addr_q[11:8] == 4'h2;

  assign known = select_ctrl || select_applied || select_segments || select_drops ||
                 select_sched_error || select_desc_error || select_table ||
                 select_ring || select_busy || select_macs || select_buffer;
  assign write = request_q && write_q && known;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [15:0]      ctrl_q;
  logic [15:0][5:0] first_q;
  logic [15:0][2:0] length_q;
  logic [15:0][3:0] consumers_q;

  // The configuration and the counters reset from a registered copy of the
  // reset, one cycle after the rest of the core. No write or count reaches
  // them in the first cycle out of reset, and a timed reset lets their
  // enables become clock gates.
  logic register_rst_n_q;

  always_ff @(posedge clk) begin
    register_rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!register_rst_n_q) begin
      ctrl_q <= 16'd0;
      first_q <= '0;
      length_q <= '0;
      consumers_q <= {16{4'd1}};
    end else begin
      if (write && select_ctrl) begin
        ctrl_q <= wdata_q[15:0];
      end
      if (write && select_ring) begin
        first_q[addr_q[5:2]] <= wdata_q[5:0];
        length_q[addr_q[5:2]] <= wdata_q[8:6];
        consumers_q[addr_q[5:2]] <= (wdata_q[15:12] == 4'd0) ? 4'd1 : wdata_q[15:12];
      end
    end
  end

  assign ingress_ctrl = ctrl_q;
  assign ring_first = first_q;
  assign ring_length_m1 = length_q;
  assign ring_consumers = consumers_q;

  // ==========================================================================
  // Sticky errors
  // ==========================================================================

  logic [1:0]  sched_error_q;
  logic [4:0]  desc_error_q;
  logic [15:0] discard_count_q;

  // An event in the cycle of a clearing write is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_error_q <= 2'd0;
      desc_error_q <= 5'd0;
      discard_count_q <= 16'd0;
    end else begin
      sched_error_q <= (sched_error_q & ~((write && select_sched_error) ? wdata_q[1:0] : 2'd0)) | {stale, underflow};
      desc_error_q <= (desc_error_q & ~((write && select_desc_error) ? wdata_q[4:0] : 5'd0)) | check_failed;
      if (write && select_desc_error) begin
        discard_count_q <= {15'd0, discarded};
      end else begin
        discard_count_q <= discard_count_q + {15'd0, discarded};
      end
    end
  end

  // ==========================================================================
  // Unit counters
  // ==========================================================================

  logic [7:0][31:0] busy_q;
  logic [7:0][31:0] macs_q;
  logic [31:0]      macs_selected;
  logic [31:0]      macs_sum;

  // At most one task is counted per cycle, so the eight counters share one adder.
  always_comb begin
    macs_selected = 32'd0;
    for (int u = 0; u < 8; u++) begin
      macs_selected = macs_selected | (macs_unit[u] ? macs_q[u] : 32'd0);
    end
  end

  assign macs_sum = macs_selected + {16'd0, macs_amount};

  always_ff @(posedge clk) begin
    if (!register_rst_n_q) begin
      busy_q <= '0;
      macs_q <= '0;
    end else begin
      for (int u = 0; u < 8; u++) begin
        if (write && select_busy && addr_q[4:2] == 3'(u)) begin
          busy_q[u] <= {31'd0, unit_busy[u]};
        end else begin
          busy_q[u] <= busy_q[u] + {31'd0, unit_busy[u]};
        end
        if (write && select_macs && addr_q[4:2] == 3'(u)) begin
          macs_q[u] <= (macs_valid && macs_unit[u]) ? {16'd0, macs_amount} : 32'd0;
        end else if (macs_valid && macs_unit[u]) begin
          macs_q[u] <= macs_sum;
        end
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_data;
  logic [5:0]  buffer_index;
  logic        ack_q;
  logic        err_q;
  logic [31:0] rdata_q;

  assign buffer_index = addr_q[7:2];

  always_comb begin
    read_data = 32'd0;
    if (select_ctrl) begin
      read_data = {16'd0, ctrl_q};
    end
    if (select_applied) begin
      read_data = {16'd0, ingress_applied};
    end
    if (select_segments) begin
      read_data = segment_count;
    end
    if (select_drops) begin
      read_data = drop_count;
    end
    if (select_sched_error) begin
      read_data = {30'd0, sched_error_q};
    end
    if (select_desc_error) begin
      read_data = {discard_count_q, 11'd0, desc_error_q};
    end
    if (select_table) begin
      read_data = {26'd0, table_occupancy};
    end
    if (select_ring) begin
      read_data = {16'd0, consumers_q[addr_q[5:2]], 3'd0, length_q[addr_q[5:2]], first_q[addr_q[5:2]]};
    end
    if (select_busy) begin
      read_data = busy_q[addr_q[4:2]];
    end
    if (select_macs) begin
      read_data = macs_q[addr_q[4:2]];
    end
    if (select_buffer) begin
      read_data = {buffer_segment_valid[buffer_index] ? buffer_segment[buffer_index] : 16'd0,
                   3'd0,
                   buffer_count[buffer_index],
                   buffer_generation[buffer_index],
                   buffer_state[buffer_index]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      err_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      ack_q <= request_q;
      err_q <= request_q && !known;
      if (request_q) begin
        rdata_q <= (write_q || !known) ? 32'd0 : read_data;
      end
    end
  end

  assign reg_ack = rst_n && ack_q;
  assign reg_rdata = rdata_q;
  assign reg_err = err_q;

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

  a_underflow_recorded : assert property (@(posedge clk) disable iff (!checks_on)
    underflow |=> sched_error_q[0]);

  a_stale_recorded : assert property (@(posedge clk) disable iff (!checks_on)
    stale |=> sched_error_q[1]);

endmodule
