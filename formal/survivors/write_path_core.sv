// ============================================================================
// write_path_core.sv  Unit task, read, MAC and write path, state exposed
// ============================================================================

module write_path_core (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              task_valid,
  input  logic [128:0]      task_data,
  input  logic              done_ready,
  input  logic [1:0]        wr_ack,
  input  logic              rd_req_ready,
  input  logic              rd_rsp_valid,
  input  logic [63:0]       rd_rsp_data,
  input  logic              wr_req_ready,
  input  logic [63:0]       coef_sram_rdata,

  // task queue
  output logic [1:0]        slot_load,
  output logic [1:0]        slot_valid,
  output logic [1:0][7:0]   acks_left,
  output logic [1:0]        ack_seen,
  output logic [1:0]        order_valid,
  output logic [1:0]        order_slot,
  output logic [1:0][6:0]   count_m1,
  output logic [1:0]        entry_latch,
  output logic              done_valid,
  output logic              done_task,

  // address generator
  output logic              gen_active,
  output logic              gen_task_slot,
  output logic [6:0]        output_index,
  output logic              fire,
  output logic              last_product,
  output logic [4:0]        credits,

  // read master
  output logic              rd_req_valid,
  output logic              read_skid,
  output logic [3:0]        control_write,
  output logic [3:0]        control_read,
  output logic [4:0]        control_count,
  output logic [15:0]       control_last,
  output logic [15:0]       control_slot,
  output logic [15:0]       control_latch,
  output logic              response_valid,

  // MAC pipe
  output logic [5:1]        stage_valid,
  output logic [5:1]        stage_last,
  output logic [5:1]        stage_slot,
  output logic              result_valid,
  output logic              result_slot,

  // write master
  output logic [4:0]        result_write,
  output logic [4:0]        result_read,
  output logic [4:0]        result_count,
  output logic [18:0]       result_row_slot,
  output logic [18:0]       result_latch,
  output logic              pop,
  output logic              wr_req_valid,
  output logic              wr_req_slot,
  output logic              write_skid,
  output logic              write_skid_slot,
  output logic              write_skid_latch
);

  localparam int CONTROL_WIDTH = 18;

  logic                  pending_valid;
  logic                  pending_slot;
  logic                  pending_take;
  logic [1:0]            entry_combine;
  logic [1:0][6:0]       entry_products_m1;
  logic [1:0][6:0]       entry_inner_stride;
  logic [1:0][6:0]       entry_outer_stride;
  logic [1:0][7:0]       entry_coef_stride;
  logic [1:0][8:0]       entry_coef_modulo;
  logic [1:0][6:0]       entry_base;
  logic [1:0][6:0]       entry_count_m1;
  logic [1:0][7:0]       entry_coef_base;
  logic [1:0][4:0]       entry_shift;
  logic [1:0][5:0]       entry_output_id;
  logic [1:0][3:0][5:0]  entry_input_id;
  logic                  coef_write;
  logic [7:0]            coef_write_addr;
  logic [63:0]           coef_write_data;
  logic                  request_blocked;
  logic                  control_room;
  logic                  credit_return;
  logic [2:0]            request_bank;
  logic [9:0]            request_addr;
  logic [7:0]            request_coef_addr;
  logic                  request_first;
  logic [6:0]            request_index;
  logic [CONTROL_WIDTH-1:0] request_control;
  logic [63:0]           response_data;
  logic [CONTROL_WIDTH-1:0] response_control;
  logic [63:0]           result_data;
  logic [6:0]            result_index;

  // functional mode, so the clock gates see no test enable
  unit_task_queue u_task_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .task_valid         (task_valid),
    .task_ready         (),
    .task_data          (task_data),
    .done_valid         (done_valid),
    .done_ready         (done_ready),
    .done_task          (done_task),
    .wr_ack             (wr_ack),
    .pending_valid      (pending_valid),
    .pending_slot       (pending_slot),
    .pending_take       (pending_take),
    .entry_combine      (entry_combine),
    .entry_products_m1  (entry_products_m1),
    .entry_inner_stride (entry_inner_stride),
    .entry_outer_stride (entry_outer_stride),
    .entry_coef_stride  (entry_coef_stride),
    .entry_coef_modulo  (entry_coef_modulo),
    .entry_base         (entry_base),
    .entry_count_m1     (entry_count_m1),
    .entry_coef_base    (entry_coef_base),
    .entry_shift        (entry_shift),
    .entry_output_id    (entry_output_id),
    .entry_input_id     (entry_input_id),
    .coef_write         (coef_write),
    .coef_write_addr    (coef_write_addr),
    .coef_write_data    (coef_write_data)
  );

  unit_addr_gen #(
    .CREDITS      (19),
    .CREDIT_WIDTH (5)
  ) u_addr_gen (
    .clk                (clk),
    .rst_n              (rst_n),
    .pending_valid      (pending_valid),
    .pending_slot       (pending_slot),
    .pending_take       (pending_take),
    .entry_combine      (entry_combine),
    .entry_products_m1  (entry_products_m1),
    .entry_inner_stride (entry_inner_stride),
    .entry_outer_stride (entry_outer_stride),
    .entry_coef_stride  (entry_coef_stride),
    .entry_coef_modulo  (entry_coef_modulo),
    .entry_base         (entry_base),
    .entry_count_m1     (entry_count_m1),
    .entry_coef_base    (entry_coef_base),
    .entry_input_id     (entry_input_id),
    .request_blocked    (request_blocked),
    .control_room       (control_room),
    .credit_return      (credit_return),
    .fire               (fire),
    .request_bank       (request_bank),
    .request_addr       (request_addr),
    .coef_addr          (request_coef_addr),
    .first_product      (request_first),
    .last_product       (last_product),
    .output_index       (request_index),
    .task_slot          (gen_task_slot)
  );

  assign request_control = {gen_task_slot, request_index, last_product, request_first, request_coef_addr};

  unit_read_master #(
    .CONTROL_WIDTH (CONTROL_WIDTH),
    .DEPTH         (16),
    .POINTER_WIDTH (4),
    .COUNT_WIDTH   (5)
  ) u_read_master (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .fire             (fire),
    .request_bank     (request_bank),
    .request_addr     (request_addr),
    .request_control  (request_control),
    .request_blocked  (request_blocked),
    .control_room     (control_room),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .rd_req_bank      (),
    .rd_req_addr      (),
    .rd_rsp_valid     (rd_rsp_valid),
    .rd_rsp_data      (rd_rsp_data),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .response_control (response_control)
  );

  unit_mac_pipe #(
    .LANES         (2),
    .CONTROL_WIDTH (CONTROL_WIDTH)
  ) u_mac_pipe (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .response_control (response_control),
    .coef_write       (coef_write),
    .coef_write_addr  (coef_write_addr),
    .coef_write_data  (coef_write_data),
    .entry_shift      (entry_shift),
    .coef_ce          (),
    .coef_we          (),
    .coef_sram_addr   (),
    .coef_sram_wdata  (),
    .coef_sram_rdata  (coef_sram_rdata),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_index     (result_index),
    .result_slot      (result_slot)
  );

  unit_write_master #(
    .DEPTH         (19),
    .POINTER_WIDTH (5),
    .COUNT_WIDTH   (5)
  ) u_write_master (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_index    (result_index),
    .result_slot     (result_slot),
    .entry_output_id (entry_output_id),
    .credit_return   (credit_return),
    .wr_req_valid    (wr_req_valid),
    .wr_req_ready    (wr_req_ready),
    .wr_req_bank     (),
    .wr_req_addr     (),
    .wr_req_data     (),
    .wr_req_slot     (wr_req_slot)
  );

  // ------------------------------------------------------------------------
  // State for the checks, which are read apart from the RTL
  // ------------------------------------------------------------------------
  assign slot_load     = u_task_queue.load;
  assign slot_valid    = u_task_queue.entry_valid;
  assign acks_left     = u_task_queue.acks_left;
  assign ack_seen      = u_task_queue.ack_seen;
  assign order_valid   = u_task_queue.order_valid;
  assign order_slot    = u_task_queue.order_slot;
  assign count_m1      = entry_count_m1;
  assign entry_latch   = {u_task_queue.g_entry[1].u_entry_gate.u_icg.enable_latch,
                          u_task_queue.g_entry[0].u_entry_gate.u_icg.enable_latch};

  assign gen_active    = u_addr_gen.active;
  assign output_index  = request_index;
  assign credits       = u_addr_gen.credits;

  assign read_skid     = request_blocked;
  assign control_write = u_read_master.u_control_fifo.write_pointer;
  assign control_read  = u_read_master.u_control_fifo.read_pointer;
  assign control_count = u_read_master.u_control_fifo.count;

  for (genvar row = 0; row < 16; row++) begin : g_control
    assign control_last[row]  = u_read_master.u_control_fifo.g_row[row].row_data[9];
    assign control_slot[row]  = u_read_master.u_control_fifo.g_row[row].row_data[17];
    assign control_latch[row] = u_read_master.u_control_fifo.g_row[row].u_row_gate.u_icg.enable_latch;
  end

  assign stage_valid = {u_mac_pipe.valid5, u_mac_pipe.valid4, u_mac_pipe.valid3, u_mac_pipe.valid2, u_mac_pipe.valid1};
  assign stage_last  = {u_mac_pipe.last5, u_mac_pipe.last4, u_mac_pipe.last3, u_mac_pipe.last2, u_mac_pipe.last1};
  assign stage_slot  = {u_mac_pipe.tag5[7], u_mac_pipe.tag4[7], u_mac_pipe.tag3[7], u_mac_pipe.tag2[7], u_mac_pipe.tag1[7]};

  assign result_write = u_write_master.u_result_fifo.write_pointer;
  assign result_read  = u_write_master.u_result_fifo.read_pointer;
  assign result_count = u_write_master.u_result_fifo.count;

  for (genvar row = 0; row < 19; row++) begin : g_result
    assign result_row_slot[row] = u_write_master.u_result_fifo.g_row[row].row_data[71];
    assign result_latch[row]    = u_write_master.u_result_fifo.g_row[row].u_row_gate.u_icg.enable_latch;
  end

  assign pop              = u_write_master.pop;
  assign write_skid       = u_write_master.skid_valid;
  assign write_skid_slot  = u_write_master.skid_slot;
  assign write_skid_latch = u_write_master.u_skid_gate.u_icg.enable_latch;

endmodule
