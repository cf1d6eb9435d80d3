// ============================================================================
// task_table.sv  Task table, entry allocation and oldest-ready dispatch
// ============================================================================

module task_table (
  input  logic              clk,
  input  logic              rst_n,

  // insertion from the descriptor loader
  input  logic              write_valid,
  input  logic              insert,
  input  logic [127:0]      write_descriptor,
  input  logic [3:0]        write_pending,
  input  logic [6:0]        write_distance,
  input  logic              write_free,
  output logic              room_after_insert,
  output logic              room_without_insert,

  // registered completion bus
  input  logic              bus_valid,
  input  logic [12:0]       bus_ref,

  // allocator events and targets
  input  logic              fill_event_valid,
  input  logic [5:0]        fill_event_id,
  input  logic              free_event_valid,
  input  logic [5:0]        free_event_id,
  input  logic [7:0]        unit_available,
  input  logic              any_unit_available,
  input  logic              egress_available,
  input  logic              unit_path_free,

  // dispatch
  input  logic              dispatch_enable,
  output logic              dispatch_valid,
  output logic              dispatch_egress,
  output logic              dispatch_any,
  output logic [7:0]        dispatch_unit,
  output logic [127:0]      dispatch_descriptor,

  output logic [8:0]        targets_present,
  output logic [5:0]        occupancy
);

  localparam int ENTRIES = 32;

  logic [ENTRIES-1:0]        valid;
  logic [ENTRIES-1:0]        eligible;
  logic [ENTRIES-1:0]        egress;
  logic [ENTRIES-1:0][8:0]   unit_target;
  logic [ENTRIES-1:0][8:0]   target_select;
  logic [ENTRIES-1:0][127:0] descriptor;
  logic [ENTRIES-1:0]        allocation_q;
  logic [ENTRIES-1:0]        write_enable;
  logic [ENTRIES-1:0]        grant;
  logic [ENTRIES-1:0]        dispatched;
  logic [ENTRIES-1:0]        free_after_dispatch;
  logic [ENTRIES-1:0]        candidates;
  logic [ENTRIES-1:0]        lowest_candidate;
  logic                      inserted;
  logic [5:0]                occupancy_q;

  assign write_enable = write_valid ? allocation_q : '0;
  assign inserted = write_valid && insert;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    task_entry u_entry (
      .clk                (clk),
      .rst_n              (rst_n),
      .write_enable       (write_enable[e]),
      .insert             (insert),
      .write_descriptor   (write_descriptor),
      .write_pending      (write_pending),
      .write_distance     (write_distance),
      .write_free         (write_free),
      .dispatched         (dispatched[e]),
      .bus_valid          (bus_valid),
      .bus_ref            (bus_ref),
      .fill_event_valid   (fill_event_valid),
      .fill_event_id      (fill_event_id),
      .free_event_valid   (free_event_valid),
      .free_event_id      (free_event_id),
      .unit_available     (unit_available),
      .any_unit_available (any_unit_available),
      .egress_available   (egress_available),
      .unit_path_free     (unit_path_free),
      .valid              (valid[e]),
      .eligible           (eligible[e]),
      .egress             (egress[e]),
      .unit_target        (unit_target[e]),
      .target_select      (target_select[e]),
      .descriptor         (descriptor[e])
    );
  end

  // Ages follow every write, also of a descriptor that is then discarded.
  // That entry stays free and is made youngest again when it is filled, and
  // the age update keeps off the late result of the insertion checks.
  task_age #(
    .ENTRIES (ENTRIES)
  ) u_age (
    .clk     (clk),
    .insert  (write_enable),
    .request (eligible),
    .grant   (grant)
  );

  assign dispatched = dispatch_enable ? grant : '0;
  assign dispatch_valid = |dispatched;

  // winner fields as one-hot selects; the unit comes from the stored target
  always_comb begin
    dispatch_descriptor = '0;
    dispatch_egress = 1'b0;
    dispatch_any = 1'b0;
    dispatch_unit = 8'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      dispatch_descriptor = dispatch_descriptor | (dispatched[e] ? descriptor[e] : 128'd0);
      dispatch_egress = dispatch_egress | (dispatched[e] && egress[e]);
      dispatch_any = dispatch_any | (dispatched[e] && !egress[e] && target_select[e][8]);
      dispatch_unit = dispatch_unit | ((dispatched[e] && !egress[e]) ? target_select[e][7:0] : 8'd0);
    end
  end

  // ==========================================================================
  // Entry allocation
  // ==========================================================================

  assign free_after_dispatch = ~valid | dispatched;
  assign room_without_insert = |free_after_dispatch;
  assign room_after_insert = |(free_after_dispatch & ~allocation_q);

  assign candidates = ~valid & ~allocation_q;

  always_comb begin
    lowest_candidate = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (candidates[e]) begin
        lowest_candidate = '0;
        lowest_candidate[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocation_q <= '0;
      occupancy_q <= 6'd0;
    end else begin
      if (inserted || allocation_q == '0) begin
        allocation_q <= lowest_candidate;
      end
      occupancy_q <= occupancy_q + {5'd0, inserted} - {5'd0, dispatch_valid};
    end
  end

  assign occupancy = occupancy_q;

  always_comb begin
    targets_present = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      targets_present = targets_present | unit_target[e];
    end
  end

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

  a_write_has_entry : assert property (@(posedge clk) disable iff (!checks_on)
    write_valid |-> allocation_q != '0);

  a_occupancy_limit : assert property (@(posedge clk) disable iff (!checks_on)
    occupancy_q <= 6'd32);

  a_allocation_free : assert property (@(posedge clk) disable iff (!checks_on)
    (allocation_q & valid) == '0);

endmodule
