// ============================================================================
// unit_bank.sv  Fixed-latency port of the four-SRAM buffer bank
// ============================================================================

module unit_bank (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  input  logic            bank_rd_valid,
  input  logic [9:0]      bank_rd_addr,
  output logic            bank_rd_rsp_valid,
  output logic [63:0]     bank_rd_rsp_data,
  input  logic            bank_wr_valid,
  input  logic [9:0]      bank_wr_addr,
  input  logic [63:0]     bank_wr_data,

  output logic [3:0]      sram_ce,
  output logic [3:0]      sram_we,
  output logic [3:0][7:0] sram_addr,
  output logic [63:0]     sram_wdata,
  input  logic [3:0][63:0] sram_rdata
);

  // ------------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------------
  logic        read_valid;
  logic [9:0]  read_addr;
  logic        write_valid;
  logic [9:0]  write_addr;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid  <= bank_rd_valid;
      write_valid <= bank_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_addr  <= bank_rd_addr;
    write_addr <= bank_wr_addr;
    write_data <= bank_wr_data;
  end

  // ------------------------------------------------------------------------
  // SRAM selection
  // ------------------------------------------------------------------------
  logic [3:0] read_hit;
  logic [3:0] write_hit;

  for (genvar index = 0; index < 4; index++) begin : g_sram
    assign read_hit[index]  = read_valid && (read_addr[1:0] == 2'(index));
    assign write_hit[index] = write_valid && (write_addr[1:0] == 2'(index));
    assign sram_ce[index]   = read_hit[index] || write_hit[index];
    assign sram_we[index]   = write_hit[index];
    assign sram_addr[index] = write_hit[index] ? write_addr[9:2] : read_addr[9:2];
  end

  assign sram_wdata = write_data;

  // ------------------------------------------------------------------------
  // Read data register
  // ------------------------------------------------------------------------
  logic       data_valid;
  logic [1:0] data_select;
  logic       data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid        <= 1'b0;
      bank_rd_rsp_valid <= 1'b0;
    end else begin
      data_valid        <= read_valid;
      bank_rd_rsp_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_select <= read_addr[1:0];
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bank_rd_rsp_data <= sram_rdata[data_select];
  end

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

  assert property (@(posedge clk) disable iff (!checks_on) (read_hit & write_hit) == 4'b0000);

endmodule
