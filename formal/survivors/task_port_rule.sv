// ============================================================================
// task_port_rule.sv  Task words reach only free queue slots
// ============================================================================

module task_port_rule #(
  parameter bit TABLE_RULE = 1'b1,
  parameter bit HELPERS    = 1'b1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2:0]           unit,
  input  logic                 dispatch_valid,
  input  logic                 dispatch_egress,
  input  logic                 dispatch_any,
  input  logic [7:0]           dispatch_unit,
  input  logic [127:0]         dispatch_descriptor,
  input  logic                 dispatch_hold,
  input  logic [8:0]           targets_present,
  input  logic                 room_after_insert,
  input  logic                 room_without_insert,
  input  logic [63:0]          desc_data,
  input  logic                 desc_valid,
  input  logic [63:0][1:0]     buffer_state,
  input  logic [63:0][6:0]     buffer_generation,
  input  logic [63:0]          announce_pending,
  input  logic                 bus_valid,
  input  logic [12:0]          bus_ref,
  input  logic [7:0]           other_task_ready,
  input  logic [7:0]           other_done_valid,
  input  logic [7:0]           other_done_task,
  input  logic                 egress_done_valid,
  input  logic                 egress_done_slot,
  input  logic                 admit,
  input  logic [1:0]           wr_ack,
  input  logic                 pending_take
);

  logic                 dispatch_enable;
  logic                 unit_dispatch;
  logic                 chosen_slot;
  logic [7:0]           unit_select;
  logic                 unit_path_free;
  logic [7:0]           unit_available;
  logic                 any_unit_available;
  logic                 phase;
  logic [1:0]           record;
  logic                 register_valid;
  logic                 register_held;
  logic [128:0]         register_word;
  logic                 register_taken;
  logic                 word_taken;
  logic                 payload_valid;
  logic                 payload_load;
  logic                 pending;
  logic                 pending_slot;
  logic                 read_valid;
  logic [3:0]           read_source;
  logic                 read_slot;
  logic                 release_valid;
  logic [3:0]           release_source;
  logic                 release_slot;
  logic [2:0]           loader_state;
  logic [2:0]           loader_unit;
  logic [8:0]           loader_left;
  logic [7:0]           loader_payload_m1;
  logic [1:0]           loader_kernel;
  logic                 loader_ready;
  logic                 loader_busy;
  logic                 unit_task_valid;
  logic                 unit_task_ready;
  logic                 beat;
  logic [128:0]         beat_data;
  logic                 payload_active;
  logic [7:0]           payload_left;
  logic [1:0]           load;
  logic [1:0]           slot_valid;
  logic                 done_valid;
  logic                 done_task;
  logic                 done_ready;

  task_port_core u_core (.*);

  // ------------------------------------------------------------------------
  // Reset first, unit held
  // ------------------------------------------------------------------------
  logic       reset_seen_q = 1'b0;
  logic       rst_n_q;
  logic [2:0] unit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
    rst_n_q <= rst_n;
    unit_q  <= unit;
  end

  always_comb begin
    if (!reset_seen_q) begin
      assume (!rst_n);
    end else begin
      assume (unit == unit_q);
    end
  end

  // ------------------------------------------------------------------------
  // Task table
  // ------------------------------------------------------------------------
  // Eligibility is registered, so a dispatch judges the target, the task
  // register and the loader as they were one cycle earlier
  logic       path_free_q;
  logic [7:0] available_q;
  logic       any_available_q;

  always_ff @(posedge clk) begin
    path_free_q     <= unit_path_free;
    available_q     <= unit_available;
    any_available_q <= any_unit_available;
  end

  if (TABLE_RULE) begin : g_table
    always_comb begin
      if (dispatch_valid) begin
        assume (dispatch_enable);
      end
      if (unit_dispatch) begin
        assume (rst_n_q && path_free_q);
        assume (dispatch_descriptor[1:0] != 2'd2);
        if (dispatch_any) begin
          assume (any_available_q && targets_present[8]);
        end else begin
          assume ((dispatch_unit != 8'd0) && ((dispatch_unit & (dispatch_unit - 8'd1)) == 8'd0));
          assume ((dispatch_unit & available_q) != 8'd0);
          assume ((dispatch_unit & targets_present[7:0]) != 8'd0);
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Helper invariants
  // ------------------------------------------------------------------------
  // Each word in the task register and in the unit's beat register is
  // marked as a dispatched task, a coefficient word or a payload word, as
  // the register was last loaded
  localparam logic [1:0] DISPATCHED  = 2'd1;
  localparam logic [1:0] COEFFICIENT = 2'd2;
  localparam logic [1:0] PAYLOAD     = 2'd3;

  localparam logic [2:0] LOADER_BEAT0        = 3'd0;
  localparam logic [2:0] LOADER_BEAT1        = 3'd1;
  localparam logic [2:0] LOADER_COEF_WAIT    = 3'd2;
  localparam logic [2:0] LOADER_PAYLOAD      = 3'd3;
  localparam logic [2:0] LOADER_PAYLOAD_DROP = 3'd4;

  logic [1:0] register_kind_q;
  logic [1:0] beat_kind_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_kind_q <= 2'd0;
      beat_kind_q     <= 2'd0;
    end else begin
      if (unit_dispatch) begin
        register_kind_q <= DISPATCHED;
      end else if (word_taken) begin
        register_kind_q <= COEFFICIENT;
      end else if (payload_valid) begin
        register_kind_q <= PAYLOAD;
      end
      beat_kind_q <= (unit_task_valid && unit_task_ready) ? register_kind_q : 2'd0;
    end
  end

  logic       register_task;
  logic       register_coef;
  logic       register_payload;
  logic       beat_task;
  logic       beat_coef;
  logic       beat_payload;
  logic       register_slot;
  logic       beat_slot;
  logic       loading_unit;
  logic [9:0] unit_expects;
  logic [9:0] loader_sends;
  logic [1:0] done_held;

  assign register_task    = register_valid && (register_kind_q == DISPATCHED);
  assign register_coef    = register_valid && (register_kind_q == COEFFICIENT);
  assign register_payload = register_valid && (register_kind_q == PAYLOAD);
  assign beat_task        = beat && (beat_kind_q == DISPATCHED);
  assign beat_coef        = beat && (beat_kind_q == COEFFICIENT);
  assign beat_payload     = beat && (beat_kind_q == PAYLOAD);
  assign register_slot    = register_word[128];
  assign beat_slot        = beat_data[128];
  assign loading_unit     = (loader_state == LOADER_PAYLOAD) && (loader_unit == unit);

  // payload words that the unit will take as payload, against those that
  // the loader still sends it
  assign unit_expects = (payload_active ? 10'(payload_left) + 10'd1 : 10'd0)
                      + (beat_coef ? 10'(beat_data[98:91]) + 10'd1 : 10'd0)
                      + (register_coef ? 10'(register_word[98:91]) + 10'd1 : 10'd0);
  assign loader_sends = (loading_unit ? 10'(loader_left) : 10'd0)
                      + 10'(register_payload) + 10'(beat_payload);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      done_held[s] = (pending && (pending_slot == 1'(s)))
                  || (read_valid && (read_source == {1'b0, unit}) && (read_slot == 1'(s)));
    end
  end

  if (HELPERS) begin : g_helpers
    always_comb begin
      if (reset_seen_q) begin
        // task register and unit port
        assert (beat == (beat_kind_q != 2'd0));
        assert (!register_valid || (register_kind_q != 2'd0));
        assert (!register_valid || unit_task_ready);

        // a slot is held by exactly one stage from dispatch to release
        for (int s = 0; s < 2; s++) begin
          assert (!slot_valid[s] || record[s]);
          assert (!done_held[s] || (record[s] && !slot_valid[s]));
          assert (!record[s] || slot_valid[s] || done_held[s]
                  || (register_task && (register_slot == 1'(s)))
                  || (beat_task && (beat_slot == 1'(s))));
        end
        assert (!(pending && read_valid && (read_source == {1'b0, unit})));
        assert (!done_valid || slot_valid[done_task]);
        if (register_task) begin
          assert (record[register_slot] && !slot_valid[register_slot] && !done_held[register_slot]);
          assert (!(beat_task && (beat_slot == register_slot)));
          assert (register_word[1:0] != 2'd2);
          assert (!payload_active && !beat_coef && !beat_payload);
        end
        if (beat_task) begin
          assert (record[beat_slot] && !slot_valid[beat_slot] && !done_held[beat_slot]);
          assert (beat_data[1:0] != 2'd2);
          assert (!payload_active);
        end

        // coefficient loads reach the unit framed
        assert (unit_expects == loader_sends);
        if ((loader_state == LOADER_COEF_WAIT) || (loader_state == LOADER_PAYLOAD)) begin
          assert (loader_kernel == 2'd2);
        end
        if (loader_state == LOADER_COEF_WAIT) begin
          assert ((loader_left == 9'(loader_payload_m1) + 9'd1) && !loader_ready);
        end
        if (loader_state == LOADER_PAYLOAD) begin
          assert ((loader_left != 9'd0) && (loader_left <= 9'(loader_payload_m1) + 9'd1));
        end
        if (!loading_unit) begin
          assert (!register_coef && !beat_coef);
        end
        if ((loader_state == LOADER_BEAT1) || (loader_state == LOADER_COEF_WAIT)
            || (loader_state == LOADER_PAYLOAD_DROP) || ((loader_state == LOADER_PAYLOAD) && (loader_unit != unit))) begin
          assert (!register_payload);
        end
        if ((loader_state == LOADER_COEF_WAIT) || (loader_state == LOADER_PAYLOAD_DROP)
            || ((loader_state == LOADER_PAYLOAD) && (loader_unit != unit))) begin
          assert (!beat_payload);
        end
        if (register_coef) begin
          assert ((register_word[1:0] == 2'd2) && (register_word[98:91] == loader_payload_m1));
          assert (!payload_active && !beat_payload && !beat_coef);
        end
        if (beat_coef) begin
          assert ((beat_data[1:0] == 2'd2) && (beat_data[98:91] == loader_payload_m1));
          assert (!payload_active);
        end
        if ((loader_state == LOADER_PAYLOAD) && loader_ready) begin
          assert (!register_held && !phase);
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Claim: a task word loads only a free slot
  // ------------------------------------------------------------------------
  // The table's own proof assumes that dispatch_enable never holds for two
  // cycles in a row. It comes from the phase flop, which only reset drives
  logic enable_q;

  always_ff @(posedge clk) begin
    enable_q <= dispatch_enable;
  end

  always_comb begin
    if (reset_seen_q) begin
      assert ((load & slot_valid) == 2'b00);
      assert (!(dispatch_enable && enable_q));
    end
  end

  // ------------------------------------------------------------------------
  // Reached in the cover task
  // ------------------------------------------------------------------------
  // A slot loaded again after the scheduler released it, a load beside a
  // held slot, and a payload word taken by the unit
  logic [1:0] released_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n || load[s]) begin
        released_q[s] <= 1'b0;
      end else if (release_valid && (release_source == {1'b0, unit}) && (release_slot == 1'(s))) begin
        released_q[s] <= 1'b1;
      end
    end
  end

  always_comb begin
    if (reset_seen_q && rst_n) begin
      cover (load[0] && released_q[0]);
      cover (load[1] && slot_valid[0]);
      cover (beat_payload && (payload_left == 8'd0));
    end
  end

endmodule
