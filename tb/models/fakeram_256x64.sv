// ============================================================================
// fakeram_256x64.sv  Single-port SRAM model for four-state simulation
// ============================================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // The output is unknown after a cycle without an access, as the kit's own
  // model has it, so that no control path can lean on a stale read. An
  // unknown enable, write or address spoils the whole array.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      rd_out <= 'x;
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
    end
  end

endmodule
