// ============================================================================
// write_master_core.sv  Unit write master, state brought out
// ============================================================================

module write_master_core (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            result_valid,
  input  logic [63:0]     result_data,
  input  logic [6:0]      result_index,
  input  logic            result_slot,
  input  logic [1:0][5:0] entry_output_id,
  input  logic            wr_req_ready,
  output logic            wr_req_valid,
  output logic            wr_req_slot,
  output logic [4:0]      result_write,
  output logic [4:0]      result_read,
  output logic [4:0]      result_count,
  output logic [18:0]     result_row_slot,
  output logic [18:0]     result_latch,
  output logic            pop,
  output logic            write_skid,
  output logic            write_skid_slot,
  output logic            write_skid_latch
);

  // parameters and functional mode as stream_unit sets them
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
    .credit_return   (),
    .wr_req_valid    (wr_req_valid),
    .wr_req_ready    (wr_req_ready),
    .wr_req_bank     (),
    .wr_req_addr     (),
    .wr_req_data     (),
    .wr_req_slot     (wr_req_slot)
  );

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
