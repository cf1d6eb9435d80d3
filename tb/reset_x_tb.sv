// ============================================================================
// reset_x_tb.sv  Control outputs known in and after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ==========================================================================
  // Tile ports
  // ==========================================================================

  logic        ref_clk;
  logic        rst_n;
  wire         core_clk_out;
  logic [63:0] ingress_tdata;
  logic        ingress_tvalid;
  wire         ingress_tready;
  logic        ingress_tlast;
  logic [3:0]  ingress_tuser;
  wire  [63:0] egress_tdata;
  wire         egress_tvalid;
  logic        egress_tready;
  wire         egress_tlast;
  wire  [7:0]  egress_tuser;
  logic [63:0] desc_data;
  logic        desc_valid;
  wire         desc_ready;
  logic        apb_clk;
  logic        apb_rst_n;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        test_clk;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  bba_tile dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam realtime REF_HALF  = 4.069;
  localparam realtime APB_HALF  = 5.0;
  localparam realtime TEST_HALF = 5.0;

  // two synchronizer stages and the registers behind them
  localparam int RESET_EDGES = 4;

  // check interval, finer than a core half period
  localparam realtime SAMPLE_STEP = 0.25;

  initial begin
    ref_clk = 1'b0;
    forever #(REF_HALF) ref_clk = ~ref_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #1.7;
    forever #(APB_HALF) apb_clk = ~apb_clk;
  end

  initial begin
    test_clk = 1'b0;
    forever #(TEST_HALF) test_clk = ~test_clk;
  end

  // ==========================================================================
  // Domains checked
  // ==========================================================================

  // Every reset is held from power-up, so a domain is checked from its
  // fourth edge on and stays checked through every later reset.
  logic core_checked;
  logic apb_checked;
  logic clock_checked;

  initial begin
    core_checked = 1'b0;
    repeat (RESET_EDGES) @(posedge core_clk_out);
    core_checked = 1'b1;
  end

  initial begin
    apb_checked = 1'b0;
    repeat (RESET_EDGES) @(posedge apb_clk);
    apb_checked = 1'b1;
  end

  // the PLL settings take their defaults on the reference clock
  initial begin
    clock_checked = 1'b0;
    repeat (RESET_EDGES) @(posedge ref_clk);
    clock_checked = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors;
  int core_samples;
  int apb_samples;
  int clock_samples;
  int unknown_count [string];
  realtime first_unknown [string];
  realtime last_unknown [string];

  task automatic check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      errors++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $realtime;
        $display("%0.3f ns: %s is %b (rst_n %b, apb_rst_n %b)", $realtime, name, value, rst_n, apb_rst_n);
      end
      unknown_count[name]++;
      last_unknown[name] = $realtime;
    end
  endtask

  initial begin
    errors = 0;
    core_samples = 0;
    apb_samples = 0;
    clock_samples = 0;
    forever begin
      #(SAMPLE_STEP);
      if (core_checked) begin
        check_known("ingress_tready", ingress_tready);
        check_known("egress_tvalid", egress_tvalid);
        check_known("egress_tlast", egress_tlast);
        check_known("desc_ready", desc_ready);
        core_samples++;
      end
      if (apb_checked) begin
        check_known("apb_pready", apb_pready);
        check_known("apb_pslverr", apb_pslverr);
        apb_samples++;
      end
      if (clock_checked) begin
        check_known("core_clk_out", core_clk_out);
        clock_samples++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk_out);
  endtask

  int core_edges_total = 0;

  always @(posedge core_clk_out) begin
    core_edges_total++;
  end

  initial begin
    // idle inputs
    ingress_tdata = '0;
    ingress_tvalid = 1'b0;
    ingress_tlast = 1'b0;
    ingress_tuser = '0;
    egress_tready = 1'b1;
    desc_data = '0;
    desc_valid = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // both resets from power-up
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (50) @(posedge ref_clk);

    // APB and reference domains leave reset first
    #1.3;
    apb_rst_n = 1'b1;
    repeat (30) @(posedge ref_clk);
    if (core_edges_total == 0) begin
      $error("core_clk_out has not started 30 reference cycles after the APB reset");
    end

    // core domain leaves reset
    #0.6;
    rst_n = 1'b1;
    core_cycles(400);

    // core reset alone
    #0.3;
    rst_n = 1'b0;
    core_cycles(20);
    #0.4;
    rst_n = 1'b1;
    core_cycles(300);

    // APB reset alone
    #2.1;
    apb_rst_n = 1'b0;
    repeat (10) @(posedge apb_clk);
    #0.9;
    apb_rst_n = 1'b1;
    repeat (40) @(posedge ref_clk);
    core_cycles(300);

    // every domain must have been checked
    if (core_samples < 4000 || apb_samples < 4000 || clock_samples < 4000) begin
      $error("too few samples: core %0d, APB %0d, clock %0d", core_samples, apb_samples, clock_samples);
    end
    $display("samples: core %0d, APB %0d, clock %0d; core cycles %0d", core_samples, apb_samples,
             clock_samples, core_edges_total);
    foreach (unknown_count[name]) begin
      $display("unknown: %s, %0d samples, %0.3f ns to %0.3f ns", name, unknown_count[name],
               first_unknown[name], last_unknown[name]);
    end
    if (errors != 0) begin
      $error("%0d unknown control output samples", errors);
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #20us;
    $error("watchdog: sequence did not finish, core cycles %0d", core_edges_total);
    $display("RESET X FAIL");
    $finish;
  end

endmodule
