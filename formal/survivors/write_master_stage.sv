// ============================================================================
// write_master_stage.sv  Unit writes carry results of their own slot
// ============================================================================

module write_master_stage #(
  parameter bit FULL_RULE = 1'b1,
  parameter bit HELPERS   = 1'b1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            result_next,
  input  logic [63:0]     result_data,
  input  logic [6:0]      result_index,
  input  logic            result_slot_next,
  input  logic [1:0][5:0] entry_output_id,
  input  logic            wr_req_ready
);

  logic        wr_req_valid;
  logic        wr_req_slot;
  logic [4:0]  result_write;
  logic [4:0]  result_read;
  logic [4:0]  result_count;
  logic [18:0] result_row_slot;
  logic [18:0] result_latch;
  logic        pop;
  logic        write_skid;
  logic        write_skid_slot;
  logic        write_skid_latch;

  // The result comes from the last flops of the MAC pipe, reset as they are
  logic result_valid;
  logic result_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_next;
    end
    result_slot <= result_slot_next;
  end

  write_master_core u_core (.*);

  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  // The result FIFO is never pushed full, as the credit stage of
  // write_stage.sby proves
  always_comb begin
    if (!reset_seen_q) begin
      assume (!rst_n);
    end else if (FULL_RULE) begin
      assume (!result_valid || (result_count != 5'd19));
    end
  end

  // ------------------------------------------------------------------------
  // Claim: a write of a slot takes a result of that slot
  // ------------------------------------------------------------------------
  logic [1:0]      resulted;
  logic [1:0]      written;
  logic [1:0][8:0] open_q;

  assign resulted = {2{result_valid}} & {result_slot, !result_slot};
  assign written  = {2{wr_req_valid && wr_req_ready}} & {wr_req_slot, !wr_req_slot};

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        open_q[s] <= 9'd0;
      end else begin
        open_q[s] <= open_q[s] + 9'(resulted[s]) - 9'(written[s]);
      end
    end
  end

  always_comb begin
    if (reset_seen_q) begin
      for (int s = 0; s < 2; s++) begin
        assert (!written[s] || (open_q[s] != 9'd0));
      end
    end
  end

  // Reached in the cover task: the skid full behind a waiting request
  always_comb begin
    if (reset_seen_q && rst_n) begin
      cover (written[1] && write_skid && (open_q[0] == 9'd3));
    end
  end

  // ------------------------------------------------------------------------
  // Helper invariants
  // ------------------------------------------------------------------------
  // Rows held, and the row and skid clock gates, whose enables come from
  // flops alone
  logic [18:0]     result_held;
  logic [18:0]     result_enable;
  logic [18:0]     result_at_fall;
  logic            skid_at_fall;
  logic [1:0][8:0] held;

  always_comb begin
    for (int row = 0; row < 19; row++) begin
      if (result_count == 5'd19) begin
        result_held[row] = 1'b1;
      end else if (result_read <= result_write) begin
        result_held[row] = (5'(row) >= result_read) && (5'(row) < result_write);
      end else begin
        result_held[row] = (5'(row) >= result_read) || (5'(row) < result_write);
      end
      result_enable[row] = result_valid && (result_write == 5'(row));
    end
    for (int s = 0; s < 2; s++) begin
      held[s] = 9'(wr_req_valid && (wr_req_slot == 1'(s))) + 9'(write_skid && (write_skid_slot == 1'(s)));
      for (int row = 0; row < 19; row++) begin
        held[s] = held[s] + 9'(result_held[row] && (result_row_slot[row] == 1'(s)));
      end
    end
  end

  always_ff @(negedge clk) begin
    result_at_fall <= result_enable;
    skid_at_fall   <= pop && wr_req_valid;
  end

  always_comb begin
    if (clk) begin
      assert (result_latch == result_at_fall);
      assert (write_skid_latch == skid_at_fall);
    end else begin
      assert (result_at_fall == result_enable);
      assert (skid_at_fall == (pop && wr_req_valid));
    end
  end

  if (HELPERS) begin : g_helpers
    always_comb begin
      if (reset_seen_q) begin
        assert ((result_count <= 5'd19) && (result_read < 5'd19) && (result_write < 5'd19));
        if (6'(result_read) + 6'(result_count) < 6'd19) begin
          assert (result_write == result_read + result_count);
        end else begin
          assert (6'(result_write) == 6'(result_read) + 6'(result_count) - 6'd19);
        end
        assert (!write_skid || wr_req_valid);
        for (int s = 0; s < 2; s++) begin
          assert (open_q[s] == held[s]);
        end
      end
    end
  end

endmodule
