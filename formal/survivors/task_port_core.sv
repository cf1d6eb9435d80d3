// ============================================================================
// task_port_core.sv  Scheduler dispatch, loader and done beside one unit queue
// ============================================================================

module task_port_core (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2:0]           unit,

  // task table outputs
  input  logic                 dispatch_valid,
  input  logic                 dispatch_egress,
  input  logic                 dispatch_any,
  input  logic [7:0]           dispatch_unit,
  input  logic [127:0]         dispatch_descriptor,
  input  logic                 dispatch_hold,
  input  logic [8:0]           targets_present,
  input  logic                 room_after_insert,
  input  logic                 room_without_insert,

  // descriptor port and allocator state
  input  logic [63:0]          desc_data,
  input  logic                 desc_valid,
  input  logic [63:0][1:0]     buffer_state,
  input  logic [63:0][6:0]     buffer_generation,
  input  logic [63:0]          announce_pending,
  input  logic                 bus_valid,
  input  logic [12:0]          bus_ref,

  // the other seven units, the egress reader and the completion queue
  input  logic [7:0]           other_task_ready,
  input  logic [7:0]           other_done_valid,
  input  logic [7:0]           other_done_task,
  input  logic                 egress_done_valid,
  input  logic                 egress_done_slot,
  input  logic                 admit,

  // write acknowledges and task take of the unit
  input  logic [1:0]           wr_ack,
  input  logic                 pending_take,

  // scheduler state
  output logic                 dispatch_enable,
  output logic                 unit_dispatch,
  output logic                 chosen_slot,
  output logic [7:0]           unit_select,
  output logic                 unit_path_free,
  output logic [7:0]           unit_available,
  output logic                 any_unit_available,
  output logic                 phase,
  output logic [1:0]           record,
  output logic                 register_valid,
  output logic                 register_held,
  output logic [128:0]         register_word,
  output logic                 register_taken,
  output logic                 word_taken,
  output logic                 payload_valid,
  output logic                 payload_load,
  output logic                 pending,
  output logic                 pending_slot,
  output logic                 read_valid,
  output logic [3:0]           read_source,
  output logic                 read_slot,
  output logic                 release_valid,
  output logic [3:0]           release_source,
  output logic                 release_slot,

  // loader state
  output logic [2:0]           loader_state,
  output logic [2:0]           loader_unit,
  output logic [8:0]           loader_left,
  output logic [7:0]           loader_payload_m1,
  output logic [1:0]           loader_kernel,
  output logic                 loader_ready,
  output logic                 loader_busy,

  // unit queue state
  output logic                 unit_task_valid,
  output logic                 unit_task_ready,
  output logic                 beat,
  output logic [128:0]         beat_data,
  output logic                 payload_active,
  output logic [7:0]           payload_left,
  output logic [1:0]           load,
  output logic [1:0]           slot_valid,
  output logic                 done_valid,
  output logic                 done_task,
  output logic                 done_ready
);

  logic [7:0]          task_valid;
  logic [7:0]          task_ready;
  logic [7:0][128:0]   task_data;
  logic [7:0]          done_valid_all;
  logic [7:0]          done_task_all;
  logic [7:0]          done_ready_all;
  logic                egress_available;
  logic [7:0]          unit_idle;
  logic                word_request;
  logic [128:0]        word;
  logic [63:0]         payload;
  logic                payload_slot_next;
  logic [7:0][1:0][5:0]      record_output;
  logic [7:0][1:0][3:0]      record_consumers;
  logic [7:0][1:0][3:0]      record_inputs;
  logic [7:0][1:0][3:0][5:0] record_input_id;
  logic [1:0][5:0]           egress_record_id;

  // ------------------------------------------------------------------------
  // Unit port selection
  // ------------------------------------------------------------------------
  always_comb begin
    task_ready     = other_task_ready;
    done_valid_all = other_done_valid;
    done_task_all  = other_done_task;
    task_ready[unit]     = unit_task_ready;
    done_valid_all[unit] = done_valid;
    done_task_all[unit]  = done_task;
  end

  assign unit_task_valid = task_valid[unit];
  assign done_ready      = done_ready_all[unit];

  // ------------------------------------------------------------------------
  // Descriptor loader
  // ------------------------------------------------------------------------
  logic            table_write;
  logic            table_insert;
  logic [127:0]    table_descriptor;
  logic [3:0]      table_pending;
  logic [6:0]      table_distance;
  logic            table_free;
  logic [4:0]      check_failed;
  logic            discarded;
  logic            stale;

  desc_loader u_loader (
    .clk                 (clk),
    .rst_n               (rst_n),
    .desc_data           (desc_data),
    .desc_valid          (desc_valid),
    .desc_ready          (),
    .table_write         (table_write),
    .table_insert        (table_insert),
    .table_descriptor    (table_descriptor),
    .table_pending       (table_pending),
    .table_distance      (table_distance),
    .table_free          (table_free),
    .room_after_insert   (room_after_insert),
    .room_without_insert (room_without_insert),
    .buffer_state        (buffer_state),
    .buffer_generation   (buffer_generation),
    .announce_pending    (announce_pending),
    .bus_valid           (bus_valid),
    .bus_ref             (bus_ref),
    .targets_present     (targets_present),
    .unit_idle           (unit_idle),
    .loader_busy         (loader_busy),
    .word_request        (word_request),
    .word                (word),
    .word_taken          (word_taken),
    .payload_valid       (payload_valid),
    .payload_load        (payload_load),
    .payload             (payload),
    .loader_unit         (loader_unit),
    .payload_slot_next   (payload_slot_next),
    .check_failed        (check_failed),
    .discarded           (discarded),
    .stale               (stale)
  );

  // ------------------------------------------------------------------------
  // Dispatch and done collection
  // ------------------------------------------------------------------------
  sched_dispatch u_dispatch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .dispatch_valid       (dispatch_valid),
    .dispatch_egress      (dispatch_egress),
    .dispatch_any         (dispatch_any),
    .dispatch_unit        (dispatch_unit),
    .dispatch_descriptor  (dispatch_descriptor),
    .dispatch_enable      (dispatch_enable),
    .unit_path_free       (unit_path_free),
    .unit_available       (unit_available),
    .any_unit_available   (any_unit_available),
    .egress_available     (egress_available),
    .unit_idle            (unit_idle),
    .dispatch_hold        (dispatch_hold),
    .loader_busy          (loader_busy),
    .word_request         (word_request),
    .word                 (word),
    .word_taken           (word_taken),
    .payload_valid        (payload_valid),
    .payload_load         (payload_load),
    .payload              (payload),
    .loader_unit          (loader_unit),
    .payload_slot_next    (payload_slot_next),
    .task_valid           (task_valid),
    .task_ready           (task_ready),
    .task_data            (task_data),
    .fill_valid           (),
    .fill_id              (),
    .egress_task_valid    (),
    .egress_task_slot     (),
    .egress_task_buffer   (),
    .egress_task_base     (),
    .egress_task_count_m1 (),
    .egress_task_tag      (),
    .record_output        (record_output),
    .record_consumers     (record_consumers),
    .record_inputs        (record_inputs),
    .record_input_id      (record_input_id),
    .egress_record_id     (egress_record_id),
    .release_valid        (release_valid),
    .release_source       (release_source),
    .release_slot         (release_slot),
    .unit_busy            (),
    .macs_valid           (),
    .macs_unit            (),
    .macs_amount          ()
  );

  sched_done u_done (
    .clk                 (clk),
    .rst_n               (rst_n),
    .done_valid          (done_valid_all),
    .done_ready          (done_ready_all),
    .done_task           (done_task_all),
    .egress_done_valid   (egress_done_valid),
    .egress_done_ready   (),
    .egress_done_slot    (egress_done_slot),
    .record_output       (record_output),
    .record_consumers    (record_consumers),
    .record_inputs       (record_inputs),
    .record_input_id     (record_input_id),
    .egress_record_id    (egress_record_id),
    .slot_release_valid  (release_valid),
    .slot_release_source (release_source),
    .slot_release_slot   (release_slot),
    .admit               (admit),
    .in_flight           (),
    .push_valid          (),
    .push_id             (),
    .push_consumers      (),
    .release_valid       (),
    .release_id          ()
  );

  // ------------------------------------------------------------------------
  // Task queue of the unit, connected as stream_unit connects it
  // ------------------------------------------------------------------------
  unit_task_queue u_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .task_valid         (unit_task_valid),
    .task_ready         (unit_task_ready),
    .task_data          (task_data[unit]),
    .done_valid         (done_valid),
    .done_ready         (done_ready),
    .done_task          (done_task),
    .wr_ack             (wr_ack),
    .pending_valid      (),
    .pending_slot       (),
    .pending_take       (pending_take),
    .entry_combine      (),
    .entry_products_m1  (),
    .entry_inner_stride (),
    .entry_outer_stride (),
    .entry_coef_stride  (),
    .entry_coef_modulo  (),
    .entry_base         (),
    .entry_count_m1     (),
    .entry_coef_base    (),
    .entry_shift        (),
    .entry_output_id    (),
    .entry_input_id     (),
    .coef_write         (),
    .coef_write_addr    (),
    .coef_write_data    ()
  );

  // ------------------------------------------------------------------------
  // State for the checks, which are read apart from the RTL
  // ------------------------------------------------------------------------
  assign unit_dispatch  = dispatch_valid && !dispatch_egress;
  assign chosen_slot    = u_dispatch.chosen_slot;
  assign unit_select    = u_dispatch.unit_select;
  assign phase          = u_dispatch.phase_q;
  assign record         = u_dispatch.slot_valid_q[unit];
  assign register_valid = u_dispatch.register_valid_q[unit];
  assign register_held  = u_dispatch.register_valid_q != 8'd0;
  assign register_word  = task_data[unit];
  assign register_taken = u_dispatch.register_taken;

  assign pending      = u_done.pending_q[unit];
  assign pending_slot = u_done.pending_slot_q[unit];
  assign read_valid   = u_done.read_valid_q;
  assign read_source  = u_done.read_source_q;
  assign read_slot    = u_done.read_slot_q;

  assign loader_state      = u_loader.state_q;
  assign loader_left       = u_loader.payload_left_q;
  assign loader_payload_m1 = u_loader.descriptor_q[98:91];
  assign loader_kernel     = u_loader.descriptor_q[1:0];
  assign loader_ready      = u_loader.ready_q;

  assign beat           = u_queue.beat;
  assign beat_data      = u_queue.beat_data;
  assign payload_active = u_queue.payload_active;
  assign payload_left   = u_queue.payload_left;
  assign load           = u_queue.load;
  assign slot_valid     = u_queue.entry_valid;

endmodule
