// ============================================================================
// sched_core.sv  Scheduler, buffer allocator, ingress and egress
// ============================================================================

module sched_core (
  input  logic              clk,
  input  logic              rst_n,

  // sample ingress
  input  logic [63:0]       ingress_tdata,
  input  logic              ingress_tvalid,
  output logic              ingress_tready,
  input  logic              ingress_tlast,
  input  logic [3:0]        ingress_tuser,

  // egress
  output logic [63:0]       egress_tdata,
  output logic              egress_tvalid,
  input  logic              egress_tready,
  output logic              egress_tlast,
  output logic [7:0]        egress_tuser,

  // descriptors
  input  logic [63:0]       desc_data,
  input  logic              desc_valid,
  output logic              desc_ready,

  // unit task and done ports
  output logic [7:0]        task_valid,
  input  logic [7:0]        task_ready,
  output logic [7:0][128:0] task_data,
  input  logic [7:0]        done_valid,
  output logic [7:0]        done_ready,
  input  logic [7:0]        done_task,

  // ring writer write master
  output logic              ring_wr_valid,
  output logic [2:0]        ring_wr_bank,
  output logic [9:0]        ring_wr_addr,
  output logic [63:0]       ring_wr_data,
  input  logic [7:0]        ring_wr_ack,

  // egress read master
  output logic              egr_rd_req_valid,
  input  logic              egr_rd_req_ready,
  output logic [2:0]        egr_rd_req_bank,
  output logic [9:0]        egr_rd_req_addr,
  input  logic              egr_rd_rsp_valid,
  input  logic [63:0]       egr_rd_rsp_data,

  // core register bus
  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [11:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  output logic              reg_err
);

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // allocator
  logic [63:0][1:0]  buffer_state;
  logic [63:0][6:0]  buffer_generation;
  logic [63:0][3:0]  buffer_count;
  logic [63:0][15:0] buffer_segment;
  logic [63:0]       buffer_segment_valid;
  logic [63:0]       buffer_free;
  logic              underflow;
  logic              fill_event_valid;
  logic [5:0]        fill_event_id;
  logic              free_event_valid;
  logic [5:0]        free_event_id;
  logic [63:0]       announce_pending;
  logic              announce_busy;

  // completion bus
  logic              bus_valid;
  logic [5:0]        bus_id;
  logic [6:0]        bus_generation;
  logic [3:0]        bus_consumers;
  logic [12:0]       bus_ref;

  // table and loader
  logic              table_write;
  logic              table_insert;
  logic [127:0]      table_descriptor;
  logic [3:0]        table_pending;
  logic [6:0]        table_distance;
  logic              table_free;
  logic              room_after_insert;
  logic              room_without_insert;
  logic [8:0]        targets_present;
  logic [5:0]        table_occupancy;
  logic [4:0]        check_failed;
  logic              discarded;
  logic              stale;

  // dispatch
  logic              dispatch_enable;
  logic              unit_path_free;
  logic              dispatch_valid;
  logic              dispatch_egress;
  logic              dispatch_any;
  logic [7:0]        dispatch_unit;
  logic [127:0]      dispatch_descriptor;
  logic [7:0]        unit_available;
  logic              any_unit_available;
  logic              egress_available;
  logic [7:0]        unit_idle;
  logic              loader_busy;
  logic              word_request;
  logic [128:0]      word;
  logic              word_taken;
  logic              payload_valid;
  logic              payload_load;
  logic [63:0]       payload;
  logic [2:0]        loader_unit;
  logic              payload_slot_next;
  logic              dispatch_fill_valid;
  logic [5:0]        dispatch_fill_id;

  // egress tasks
  logic              egress_task_valid;
  logic              egress_task_slot;
  logic [5:0]        egress_task_buffer;
  logic [6:0]        egress_task_base;
  logic [6:0]        egress_task_count_m1;
  logic [7:0]        egress_task_tag;
  logic              egress_done_valid;
  logic              egress_done_ready;
  logic              egress_done_slot;

  // slot records and done
  logic [7:0][1:0][5:0]      record_output;
  logic [7:0][1:0][3:0]      record_consumers;
  logic [7:0][1:0][3:0]      record_inputs;
  logic [7:0][1:0][3:0][5:0] record_input_id;
  logic [1:0][5:0]           egress_record_id;
  logic              slot_release_valid;
  logic [3:0]        slot_release_source;
  logic              slot_release_slot;
  logic              done_admit;
  logic [1:0]        done_in_flight;
  logic              done_push_valid;
  logic [5:0]        done_push_id;
  logic [3:0]        done_push_consumers;
  logic              release_valid;
  logic [5:0]        release_id;

  // ring writer
  logic [15:0]       ingress_ctrl;
  logic [15:0][5:0]  ring_first;
  logic [15:0][2:0]  ring_length_m1;
  logic [15:0][3:0]  ring_consumers;
  logic              ring_fill_valid;
  logic [63:0]       ring_fill_mask;
  logic [15:0]       ring_fill_segment;
  logic              ring_block;
  logic              dispatch_hold;
  logic              ring_push_valid;
  logic [5:0]        ring_push_id;
  logic [3:0]        ring_push_consumers;
  logic              ring_push_ready;
  logic [15:0]       ingress_applied;
  logic [31:0]       segment_count;
  logic [31:0]       drop_count;

  // counters
  logic [7:0]        unit_busy;
  logic              macs_valid;
  logic [7:0]        macs_unit;
  logic [15:0]       macs_amount;

  assign bus_ref = {bus_generation, bus_id};
  assign dispatch_hold = ring_block || announce_busy;

  // ==========================================================================
  // Descriptor loader and task table
  // ==========================================================================

  desc_loader u_loader (
    .clk                 (clk),
    .rst_n               (rst_n),
    .desc_data           (desc_data),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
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

  task_table u_table (
    .clk                  (clk),
    .rst_n                (rst_n),
    .write_valid          (table_write),
    .insert               (table_insert),
    .write_descriptor     (table_descriptor),
    .write_pending        (table_pending),
    .write_distance       (table_distance),
    .write_free           (table_free),
    .room_after_insert    (room_after_insert),
    .room_without_insert  (room_without_insert),
    .bus_valid            (bus_valid),
    .bus_ref              (bus_ref),
    .fill_event_valid     (fill_event_valid),
    .fill_event_id        (fill_event_id),
    .free_event_valid     (free_event_valid),
    .free_event_id        (free_event_id),
    .unit_available       (unit_available),
    .any_unit_available   (any_unit_available),
    .egress_available     (egress_available),
    .unit_path_free       (unit_path_free),
    .dispatch_enable      (dispatch_enable),
    .dispatch_valid       (dispatch_valid),
    .dispatch_egress      (dispatch_egress),
    .dispatch_any         (dispatch_any),
    .dispatch_unit        (dispatch_unit),
    .dispatch_descriptor  (dispatch_descriptor),
    .targets_present      (targets_present),
    .occupancy            (table_occupancy)
  );

  // ==========================================================================
  // Dispatch, done and completions
  // ==========================================================================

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
    .fill_valid           (dispatch_fill_valid),
    .fill_id              (dispatch_fill_id),
    .egress_task_valid    (egress_task_valid),
    .egress_task_slot     (egress_task_slot),
    .egress_task_buffer   (egress_task_buffer),
    .egress_task_base     (egress_task_base),
    .egress_task_count_m1 (egress_task_count_m1),
    .egress_task_tag      (egress_task_tag),
    .record_output        (record_output),
    .record_consumers     (record_consumers),
    .record_inputs        (record_inputs),
    .record_input_id      (record_input_id),
    .egress_record_id     (egress_record_id),
    .release_valid        (slot_release_valid),
    .release_source       (slot_release_source),
    .release_slot         (slot_release_slot),
    .unit_busy            (unit_busy),
    .macs_valid           (macs_valid),
    .macs_unit            (macs_unit),
    .macs_amount          (macs_amount)
  );

  sched_done u_done (
    .clk               (clk),
    .rst_n             (rst_n),
    .done_valid        (done_valid),
    .done_ready        (done_ready),
    .done_task         (done_task),
    .egress_done_valid (egress_done_valid),
    .egress_done_ready (egress_done_ready),
    .egress_done_slot  (egress_done_slot),
    .record_output     (record_output),
    .record_consumers  (record_consumers),
    .record_inputs     (record_inputs),
    .record_input_id   (record_input_id),
    .egress_record_id  (egress_record_id),
    .slot_release_valid  (slot_release_valid),
    .slot_release_source (slot_release_source),
    .slot_release_slot   (slot_release_slot),
    .admit             (done_admit),
    .in_flight         (done_in_flight),
    .push_valid        (done_push_valid),
    .push_id           (done_push_id),
    .push_consumers    (done_push_consumers),
    .release_valid     (release_valid),
    .release_id        (release_id)
  );

  completion_queue u_completion (
    .clk               (clk),
    .rst_n             (rst_n),
    .done_valid        (done_push_valid),
    .done_id           (done_push_id),
    .done_consumers    (done_push_consumers),
    .done_in_flight    (done_in_flight),
    .done_admit        (done_admit),
    .ring_valid        (ring_push_valid),
    .ring_id           (ring_push_id),
    .ring_consumers    (ring_push_consumers),
    .ring_ready        (ring_push_ready),
    .buffer_generation (buffer_generation),
    .bus_valid         (bus_valid),
    .bus_id            (bus_id),
    .bus_generation    (bus_generation),
    .bus_consumers     (bus_consumers)
  );

  buffer_alloc u_alloc (
    .clk                  (clk),
    .rst_n                (rst_n),
    .bus_valid            (bus_valid),
    .bus_id               (bus_id),
    .bus_consumers        (bus_consumers),
    .dispatch_fill_valid  (dispatch_fill_valid),
    .dispatch_fill_id     (dispatch_fill_id),
    .ring_fill_valid      (ring_fill_valid),
    .ring_fill_mask       (ring_fill_mask),
    .ring_segment         (ring_fill_segment),
    .release_valid        (release_valid),
    .release_id           (release_id),
    .buffer_state         (buffer_state),
    .buffer_generation    (buffer_generation),
    .buffer_count         (buffer_count),
    .buffer_segment       (buffer_segment),
    .buffer_segment_valid (buffer_segment_valid),
    .buffer_free          (buffer_free),
    .underflow            (underflow),
    .fill_event_valid     (fill_event_valid),
    .fill_event_id        (fill_event_id),
    .free_event_valid     (free_event_valid),
    .free_event_id        (free_event_id),
    .announce_pending     (announce_pending),
    .announce_busy        (announce_busy)
  );

  // ==========================================================================
  // Ingress and egress
  // ==========================================================================

  ring_writer u_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .ingress_tdata  (ingress_tdata),
    .ingress_tvalid (ingress_tvalid),
    .ingress_tready (ingress_tready),
    .ingress_tlast  (ingress_tlast),
    .ingress_tuser  (ingress_tuser),
    .ingress_ctrl   (ingress_ctrl),
    .ring_first     (ring_first),
    .ring_length_m1 (ring_length_m1),
    .ring_consumers (ring_consumers),
    .buffer_free    (buffer_free),
    .fill_valid     (ring_fill_valid),
    .fill_mask      (ring_fill_mask),
    .fill_segment   (ring_fill_segment),
    .ring_block     (ring_block),
    .push_valid     (ring_push_valid),
    .push_id        (ring_push_id),
    .push_consumers (ring_push_consumers),
    .push_ready     (ring_push_ready),
    .ring_wr_valid  (ring_wr_valid),
    .ring_wr_bank   (ring_wr_bank),
    .ring_wr_addr   (ring_wr_addr),
    .ring_wr_data   (ring_wr_data),
    .ring_wr_ack    (ring_wr_ack),
    .applied        (ingress_applied),
    .segment_count  (segment_count),
    .drop_count     (drop_count)
  );

  egress_reader u_egress (
    .clk              (clk),
    .rst_n            (rst_n),
    .task_valid       (egress_task_valid),
    .task_slot        (egress_task_slot),
    .task_buffer      (egress_task_buffer),
    .task_base        (egress_task_base),
    .task_count_m1    (egress_task_count_m1),
    .task_tag         (egress_task_tag),
    .done_valid       (egress_done_valid),
    .done_slot        (egress_done_slot),
    .done_ready       (egress_done_ready),
    .egr_rd_req_valid (egr_rd_req_valid),
    .egr_rd_req_ready (egr_rd_req_ready),
    .egr_rd_req_bank  (egr_rd_req_bank),
    .egr_rd_req_addr  (egr_rd_req_addr),
    .egr_rd_rsp_valid (egr_rd_rsp_valid),
    .egr_rd_rsp_data  (egr_rd_rsp_data),
    .egress_tdata     (egress_tdata),
    .egress_tvalid    (egress_tvalid),
    .egress_tready    (egress_tready),
    .egress_tlast     (egress_tlast),
    .egress_tuser     (egress_tuser)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  core_regs u_regs (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .reg_err              (reg_err),
    .ingress_ctrl         (ingress_ctrl),
    .ring_first           (ring_first),
    .ring_length_m1       (ring_length_m1),
    .ring_consumers       (ring_consumers),
    .ingress_applied      (ingress_applied),
    .segment_count        (segment_count),
    .drop_count           (drop_count),
    .underflow            (underflow),
    .stale                (stale),
    .check_failed         (check_failed),
    .discarded            (discarded),
    .table_occupancy      (table_occupancy),
    .unit_busy            (unit_busy),
    .macs_valid           (macs_valid),
    .macs_unit            (macs_unit),
    .macs_amount          (macs_amount),
    .buffer_state         (buffer_state),
    .buffer_generation    (buffer_generation),
    .buffer_count         (buffer_count),
    .buffer_segment       (buffer_segment),
    .buffer_segment_valid (buffer_segment_valid)
  );

endmodule
