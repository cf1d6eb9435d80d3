// ============================================================================
// unit_write_master.sv  Result FIFO and write requests
// ============================================================================

module unit_write_master #(
  parameter int DEPTH         = 18,
  parameter int POINTER_WIDTH = 5,
  parameter int COUNT_WIDTH   = 5
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  input  logic            result_valid,
  input  logic [63:0]     result_data,
  input  logic [6:0]      result_index,
  input  logic            result_slot,
  input  logic [1:0][5:0] entry_output_id,
  output logic            credit_return,

  output logic            wr_req_valid,
  input  logic            wr_req_ready,
  output logic [2:0]      wr_req_bank,
  output logic [9:0]      wr_req_addr,
  output logic [63:0]     wr_req_data,
  output logic            wr_req_slot
);

  // ------------------------------------------------------------------------
  // Result FIFO
  // ------------------------------------------------------------------------
  logic [71:0]            head;
  logic [COUNT_WIDTH-1:0] count;
  logic                   pop;
  logic                   skid_valid;

  unit_fifo #(
    .WIDTH         (72),
    .DEPTH         (DEPTH),
    .POINTER_WIDTH (POINTER_WIDTH),
    .COUNT_WIDTH   (COUNT_WIDTH)
  ) u_result_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (result_valid),
    .push_data   ({result_slot, result_index, result_data}),
    .pop         (pop),
    .head_data   (head),
    .count       (count)
  );

  assign pop           = (count != '0) && !skid_valid;
  assign credit_return = pop;

  // ------------------------------------------------------------------------
  // Write request register and skid
  // ------------------------------------------------------------------------
  // The FIFO pops on the skid flag alone, so wr_req_ready reaches no more
  // than these registers.
  logic [2:0]  skid_bank;
  logic [9:0]  skid_addr;
  logic        skid_slot;
  logic [63:0] skid_data;
  logic        accept;
  logic        load_request;
  logic        head_slot;
  logic [5:0]  output_id;
  logic [2:0]  head_bank;
  logic [9:0]  head_addr;
  logic        skid_clk;
  logic        request_clk;

  assign head_slot    = head[71];
  assign output_id    = entry_output_id[head_slot];
  assign head_bank    = output_id[5:3];
  assign head_addr    = {output_id[2:0], head[70:64]};
  assign accept       = wr_req_valid && wr_req_ready;
  assign load_request = skid_valid ? accept : pop && (!wr_req_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_req_valid <= 1'b0;
      wr_req_bank  <= 3'd0;
      wr_req_addr  <= 10'd0;
      wr_req_slot  <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (skid_valid) begin
      if (accept) begin
        wr_req_bank <= skid_bank;
        wr_req_addr <= skid_addr;
        wr_req_slot <= skid_slot;
        skid_valid  <= 1'b0;
      end
    end else if (pop) begin
      if (!wr_req_valid || accept) begin
        wr_req_valid <= 1'b1;
        wr_req_bank  <= head_bank;
        wr_req_addr  <= head_addr;
        wr_req_slot  <= head_slot;
      end else begin
        skid_valid <= 1'b1;
      end
    end else if (accept) begin
      wr_req_valid <= 1'b0;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (pop && wr_req_valid),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_bank <= head_bank;
    skid_addr <= head_addr;
    skid_slot <= head_slot;
    skid_data <= head[63:0];
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load_request),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    wr_req_data <= skid_valid ? skid_data : head[63:0];
  end

endmodule
