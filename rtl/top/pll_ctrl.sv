// ============================================================================
// pll_ctrl.sv  PLL_CTRL register in the reference clock domain
// ============================================================================

module pll_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        hold_write,
  input  logic [8:0]  hold_wdata,
  output logic        ack,
  output logic [8:0]  settings,

  output logic        pll_en,
  output logic [5:0]  pll_mult,
  output logic [1:0]  pll_bw
);

  // ENABLE 1, MULT 8, BW 1
  localparam logic [8:0] SETTINGS_DEFAULT = {2'd1, 6'd8, 1'b1};

  logic       request_seen;
  logic       ack_q;
  logic [8:0] settings_q;

  sync_bit u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      settings_q <= SETTINGS_DEFAULT;
    end else if (request_seen & ~ack_q) begin
      ack_q <= 1'b1;
      if (hold_write) begin
        settings_q <= hold_wdata;
      end
    end else if (~request_seen) begin
      ack_q <= 1'b0;
    end
  end

  assign ack = ack_q;
  assign settings = settings_q;
  assign pll_en = settings_q[0];
  assign pll_mult = settings_q[6:1];
  assign pll_bw = settings_q[8:7];

endmodule
