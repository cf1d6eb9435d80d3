// ============================================================================
// unit_fifo.sv  Register FIFO with one clock gate per row
// ============================================================================

module unit_fifo #(
  parameter int WIDTH         = 8,
  parameter int DEPTH         = 16,
  parameter int POINTER_WIDTH = 4,
  parameter int COUNT_WIDTH   = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head_data,
  output logic [COUNT_WIDTH-1:0] count
);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [WIDTH-1:0]         rows [DEPTH];

  // ------------------------------------------------------------------------
  // Storage rows
  // ------------------------------------------------------------------------
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic             row_clk;
    logic [WIDTH-1:0] row_data;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_WIDTH'(row))),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data <= push_data;
    end

    assign rows[row] = row_data;
  end

  // rows past the depth read as zero, so a depth of other than 2^n is defined
  always_comb begin
    head_data = '0;
    for (int row = 0; row < DEPTH; row++) begin
      if (read_pointer == POINTER_WIDTH'(row)) begin
        head_data = rows[row];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Pointers and count
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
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

  assert property (@(posedge clk) disable iff (!checks_on) push |-> count != COUNT_WIDTH'(DEPTH));
  assert property (@(posedge clk) disable iff (!checks_on) pop |-> (count != '0));

endmodule
