// ============================================================================
// sched_dispatch.sv  Task register, queue slots and dispatch bookkeeping
// ============================================================================

module sched_dispatch (
  input  logic                      clk,
  input  logic                      rst_n,

  // winner from the task table
  input  logic                      dispatch_valid,
  input  logic                      dispatch_egress,
  input  logic                      dispatch_any,
  input  logic [7:0]                dispatch_unit,
  input  logic [127:0]              dispatch_descriptor,
  output logic                      dispatch_enable,
  output logic                      unit_path_free,
  output logic [7:0]                unit_available,
  output logic                      any_unit_available,
  output logic                      egress_available,
  output logic [7:0]                unit_idle,
  input  logic                      dispatch_hold,

  // coefficient load words from the descriptor loader
  input  logic                      loader_busy,
  input  logic                      word_request,
  input  logic [128:0]              word,
  output logic                      word_taken,
  input  logic                      payload_valid,
  input  logic                      payload_load,
  input  logic [63:0]               payload,
  input  logic [2:0]                loader_unit,
  output logic                      payload_slot_next,

  // unit task ports
  output logic [7:0]                task_valid,
  input  logic [7:0]                task_ready,
  output logic [7:0][128:0]         task_data,

  // output fill start
  output logic                      fill_valid,
  output logic [5:0]                fill_id,

  // egress reader
  output logic                      egress_task_valid,
  output logic                      egress_task_slot,
  output logic [5:0]                egress_task_buffer,
  output logic [6:0]                egress_task_base,
  output logic [6:0]                egress_task_count_m1,
  output logic [7:0]                egress_task_tag,

  // queue slot records
  output logic [7:0][1:0][5:0]      record_output,
  output logic [7:0][1:0][3:0]      record_consumers,
  output logic [7:0][1:0][3:0]      record_inputs,
  output logic [7:0][1:0][3:0][5:0] record_input_id,
  output logic [1:0][5:0]           egress_record_id,
  input  logic                      release_valid,
  input  logic [3:0]                release_source,
  input  logic                      release_slot,

  // unit counters
  output logic [7:0]                unit_busy,
  output logic                      macs_valid,
  output logic [7:0]                macs_unit,
  output logic [15:0]               macs_amount
);

  localparam logic [1:0] COMBINE = 2'd1;

  logic                  phase_q;
  logic [7:0][1:0]       slot_valid_q;
  logic [1:0]            egress_valid_q;
  logic                  egress_next_q;
  logic [7:0]            register_valid_q;
  logic [7:0]            register_valid_next;
  logic [128:0]          register_data_q;

  logic [7:0]            both_free;
  logic [2:0]            any_choice;
  logic [7:0]            unit_select;
  logic                  unit_dispatch;
  logic                  chosen_slot;
  logic [3:0]            inputs_mask;
  logic                  register_taken;
  logic                  register_free;
  logic                  loader_slot;

  // Dispatch goes in every other cycle, on eligibility registered in the cycle
  // before. It holds while a segment check or its fill announcements could
  // have changed a buffer behind that eligibility.
  assign dispatch_enable = phase_q && !dispatch_hold;

  // The loader uses the task register only in cycles without dispatch.
  assign loader_slot = !dispatch_enable;
  assign unit_path_free = register_valid_q == 8'd0 && !loader_busy;

  // ==========================================================================
  // Targets
  // ==========================================================================

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      both_free[u] = !slot_valid_q[u][0] && !slot_valid_q[u][1];
      unit_available[u] = !(slot_valid_q[u][0] && slot_valid_q[u][1]);
      unit_busy[u] = slot_valid_q[u][0] || slot_valid_q[u][1];
    end
  end

  assign unit_idle = both_free;
  assign any_unit_available = unit_available != 8'd0;
  assign egress_available = !egress_valid_q[egress_next_q];

  // any unit: lowest with both slots free, else lowest with one
  always_comb begin
    any_choice = 3'd0;
    for (int u = 7; u >= 0; u--) begin
      if (unit_available[u]) begin
        any_choice = 3'(u);
      end
    end
    for (int u = 7; u >= 0; u--) begin
      if (both_free[u]) begin
        any_choice = 3'(u);
      end
    end
  end

  assign unit_dispatch = dispatch_valid && !dispatch_egress;
  assign unit_select = dispatch_any ? 8'(1 << any_choice) : dispatch_unit;

  always_comb begin
    chosen_slot = 1'b0;
    for (int u = 0; u < 8; u++) begin
      chosen_slot = chosen_slot | (unit_select[u] && slot_valid_q[u][0]);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      inputs_mask[i] = (dispatch_descriptor[1:0] == COMBINE) ? 2'(i) <= dispatch_descriptor[3:2] : i == 0;
    end
  end

  // ==========================================================================
  // Task register, shared by the eight task ports
  // ==========================================================================

  assign register_taken = (register_valid_q & task_ready) != 8'd0;
  assign register_free = register_valid_q == 8'd0 || register_taken;
  assign word_taken = word_request && loader_slot && register_free;

  always_comb begin
    register_valid_next = register_taken ? 8'd0 : register_valid_q;
    if (word_taken || payload_valid) begin
      register_valid_next = 8'(1 << loader_unit);
    end
    if (unit_dispatch) begin
      register_valid_next = unit_select;
    end
  end

  // A payload word can be taken next cycle if the register empties now and the
  // next cycle has no dispatch. A payload word taken now fills it.
  assign payload_slot_next = (register_valid_q == 8'd0 || register_taken) && !word_taken && !unit_dispatch && phase_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
      register_valid_q <= 8'd0;
    end else begin
      phase_q <= !phase_q;
      register_valid_q <= register_valid_next;
    end
  end

  // The task word is held inverted. The table and the loader then feed it
  // from their flops' inverting outputs, and the ports need no inverters.
  always_ff @(posedge clk) begin
    if (word_taken) begin
      register_data_q <= ~word;
    end
    if (payload_load) begin
      register_data_q <= ~{65'd0, payload};
    end
    if (unit_dispatch) begin
      register_data_q <= ~{chosen_slot, dispatch_descriptor};
    end
  end

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      task_valid[u] = rst_n && register_valid_q[u];
      task_data[u] = ~register_data_q;
    end
  end

  assign fill_valid = unit_dispatch;
  assign fill_id = dispatch_descriptor[21:16];

  // ==========================================================================
  // Queue slots
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      egress_valid_q <= 2'd0;
      egress_next_q <= 1'b0;
    end else begin
      if (release_valid && release_source[3]) begin
        egress_valid_q[release_slot] <= 1'b0;
      end else if (release_valid) begin
        slot_valid_q[release_source[2:0]][release_slot] <= 1'b0;
      end
      for (int u = 0; u < 8; u++) begin
        if (unit_dispatch && unit_select[u]) begin
          slot_valid_q[u][slot_valid_q[u][0]] <= 1'b1;
        end
      end
      if (dispatch_valid && dispatch_egress) begin
        egress_valid_q[egress_next_q] <= 1'b1;
        egress_next_q <= !egress_next_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 8; u++) begin
      for (int s = 0; s < 2; s++) begin
        if (unit_dispatch && unit_select[u] && slot_valid_q[u][0] == s[0]) begin
          record_output[u][s] <= dispatch_descriptor[21:16];
          record_consumers[u][s] <= dispatch_descriptor[11:8];
          record_inputs[u][s] <= inputs_mask;
          record_input_id[u][s][0] <= dispatch_descriptor[34:29];
          record_input_id[u][s][1] <= dispatch_descriptor[47:42];
          record_input_id[u][s][2] <= dispatch_descriptor[96:91];
          record_input_id[u][s][3] <= dispatch_descriptor[109:104];
        end
      end
    end
    if (dispatch_valid && dispatch_egress) begin
      egress_record_id[egress_next_q] <= dispatch_descriptor[34:29];
    end
  end

  assign egress_task_valid = dispatch_valid && dispatch_egress;
  assign egress_task_slot = egress_next_q;
  assign egress_task_buffer = dispatch_descriptor[34:29];
  assign egress_task_base = dispatch_descriptor[75:69];
  assign egress_task_count_m1 = dispatch_descriptor[82:76];
  assign egress_task_tag = dispatch_descriptor[62:55];

  // ==========================================================================
  // Multiply-accumulates of a dispatched task
  // ==========================================================================

  logic        macs_stage_q;
  logic [7:0]  macs_unit_q;
  logic [7:0]  macs_outer_q;
  logic [7:0]  macs_inner_q;
  logic        macs_valid_q;
  logic [7:0]  macs_unit_out_q;
  logic [15:0] macs_amount_q;
  logic [14:0] macs_product;

  // mac: outputs x products, combine: words x inputs, both times two
  assign macs_product = 15'(macs_outer_q * macs_inner_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macs_stage_q <= 1'b0;
      macs_valid_q <= 1'b0;
    end else begin
      macs_stage_q <= unit_dispatch;
      macs_valid_q <= macs_stage_q;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_dispatch) begin
      macs_unit_q <= unit_select;
      macs_outer_q <= {1'b0, dispatch_descriptor[82:76]} + 8'd1;
      macs_inner_q <= (dispatch_descriptor[1:0] == COMBINE) ? {6'd0, dispatch_descriptor[3:2]} + 8'd1 : {1'b0, dispatch_descriptor[97:91]} + 8'd1;
    end
    if (macs_stage_q) begin
      macs_unit_out_q <= macs_unit_q;
      macs_amount_q <= {macs_product, 1'b0};
    end
  end

  assign macs_valid = macs_valid_q;
  assign macs_unit = macs_unit_out_q;
  assign macs_amount = macs_amount_q;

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

  a_one_register_load : assert property (@(posedge clk) disable iff (!checks_on)
    !(word_taken && payload_valid) && !(unit_dispatch && (word_taken || payload_valid)));

  a_payload_into_empty : assert property (@(posedge clk) disable iff (!checks_on)
    payload_load |-> register_valid_q == 8'd0 && loader_slot && !word_taken && !unit_dispatch);

  a_dispatch_register_empty : assert property (@(posedge clk) disable iff (!checks_on)
    unit_dispatch |-> register_valid_q == 8'd0);

  a_one_unit : assert property (@(posedge clk) disable iff (!checks_on)
    unit_dispatch |-> unit_select != 8'd0 && (unit_select & (unit_select - 8'd1)) == 8'd0);

  a_unit_slot_free : assert property (@(posedge clk) disable iff (!checks_on)
    unit_dispatch |-> (unit_select & unit_available) == unit_select);

  a_egress_slot_free : assert property (@(posedge clk) disable iff (!checks_on)
    dispatch_valid && dispatch_egress |-> !egress_valid_q[egress_next_q]);

  a_release_busy_unit : assert property (@(posedge clk) disable iff (!checks_on)
    release_valid && !release_source[3] |-> slot_valid_q[release_source[2:0]][release_slot]);

  a_release_busy_egress : assert property (@(posedge clk) disable iff (!checks_on)
    release_valid && release_source[3] |-> egress_valid_q[release_slot]);

endmodule
