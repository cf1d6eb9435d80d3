// ============================================================================
// clock_reset.sv  Test bypass muxes and reset synchronizers
// ============================================================================

module clock_reset (
  input  logic ref_clk,
  input  logic apb_clk,
  input  logic test_clk,
  input  logic test_mode,
  input  logic pll_clk,
  input  logic pll_lock,
  input  logic rst_n,
  input  logic apb_rst_n,

  output logic core_clk,
  output logic apb_domain_clk,
  output logic ref_domain_clk,
  output logic core_rst_n,
  output logic apb_domain_rst_n,
  output logic ref_domain_rst_n,
  output logic core_reset_apb_n
);

  logic core_reset_in_n;
  logic ref_reset_in_n;
  logic apb_running_q;

  // ---------------------------------------------------------------------------
  // Clock muxes
  // ---------------------------------------------------------------------------

  clock_mux u_core_clock_mux (
    .functional_clk (pll_clk),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clk)
  );

  clock_mux u_apb_clock_mux (
    .functional_clk (apb_clk),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (apb_domain_clk)
  );

  clock_mux u_ref_clock_mux (
    .functional_clk (ref_clk),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (ref_domain_clk)
  );

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  // The core is held in reset while the PLL is unlocked, except in test mode where the PLL is bypassed.
  // The reset asserts at once, also when the PLL clock has stopped.
  assign core_reset_in_n = rst_n & (pll_lock | test_mode);

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_reset_in_n),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_domain_clk),
    .rst_in_n  (apb_rst_n),
    .rst_out_n (apb_domain_rst_n)
  );

  // The reference domain leaves reset after the APB domain, so no request from before the reset
  // can still be in its synchronizer when it starts.
  always_ff @(posedge apb_domain_clk) begin
    if (!apb_domain_rst_n) begin
      apb_running_q <= 1'b0;
    end else begin
      apb_running_q <= 1'b1;
    end
  end

  assign ref_reset_in_n = apb_rst_n & apb_running_q;

  reset_sync u_ref_reset_sync (
    .clk       (ref_domain_clk),
    .rst_in_n  (ref_reset_in_n),
    .rst_out_n (ref_domain_rst_n)
  );

  // Core reset stretched to the APB clock, so the bridge sees even a short one.
  // It asserts asynchronously and must be sampled by a synchronizer before use.
  reset_sync u_core_reset_apb_sync (
    .clk       (apb_domain_clk),
    .rst_in_n  (core_reset_in_n),
    .rst_out_n (core_reset_apb_n)
  );

endmodule
