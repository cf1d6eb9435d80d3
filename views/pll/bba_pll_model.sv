// ============================================================================
// bba_pll_model.sv  Behavioural model of the PLL for simulation
// ============================================================================

// Femtosecond precision holds the half period of 508.625 ps exactly
`timescale 1ns / 1fs

module bba_pll (
  input  logic       ref_clk,
  input  logic       pll_en,
  input  logic [5:0] pll_mult,
  input  logic [1:0] pll_bw,
  output logic       clk_out,
  output logic       lock
);

  localparam int LOCK_CYCLES = 16;

  realtime    last_edge;
  realtime    ref_period;
  realtime    half_period;
  int         stable_cycles;
  logic [8:0] settings;
  logic [8:0] settings_counted;
  logic       running;

  initial begin
    last_edge = -1.0;
    ref_period = 0.0;
    stable_cycles = 0;
    settings_counted = '0;
    clk_out = 1'b0;
  end

  // reference period, measured edge to edge
  always @(posedge ref_clk) begin
    if (last_edge >= 0.0) begin
      ref_period <= $realtime - last_edge;
    end
    last_edge <= $realtime;
  end

  assign settings = {pll_bw, pll_mult, pll_en};
  assign running = pll_en && (pll_mult != 6'd0) && (ref_period > 0.0);

  // reference cycles with the same settings, while running
  always @(posedge ref_clk) begin
    if (!running || settings != settings_counted) begin
      settings_counted <= settings;
      stable_cycles <= 0;
    end else if (stable_cycles < LOCK_CYCLES) begin
      stable_cycles <= stable_cycles + 1;
    end
  end

  // lock falls at once when a setting changes or the PLL is disabled
  assign lock = running && (settings == settings_counted) && (stable_cycles >= LOCK_CYCLES);

  // output clock, running unlocked as soon as the PLL is enabled
  always begin
    if (running) begin
      half_period = ref_period / (2.0 * real'(pll_mult));
      clk_out = 1'b1;
      #(half_period);
      clk_out = 1'b0;
      #(half_period);
    end else begin
      clk_out = 1'b0;
      @(posedge ref_clk or pll_en or pll_mult);
    end
  end

endmodule
