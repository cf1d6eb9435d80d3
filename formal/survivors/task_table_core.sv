// ============================================================================
// task_table_core.sv  Descriptor loader feeding the task table
// ============================================================================

module task_table_core (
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
  input  logic             dispatch_enable,
  output logic             dispatch_valid,
  output logic             dispatch_egress,
  output logic             dispatch_any,
  output logic [7:0]       dispatch_unit,
  output logic [1:0]       dispatch_kernel,
  output logic [8:0]       targets_present,
  output logic [31:0]      entry_valid,
  output logic [31:0]      entry_eligible,
  output logic [31:0]      allocation,
  output logic [31:0]      entry_coef_load,
  output logic             insert_pending,
  output logic [1:0]       loader_kernel
);

  logic             table_write;
  logic             table_insert;
  logic [127:0]     table_descriptor;
  logic [3:0]       table_pending;
  logic [6:0]       table_distance;
  logic             table_free;
  logic             room_after_insert;
  logic             room_without_insert;
  logic [127:0]     dispatch_descriptor;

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
    .loader_busy         (),
    .word_request        (),
    .word                (),
    .word_taken          (word_taken),
    .payload_valid       (),
    .payload_load        (),
    .payload             (),
    .loader_unit         (),
    .payload_slot_next   (payload_slot_next),
    .check_failed        (),
    .discarded           (),
    .stale               ()
  );

  task_table u_table (
    .clk                 (clk),
    .rst_n               (rst_n),
    .write_valid         (table_write),
    .insert              (table_insert),
    .write_descriptor    (table_descriptor),
    .write_pending       (table_pending),
    .write_distance      (table_distance),
    .write_free          (table_free),
    .room_after_insert   (room_after_insert),
    .room_without_insert (room_without_insert),
    .bus_valid           (bus_valid),
    .bus_ref             (bus_ref),
    .fill_event_valid    (fill_event_valid),
    .fill_event_id       (fill_event_id),
    .free_event_valid    (free_event_valid),
    .free_event_id       (free_event_id),
    .unit_available      (unit_available),
    .any_unit_available  (any_unit_available),
    .egress_available    (egress_available),
    .unit_path_free      (unit_path_free),
    .dispatch_enable     (dispatch_enable),
    .dispatch_valid      (dispatch_valid),
    .dispatch_egress     (dispatch_egress),
    .dispatch_any        (dispatch_any),
    .dispatch_unit       (dispatch_unit),
    .dispatch_descriptor (dispatch_descriptor),
    .targets_present     (targets_present),
    .occupancy           ()
  );

  assign dispatch_kernel = dispatch_descriptor[1:0];
  assign entry_valid     = u_table.valid;
  assign entry_eligible  = u_table.eligible;
  assign allocation      = u_table.allocation_q;
  assign insert_pending  = u_loader.insert_pending_q;
  assign loader_kernel   = u_loader.descriptor_q[1:0];

  for (genvar e = 0; e < 32; e++) begin : g_kernel
    assign entry_coef_load[e] = u_table.descriptor[e][1:0] == 2'd2;
  end

endmodule
