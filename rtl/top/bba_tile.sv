// ============================================================================
// bba_tile.sv  Baseband accelerator tile, top level
// ============================================================================

module bba_tile (
  input  logic        ref_clk,
  input  logic        rst_n,
  output logic        core_clk_out,
  input  logic [63:0] ingress_tdata,
  input  logic        ingress_tvalid,
  output logic        ingress_tready,
  input  logic        ingress_tlast,
  input  logic [3:0]  ingress_tuser,
  output logic [63:0] egress_tdata,
  output logic        egress_tvalid,
  input  logic        egress_tready,
  output logic        egress_tlast,
  output logic [7:0]  egress_tuser,
  input  logic [63:0] desc_data,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic              core_clk;
  logic              apb_domain_clk;
  logic              ref_domain_clk;
  logic              core_rst_n;
  logic              apb_domain_rst_n;
  logic              ref_domain_rst_n;
  logic              core_reset_apb_n;

  // PLL
  logic              pll_clk;
  logic              pll_lock;
  logic              pll_en;
  logic [5:0]        pll_mult;
  logic [1:0]        pll_bw;

  // register handshakes
  logic              hold_write;
  logic [11:0]       hold_addr;
  logic [31:0]       hold_wdata;
  logic              core_request;
  logic              core_running_apb;
  logic              core_ack;
  logic [31:0]       core_rsp_rdata;
  logic              core_rsp_err;
  logic              ref_request;
  logic              ref_ack;
  logic [8:0]        pll_settings;
  logic              reg_req;
  logic              reg_write;
  logic [11:0]       reg_addr;
  logic [31:0]       reg_wdata;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic              reg_err;

  // scheduler tile ports before reset gating
  logic              sched_ingress_tready;
  logic              sched_egress_tvalid;
  logic              sched_desc_ready;

  // unit tasks
  logic [7:0]        task_valid;
  logic [7:0]        task_ready;
  logic [7:0][128:0] task_data;
  logic [7:0]        done_valid;
  logic [7:0]        done_ready;
  logic [7:0]        done_task;

  // read masters: units 0 to 7, egress reader 8
  logic [8:0]        rd_req_valid;
  logic [8:0]        rd_req_ready;
  logic [8:0][2:0]   rd_req_bank;
  logic [8:0][9:0]   rd_req_addr;
  logic [8:0]        rd_rsp_valid;
  logic [8:0][63:0]  rd_rsp_data;

  // write masters
  logic [7:0]        wr_req_valid;
  logic [7:0]        wr_req_ready;
  logic [7:0][2:0]   wr_req_bank;
  logic [7:0][9:0]   wr_req_addr;
  logic [7:0][63:0]  wr_req_data;
  logic [7:0]        wr_req_slot;
  logic [7:0][1:0]   wr_ack;
  logic              ring_wr_valid;
  logic [2:0]        ring_wr_bank;
  logic [9:0]        ring_wr_addr;
  logic [63:0]       ring_wr_data;
  logic [7:0]        ring_wr_ack;

  // banks
  logic [7:0]        bank_rd_valid;
  logic [7:0][9:0]   bank_rd_addr;
  logic [7:0]        bank_rd_rsp_valid;
  logic [7:0][63:0]  bank_rd_rsp_data;
  logic [7:0]        bank_wr_valid;
  logic [7:0][9:0]   bank_wr_addr;
  logic [7:0][63:0]  bank_wr_data;
  logic [7:0][3:0]   write_priority_sram;
  logic [7:0][3:0]   read_pick_sram;

  // scan
  logic [7:0][3:0]   unit_scan_out;

  // ---------------------------------------------------------------------------
  // Clocks, resets and PLL
  // ---------------------------------------------------------------------------

  clock_reset u_clock_reset (
    .ref_clk          (ref_clk),
    .apb_clk          (apb_clk),
    .test_clk         (test_clk),
    .test_mode        (test_mode),
    .pll_clk          (pll_clk),
    .pll_lock         (pll_lock),
    .rst_n            (rst_n),
    .apb_rst_n        (apb_rst_n),
    .core_clk         (core_clk),
    .apb_domain_clk   (apb_domain_clk),
    .ref_domain_clk   (ref_domain_clk),
    .core_rst_n       (core_rst_n),
    .apb_domain_rst_n (apb_domain_rst_n),
    .ref_domain_rst_n (ref_domain_rst_n),
    .core_reset_apb_n (core_reset_apb_n)
  );

  assign core_clk_out = core_clk;

  bba_pll u_pll (
    .ref_clk  (ref_clk),
    .pll_en   (pll_en),
    .pll_mult (pll_mult),
    .pll_bw   (pll_bw),
    .clk_out  (pll_clk),
    .lock     (pll_lock)
  );

  pll_ctrl u_pll_ctrl (
    .clk        (ref_domain_clk),
    .rst_n      (ref_domain_rst_n),
    .request    (ref_request),
    .hold_write (hold_write),
    .hold_wdata (hold_wdata[8:0]),
    .ack        (ref_ack),
    .settings   (pll_settings),
    .pll_en     (pll_en),
    .pll_mult   (pll_mult),
    .pll_bw     (pll_bw)
  );

  // ---------------------------------------------------------------------------
  // APB bridge
  // ---------------------------------------------------------------------------

  apb_bridge u_apb (
    .clk              (apb_domain_clk),
    .rst_n            (apb_domain_rst_n),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .core_reset_apb_n (core_reset_apb_n),
    .pll_lock         (pll_lock),
    .hold_write       (hold_write),
    .hold_addr        (hold_addr),
    .hold_wdata       (hold_wdata),
    .core_request     (core_request),
    .core_running     (core_running_apb),
    .core_ack         (core_ack),
    .core_rsp_rdata   (core_rsp_rdata),
    .core_rsp_err     (core_rsp_err),
    .ref_request      (ref_request),
    .ref_ack          (ref_ack),
    .pll_settings     (pll_settings)
  );

  apb_core_port u_apb_core (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .request        (core_request),
    .bridge_running (core_running_apb),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .ack            (core_ack),
    .rsp_rdata      (core_rsp_rdata),
    .rsp_err        (core_rsp_err),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err)
  );

  // ---------------------------------------------------------------------------
  // Scheduler
  // ---------------------------------------------------------------------------

  sched_core u_sched (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .ingress_tdata    (ingress_tdata),
    .ingress_tvalid   (ingress_tvalid),
    .ingress_tready   (sched_ingress_tready),
    .ingress_tlast    (ingress_tlast),
    .ingress_tuser    (ingress_tuser),
    .egress_tdata     (egress_tdata),
    .egress_tvalid    (sched_egress_tvalid),
    .egress_tready    (egress_tready),
    .egress_tlast     (egress_tlast),
    .egress_tuser     (egress_tuser),
    .desc_data        (desc_data),
    .desc_valid       (desc_valid),
    .desc_ready       (sched_desc_ready),
    .task_valid       (task_valid),
    .task_ready       (task_ready),
    .task_data        (task_data),
    .done_valid       (done_valid),
    .done_ready       (done_ready),
    .done_task        (done_task),
    .ring_wr_valid    (ring_wr_valid),
    .ring_wr_bank     (ring_wr_bank),
    .ring_wr_addr     (ring_wr_addr),
    .ring_wr_data     (ring_wr_data),
    .ring_wr_ack      (ring_wr_ack),
    .egr_rd_req_valid (rd_req_valid[8]),
    .egr_rd_req_ready (rd_req_ready[8]),
    .egr_rd_req_bank  (rd_req_bank[8]),
    .egr_rd_req_addr  (rd_req_addr[8]),
    .egr_rd_rsp_valid (rd_rsp_valid[8]),
    .egr_rd_rsp_data  (rd_rsp_data[8]),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_err          (reg_err)
  );

  // no port offers or accepts a transfer while the core is in reset
  assign ingress_tready = sched_ingress_tready & core_rst_n;
  assign egress_tvalid = sched_egress_tvalid & core_rst_n;
  assign desc_ready = sched_desc_ready & core_rst_n;

  // ---------------------------------------------------------------------------
  // Crossbars
  // ---------------------------------------------------------------------------

  xbar_read u_xbar_rd (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .req_valid           (rd_req_valid),
    .req_ready           (rd_req_ready),
    .req_bank            (rd_req_bank),
    .req_addr            (rd_req_addr),
    .rsp_valid           (rd_rsp_valid),
    .rsp_data            (rd_rsp_data),
    .bank_rd_valid       (bank_rd_valid),
    .bank_rd_addr        (bank_rd_addr),
    .bank_rd_rsp_valid   (bank_rd_rsp_valid),
    .bank_rd_rsp_data    (bank_rd_rsp_data),
    .write_priority_sram (write_priority_sram),
    .read_pick_sram      (read_pick_sram)
  );

  xbar_write u_xbar_wr (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .req_valid           (wr_req_valid),
    .req_ready           (wr_req_ready),
    .req_bank            (wr_req_bank),
    .req_addr            (wr_req_addr),
    .req_data            (wr_req_data),
    .req_slot            (wr_req_slot),
    .wr_ack              (wr_ack),
    .ring_wr_valid       (ring_wr_valid),
    .ring_wr_bank        (ring_wr_bank),
    .ring_wr_addr        (ring_wr_addr),
    .ring_wr_data        (ring_wr_data),
    .ring_wr_ack         (ring_wr_ack),
    .bank_wr_valid       (bank_wr_valid),
    .bank_wr_addr        (bank_wr_addr),
    .bank_wr_data        (bank_wr_data),
    .read_pick_sram      (read_pick_sram),
    .write_priority_sram (write_priority_sram)
  );

  // ---------------------------------------------------------------------------
  // Streaming units
  // ---------------------------------------------------------------------------

  // Each top chain runs through the four chains of one unit in turn
  stream_unit u_unit0 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           ({unit_scan_out[0][2:0], scan_in[0]}),
    .scan_out          (unit_scan_out[0]),
    .task_valid        (task_valid[0]),
    .task_ready        (task_ready[0]),
    .task_data         (task_data[0]),
    .done_valid        (done_valid[0]),
    .done_ready        (done_ready[0]),
    .done_task         (done_task[0]),
    .rd_req_valid      (rd_req_valid[0]),
    .rd_req_ready      (rd_req_ready[0]),
    .rd_req_bank       (rd_req_bank[0]),
    .rd_req_addr       (rd_req_addr[0]),
    .rd_rsp_valid      (rd_rsp_valid[0]),
    .rd_rsp_data       (rd_rsp_data[0]),
    .wr_req_valid      (wr_req_valid[0]),
    .wr_req_ready      (wr_req_ready[0]),
    .wr_req_bank       (wr_req_bank[0]),
    .wr_req_addr       (wr_req_addr[0]),
    .wr_req_data       (wr_req_data[0]),
    .wr_req_slot       (wr_req_slot[0]),
    .wr_ack            (wr_ack[0]),
    .bank_rd_valid     (bank_rd_valid[0]),
    .bank_rd_addr      (bank_rd_addr[0]),
    .bank_rd_rsp_valid (bank_rd_rsp_valid[0]),
    .bank_rd_rsp_data  (bank_rd_rsp_data[0]),
    .bank_wr_valid     (bank_wr_valid[0]),
    .bank_wr_addr      (bank_wr_addr[0]),
    .bank_wr_data      (bank_wr_data[0])
  );

  stream_unit u_unit1 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           ({unit_scan_out[1][2:0], scan_in[1]}),
    .scan_out          (unit_scan_out[1]),
    .task_valid        (task_valid[1]),
    .task_ready        (task_ready[1]),
    .task_data         (task_data[1]),
    .done_valid        (done_valid[1]),
    .done_ready        (done_ready[1]),
    .done_task         (done_task[1]),
    .rd_req_valid      (rd_req_valid[1]),
    .rd_req_ready      (rd_req_ready[1]),
    .rd_req_bank       (rd_req_bank[1]),
    .rd_req_addr       (rd_req_addr[1]),
    .rd_rsp_valid      (rd_rsp_valid[1]),
    .rd_rsp_data       (rd_rsp_data[1]),
    .wr_req_valid      (wr_req_valid[1]),
    .wr_req_ready      (wr_req_ready[1]),
    .wr_req_bank       (wr_req_bank[1]),
    .wr_req_addr       (wr_req_addr[1]),
    .wr_req_data       (wr_req_data[1]),
    .wr_req_slot       (wr_req_slot[1]),
    .wr_ack            (wr_ack[1]),
    .bank_rd_valid     (bank_rd_valid[1]),
    .bank_rd_addr      (bank_rd_addr[1]),
    .bank_rd_rsp_valid (bank_rd_rsp_valid[1]),
    .bank_rd_rsp_data  (bank_rd_rsp_data[1]),
    .bank_wr_valid     (bank_wr_valid[1]),
    .bank_wr_addr      (bank_wr_addr[1]),
    .bank_wr_data      (bank_wr_data[1])
  );

  stream_unit u_unit2 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           ({unit_scan_out[2][2:0], scan_in[2]}),
    .scan_out          (unit_scan_out[2]),
    .task_valid        (task_valid[2]),
    .task_ready        (task_ready[2]),
    .task_data         (task_data[2]),
    .done_valid        (done_valid[2]),
    .done_ready        (done_ready[2]),
    .done_task         (done_task[2]),
    .rd_req_valid      (rd_req_valid[2]),
    .rd_req_ready      (rd_req_ready[2]),
    .rd_req_bank       (rd_req_bank[2]),
    .rd_req_addr       (rd_req_addr[2]),
    .rd_rsp_valid      (rd_rsp_valid[2]),
    .rd_rsp_data       (rd_rsp_data[2]),
    .wr_req_valid      (wr_req_valid[2]),
    .wr_req_ready      (wr_req_ready[2]),
    .wr_req_bank       (wr_req_bank[2]),
    .wr_req_addr       (wr_req_addr[2]),
    .wr_req_data       (wr_req_data[2]),
    .wr_req_slot       (wr_req_slot[2]),
    .wr_ack            (wr_ack[2]),
    .bank_rd_valid     (bank_rd_valid[2]),
    .bank_rd_addr      (bank_rd_addr[2]),
    .bank_rd_rsp_valid (bank_rd_rsp_valid[2]),
    .bank_rd_rsp_data  (bank_rd_rsp_data[2]),
    .bank_wr_valid     (bank_wr_valid[2]),
    .bank_wr_addr      (bank_wr_addr[2]),
    .bank_wr_data      (bank_wr_data[2])
  );

  stream_unit u_unit3 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           ({unit_scan_out[3][2:0], scan_in[3]}),
    .scan_out          (unit_scan_out[3]),
    .task_valid        (task_valid[3]),
    .task_ready        (task_ready[3]),
    .task_data         (task_data[3]),
    .done_valid        (done_valid[3]),
    .done_ready        (done_ready[3]),
    .done_task         (done_task[3]),
    .rd_req_valid      (rd_req_valid[3]),
    .rd_req_ready      (rd_req_ready[3]),
    .rd_req_bank       (rd_req_bank[3]),
    .rd_req_addr       (rd_req_addr[3]),
    .rd_rsp_valid      (rd_rsp_valid[3]),
    .rd_rsp_data       (rd_rsp_data[3]),
    .wr_req_valid      (wr_req_valid[3]),
    .wr_req_ready      (wr_req_ready[3]),
    .wr_req_bank       (wr_req_bank[3]),
    .wr_req_addr       (wr_req_addr[3]),
    .wr_req_data       (wr_req_data[3]),
    .wr_req_slot       (wr_req_slot[3]),
    .wr_ack            (wr_ack[3]),
    .bank_rd_valid     (bank_rd_valid[3]),
    .bank_rd_addr      (bank_rd_addr[3]),
    .bank_rd_rsp_valid (bank_rd_rsp_valid[3]),
    .bank_rd_rsp_data  (bank_rd_rsp_data[3]),
    .bank_wr_valid     (bank_wr_valid[3]),
    .bank_wr_addr      (bank_wr_addr[3]),
    .bank_wr_data      (bank_wr_data[3])
  );

  stream_unit u_unit4 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           ({unit_scan_out[4][2:0], scan_in[4]}),
    .scan_out          (unit_scan_out[4]),
    .task_valid        (task_valid[4]),
    .task_ready        (task_ready[4]),
    .task_data         (task_data[4]),
    .done_valid        (done_valid[4]),
    .done_ready        (done_ready[4]),
    .done_task         (done_task[4]),
    .rd_req_valid      (rd_req_valid[4]),
    .rd_req_ready      (rd_req_ready[4]),
    .rd_req_bank       (rd_req_bank[4]),
    .rd_req_addr       (rd_req_addr[4]),
    .rd_rsp_valid      (rd_rsp_valid[4]),
    .rd_rsp_data       (rd_rsp_data[4]),
    .wr_req_valid      (wr_req_valid[4]),
    .wr_req_ready      (wr_req_ready[4]),
    .wr_req_bank       (wr_req_bank[4]),
    .wr_req_addr       (wr_req_addr[4]),
    .wr_req_data       (wr_req_data[4]),
    .wr_req_slot       (wr_req_slot[4]),
    .wr_ack            (wr_ack[4]),
    .bank_rd_valid     (bank_rd_valid[4]),
    .bank_rd_addr      (bank_rd_addr[4]),
    .bank_rd_rsp_valid (bank_rd_rsp_valid[4]),
    .bank_rd_rsp_data  (bank_rd_rsp_data[4]),
    .bank_wr_valid     (bank_wr_valid[4]),
    .bank_wr_addr      (bank_wr_addr[4]),
    .bank_wr_data      (bank_wr_data[4])
  );

  stream_unit u_unit5 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           ({unit_scan_out[5][2:0], scan_in[5]}),
    .scan_out          (unit_scan_out[5]),
    .task_valid        (task_valid[5]),
    .task_ready        (task_ready[5]),
    .task_data         (task_data[5]),
    .done_valid        (done_valid[5]),
    .done_ready        (done_ready[5]),
    .done_task         (done_task[5]),
    .rd_req_valid      (rd_req_valid[5]),
    .rd_req_ready      (rd_req_ready[5]),
    .rd_req_bank       (rd_req_bank[5]),
    .rd_req_addr       (rd_req_addr[5]),
    .rd_rsp_valid      (rd_rsp_valid[5]),
    .rd_rsp_data       (rd_rsp_data[5]),
    .wr_req_valid      (wr_req_valid[5]),
    .wr_req_ready      (wr_req_ready[5]),
    .wr_req_bank       (wr_req_bank[5]),
    .wr_req_addr       (wr_req_addr[5]),
    .wr_req_data       (wr_req_data[5]),
    .wr_req_slot       (wr_req_slot[5]),
    .wr_ack            (wr_ack[5]),
    .bank_rd_valid     (bank_rd_valid[5]),
    .bank_rd_addr      (bank_rd_addr[5]),
    .bank_rd_rsp_valid (bank_rd_rsp_valid[5]),
    .bank_rd_rsp_data  (bank_rd_rsp_data[5]),
    .bank_wr_valid     (bank_wr_valid[5]),
    .bank_wr_addr      (bank_wr_addr[5]),
    .bank_wr_data      (bank_wr_data[5])
  );

  stream_unit u_unit6 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           ({unit_scan_out[6][2:0], scan_in[6]}),
    .scan_out          (unit_scan_out[6]),
    .task_valid        (task_valid[6]),
    .task_ready        (task_ready[6]),
    .task_data         (task_data[6]),
    .done_valid        (done_valid[6]),
    .done_ready        (done_ready[6]),
    .done_task         (done_task[6]),
    .rd_req_valid      (rd_req_valid[6]),
    .rd_req_ready      (rd_req_ready[6]),
    .rd_req_bank       (rd_req_bank[6]),
    .rd_req_addr       (rd_req_addr[6]),
    .rd_rsp_valid      (rd_rsp_valid[6]),
    .rd_rsp_data       (rd_rsp_data[6]),
    .wr_req_valid      (wr_req_valid[6]),
    .wr_req_ready      (wr_req_ready[6]),
    .wr_req_bank       (wr_req_bank[6]),
    .wr_req_addr       (wr_req_addr[6]),
    .wr_req_data       (wr_req_data[6]),
    .wr_req_slot       (wr_req_slot[6]),
    .wr_ack            (wr_ack[6]),
    .bank_rd_valid     (bank_rd_valid[6]),
    .bank_rd_addr      (bank_rd_addr[6]),
    .bank_rd_rsp_valid (bank_rd_rsp_valid[6]),
    .bank_rd_rsp_data  (bank_rd_rsp_data[6]),
    .bank_wr_valid     (bank_wr_valid[6]),
    .bank_wr_addr      (bank_wr_addr[6]),
    .bank_wr_data      (bank_wr_data[6])
  );

  stream_unit u_unit7 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           ({unit_scan_out[7][2:0], scan_in[7]}),
    .scan_out          (unit_scan_out[7]),
    .task_valid        (task_valid[7]),
    .task_ready        (task_ready[7]),
    .task_data         (task_data[7]),
    .done_valid        (done_valid[7]),
    .done_ready        (done_ready[7]),
    .done_task         (done_task[7]),
    .rd_req_valid      (rd_req_valid[7]),
    .rd_req_ready      (rd_req_ready[7]),
    .rd_req_bank       (rd_req_bank[7]),
    .rd_req_addr       (rd_req_addr[7]),
    .rd_rsp_valid      (rd_rsp_valid[7]),
    .rd_rsp_data       (rd_rsp_data[7]),
    .wr_req_valid      (wr_req_valid[7]),
    .wr_req_ready      (wr_req_ready[7]),
    .wr_req_bank       (wr_req_bank[7]),
    .wr_req_addr       (wr_req_addr[7]),
    .wr_req_data       (wr_req_data[7]),
    .wr_req_slot       (wr_req_slot[7]),
    .wr_ack            (wr_ack[7]),
    .bank_rd_valid     (bank_rd_valid[7]),
    .bank_rd_addr      (bank_rd_addr[7]),
    .bank_rd_rsp_valid (bank_rd_rsp_valid[7]),
    .bank_rd_rsp_data  (bank_rd_rsp_data[7]),
    .bank_wr_valid     (bank_wr_valid[7]),
    .bank_wr_addr      (bank_wr_addr[7]),
    .bank_wr_data      (bank_wr_data[7])
  );

  for (genvar u = 0; u < 8; u++) begin : gen_scan_out
    assign scan_out[u] = unit_scan_out[u][3];
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Assertions only, removed by synthesis. The flag starts clear and is set
  // by the first reset, so that no check judges a state that was never reset.
  logic reset_seen_q = 1'b0;
  logic checks_on;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  assign checks_on = core_rst_n && reset_seen_q;

  // a bank never gets a read and a write on one SRAM in one cycle
  for (genvar b = 0; b < 8; b++) begin : gen_bank_check
    assert property (@(posedge core_clk) disable iff (!checks_on)
      !(bank_rd_valid[b] && bank_wr_valid[b] && bank_rd_addr[b][1:0] == bank_wr_addr[b][1:0]));
  end

endmodule
