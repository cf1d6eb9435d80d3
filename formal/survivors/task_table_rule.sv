// ============================================================================
// task_table_rule.sv  Table dispatches only to targets free a cycle earlier
// ============================================================================

module task_table_rule #(
  parameter bit PHASE_RULE = 1'b1,
  parameter bit HELPERS    = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [63:0]      desc_data,
  input  logic             desc_valid,
  input  logic [63:0][1:0] buffer_state,
  input  logic [63:0][6:0] buffer_generation,
  input  logic [63:0]      announce_pending,
  input  logic             bus_valid,
  input  logic [12:0]      bus_ref,
  input  logic [7:0]       unit_idle,
  input  logic             word_taken,
  input  logic             payload_slot_next,
  input  logic             fill_event_valid,
  input  logic [5:0]       fill_event_id,
  input  logic             free_event_valid,
  input  logic [5:0]       free_event_id,
  input  logic [7:0]       unit_available,
  input  logic             any_unit_available,
  input  logic             egress_available,
  input  logic             unit_path_free,
  input  logic             dispatch_enable
);

  logic        dispatch_valid;
  logic        dispatch_egress;
  logic        dispatch_any;
  logic [7:0]  dispatch_unit;
  logic [1:0]  dispatch_kernel;
  logic [8:0]  targets_present;
  logic [31:0] entry_valid;
  logic [31:0] entry_eligible;
  logic [31:0] allocation;
  logic [31:0] entry_coef_load;
  logic        insert_pending;
  logic [1:0]  loader_kernel;

  task_table_core u_core (.*);

  // ------------------------------------------------------------------------
  // Reset first, dispatch every other cycle
  // ------------------------------------------------------------------------
  // dispatch_enable comes from the phase flop of sched_dispatch, which
  // toggles on every cycle out of reset (task_port_rule.sv proves it)
  logic       reset_seen_q = 1'b0;
  logic       rst_n_q;
  logic       enable_q;
  logic       path_free_q;
  logic [7:0] available_q;
  logic       any_available_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
    rst_n_q         <= rst_n;
    enable_q        <= dispatch_enable;
    path_free_q     <= unit_path_free;
    available_q     <= unit_available;
    any_available_q <= any_unit_available;
  end

  always_comb begin
    if (!reset_seen_q) begin
      assume (!rst_n);
    end else if (PHASE_RULE) begin
      assume (!(dispatch_enable && enable_q));
    end
  end

  // ------------------------------------------------------------------------
  // Claim: the dispatch guarantee that task_port_rule.sv assumes
  // ------------------------------------------------------------------------
  logic unit_dispatch;

  assign unit_dispatch = dispatch_valid && !dispatch_egress;

  always_comb begin
    if (reset_seen_q) begin
      if (dispatch_valid) begin
        assert (dispatch_enable);
      end
      if (unit_dispatch) begin
        assert (rst_n_q && path_free_q);
        assert (dispatch_kernel != 2'd2);
        if (dispatch_any) begin
          assert (any_available_q && targets_present[8]);
        end else begin
          assert ((dispatch_unit != 8'd0) && ((dispatch_unit & (dispatch_unit - 8'd1)) == 8'd0));
          assert ((dispatch_unit & available_q) != 8'd0);
          assert ((dispatch_unit & targets_present[7:0]) != 8'd0);
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Helper invariants
  // ------------------------------------------------------------------------
  // No coefficient load enters the table, the entry being written is free,
  // and an eligible entry is still valid unless the cycle before dispatched
  if (HELPERS) begin : g_helpers
    always_comb begin
      if (reset_seen_q) begin
        assert ((allocation & entry_valid) == 32'd0);
        assert ((entry_valid & entry_coef_load) == 32'd0);
        if (insert_pending) begin
          assert (loader_kernel != 2'd2);
        end
        if (!enable_q) begin
          assert ((entry_eligible & ~entry_valid) == 32'd0);
        end
      end
    end
  end

endmodule
