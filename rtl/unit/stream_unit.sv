// ============================================================================
// stream_unit.sv  Streaming unit with MAC lanes and buffer bank
// ============================================================================

module stream_unit #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         task_valid,
  output logic         task_ready,
  input  logic [128:0] task_data,
  output logic         done_valid,
  input  logic         done_ready,
  output logic         done_task,

  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [2:0]   rd_req_bank,
  output logic [9:0]   rd_req_addr,
  input  logic         rd_rsp_valid,
  input  logic [63:0]  rd_rsp_data,

  output logic         wr_req_valid,
  input  logic         wr_req_ready,
  output logic [2:0]   wr_req_bank,
  output logic [9:0]   wr_req_addr,
  output logic [63:0]  wr_req_data,
  output logic         wr_req_slot,
  input  logic [1:0]   wr_ack,

  input  logic         bank_rd_valid,
  input  logic [9:0]   bank_rd_addr,
  output logic         bank_rd_rsp_valid,
  output logic [63:0]  bank_rd_rsp_data,
  input  logic         bank_wr_valid,
  input  logic [9:0]   bank_wr_addr,
  input  logic [63:0]  bank_wr_data
);

  // A result row is held from the issue of its last read until it leaves
  // the FIFO, 9 cycles more than the read latency. 19 rows sustain one
  // output per cycle up to the latency limit of 10 cycles.
  localparam int CONTROL_WIDTH = 18;
  localparam int CONTROL_DEPTH = 16;
  localparam int RESULT_DEPTH  = 19;

  // ------------------------------------------------------------------------
  // Test controls
  // ------------------------------------------------------------------------
  logic test_enable;

  assign test_enable = scan_en || test_mode;

  // chains are stitched after placement
  assign scan_out = 4'b0000;

  // ------------------------------------------------------------------------
  // Task queue
  // ------------------------------------------------------------------------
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

  unit_task_queue u_task_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .task_valid         (task_valid),
    .task_ready         (task_ready),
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

  // ------------------------------------------------------------------------
  // Address generator
  // ------------------------------------------------------------------------
  logic                     request_blocked;
  logic                     control_room;
  logic                     credit_return;
  logic                     fire;
  logic [2:0]               request_bank;
  logic [9:0]               request_addr;
  logic [7:0]               request_coef_addr;
  logic                     request_first;
  logic                     request_last;
  logic [6:0]               request_index;
  logic                     request_slot;
  logic [CONTROL_WIDTH-1:0] request_control;

  unit_addr_gen #(
    .CREDITS      (RESULT_DEPTH),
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
    .last_product       (request_last),
    .output_index       (request_index),
    .task_slot          (request_slot)
  );

  assign request_control = {request_slot, request_index, request_last, request_first, request_coef_addr};

  // ------------------------------------------------------------------------
  // Read master
  // ------------------------------------------------------------------------
  logic                     response_valid;
  logic [63:0]              response_data;
  logic [CONTROL_WIDTH-1:0] response_control;

  unit_read_master #(
    .CONTROL_WIDTH (CONTROL_WIDTH),
    .DEPTH         (CONTROL_DEPTH),
    .POINTER_WIDTH (4),
    .COUNT_WIDTH   (5)
  ) u_read_master (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .fire             (fire),
    .request_bank     (request_bank),
    .request_addr     (request_addr),
    .request_control  (request_control),
    .request_blocked  (request_blocked),
    .control_room     (control_room),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .rd_req_bank      (rd_req_bank),
    .rd_req_addr      (rd_req_addr),
    .rd_rsp_valid     (rd_rsp_valid),
    .rd_rsp_data      (rd_rsp_data),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .response_control (response_control)
  );

  // ------------------------------------------------------------------------
  // MAC pipeline and coefficient SRAM
  // ------------------------------------------------------------------------
  logic        coef_ce;
  logic        coef_we;
  logic [7:0]  coef_sram_addr;
  logic [63:0] coef_sram_wdata;
  logic [63:0] coef_sram_rdata;
  logic        result_valid;
  logic [63:0] result_data;
  logic [6:0]  result_index;
  logic        result_slot;

  unit_mac_pipe #(
    .LANES         (LANES),
    .CONTROL_WIDTH (CONTROL_WIDTH)
  ) u_mac_pipe (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .response_control (response_control),
    .coef_write       (coef_write),
    .coef_write_addr  (coef_write_addr),
    .coef_write_data  (coef_write_data),
    .entry_shift      (entry_shift),
    .coef_ce          (coef_ce),
    .coef_we          (coef_we),
    .coef_sram_addr   (coef_sram_addr),
    .coef_sram_wdata  (coef_sram_wdata),
    .coef_sram_rdata  (coef_sram_rdata),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_index     (result_index),
    .result_slot      (result_slot)
  );

  sram_256x64 u_coef_sram (
    .clk   (clk),
    .ce    (coef_ce),
    .we    (coef_we),
    .addr  (coef_sram_addr),
    .wdata (coef_sram_wdata),
    .rdata (coef_sram_rdata)
  );

  // ------------------------------------------------------------------------
  // Write master
  // ------------------------------------------------------------------------
  unit_write_master #(
    .DEPTH         (RESULT_DEPTH),
    .POINTER_WIDTH (5),
    .COUNT_WIDTH   (5)
  ) u_write_master (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_index    (result_index),
    .result_slot     (result_slot),
    .entry_output_id (entry_output_id),
    .credit_return   (credit_return),
    .wr_req_valid    (wr_req_valid),
    .wr_req_ready    (wr_req_ready),
    .wr_req_bank     (wr_req_bank),
    .wr_req_addr     (wr_req_addr),
    .wr_req_data     (wr_req_data),
    .wr_req_slot     (wr_req_slot)
  );

  // ------------------------------------------------------------------------
  // Buffer bank
  // ------------------------------------------------------------------------
  logic [3:0]       sram_ce;
  logic [3:0]       sram_we;
  logic [3:0][7:0]  sram_addr;
  logic [63:0]      sram_wdata;
  logic [3:0][63:0] sram_rdata;

  unit_bank u_bank (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .bank_rd_valid     (bank_rd_valid),
    .bank_rd_addr      (bank_rd_addr),
    .bank_rd_rsp_valid (bank_rd_rsp_valid),
    .bank_rd_rsp_data  (bank_rd_rsp_data),
    .bank_wr_valid     (bank_wr_valid),
    .bank_wr_addr      (bank_wr_addr),
    .bank_wr_data      (bank_wr_data),
    .sram_ce           (sram_ce),
    .sram_we           (sram_we),
    .sram_addr         (sram_addr),
    .sram_wdata        (sram_wdata),
    .sram_rdata        (sram_rdata)
  );

  sram_256x64 u_bank_sram0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata),
    .rdata (sram_rdata[0])
  );

  sram_256x64 u_bank_sram1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata),
    .rdata (sram_rdata[1])
  );

  sram_256x64 u_bank_sram2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata),
    .rdata (sram_rdata[2])
  );

  sram_256x64 u_bank_sram3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata),
    .rdata (sram_rdata[3])
  );

endmodule
