// ============================================================================
// apb_bridge.sv  APB slave, APB-domain registers and domain handshakes
// ============================================================================

module apb_bridge (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_reset_apb_n,
  input  logic        pll_lock,

  output logic        hold_write,
  output logic [11:0] hold_addr,
  output logic [31:0] hold_wdata,

  output logic        core_request,
  output logic        core_running,
  input  logic        core_ack,
  input  logic [31:0] core_rsp_rdata,
  input  logic        core_rsp_err,

  output logic        ref_request,
  input  logic        ref_ack,
  input  logic [8:0]  pll_settings
);

  localparam logic [31:0] ID_VALUE = 32'hBBA7_0001;

  typedef enum logic [2:0] {
    IDLE,
    CORE_START,
    CORE_WAIT,
    REF_START,
    REF_WAIT,
    RESPOND
  } state_t;

  state_t      state_q;
  logic        lock;
  logic        lock_prev_q;
  logic        core_ack_seen;
  logic        ref_ack_seen;
  logic        rst_n_q;
  logic        access;
  logic        word_aligned;
  logic        is_id;
  logic        is_reset_status;
  logic        is_pll_status;
  logic        is_pll_ctrl;
  logic        is_core;
  logic [31:0] local_rdata;
  logic [2:0]  reset_status_q;
  logic [2:0]  reset_status_set;
  logic [2:0]  reset_status_clear;
  logic        core_request_q;
  logic        ref_request_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  // Every core reset, however short, holds core_reset_apb_n low for two APB cycles,
  // so core_running falls for each one. The core port watches it too: at every edge
  // with it low this bridge ends any core access in flight and starts none.
  sync_bit u_core_reset_sync (
    .clk (clk),
    .d   (core_reset_apb_n),
    .q   (core_running)
  );

  sync_bit u_lock_sync (
    .clk (clk),
    .d   (pll_lock),
    .q   (lock)
  );

  sync_bit u_core_ack_sync (
    .clk (clk),
    .d   (core_ack),
    .q   (core_ack_seen)
  );

  sync_bit u_ref_ack_sync (
    .clk (clk),
    .d   (ref_ack),
    .q   (ref_ack_seen)
  );

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  assign access = apb_psel & apb_penable;
  assign word_aligned = apb_paddr[1:0] == 2'd0;

  assign is_id = apb_paddr == 12'h000;
  assign is_reset_status = apb_paddr == 12'h004;
  assign is_pll_status = apb_paddr == 12'h008;
  assign is_pll_ctrl = apb_paddr == 12'h010;

  // 0x100-0x118, RING_CFG 0x140-0x17C, UNIT_BUSY and UNIT_MACS 0x180-0x1BC, BUFFER_STATE 0x200-0x2FC
  assign is_core = word_aligned & (((apb_paddr[11:5] == 7'h08) & (apb_paddr[4:2] != 3'd7))
                                 | (apb_paddr[11:6] == 6'h05)
                                 | (apb_paddr[11:6] == 6'h06)
                                 | (apb_paddr[11:8] == 4'h2));

  always_comb begin
    local_rdata = '0;
    if (is_id) begin
      local_rdata = ID_VALUE;
    end else if (is_reset_status) begin
      local_rdata[2:0] = reset_status_q;
    end else if (is_pll_status) begin
      local_rdata[1:0] = {~core_running, lock};
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      core_request_q <= 1'b0;
      ref_request_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      case (state_q)
        // A transfer may also start in its access phase, so a setup phase offered while
        // the domain leaves reset does not hang the bus.
        IDLE: begin
          if (apb_psel) begin
            if (is_id | is_reset_status | is_pll_status) begin
              prdata_q <= apb_pwrite ? 32'd0 : local_rdata;
              pslverr_q <= 1'b0;
              pready_q <= 1'b1;
              state_q <= RESPOND;
            end else if (is_pll_ctrl) begin
              state_q <= REF_START;
            end else if (is_core & core_running) begin
              state_q <= CORE_START;
            end else begin
              prdata_q <= '0;
              pslverr_q <= 1'b1;
              pready_q <= 1'b1;
              state_q <= RESPOND;
            end
          end
        end

        // wait for the last handshake to return to zero
        CORE_START: begin
          if (~core_running) begin
            prdata_q <= '0;
            pslverr_q <= 1'b1;
            pready_q <= 1'b1;
            state_q <= RESPOND;
          end else if (~core_ack_seen) begin
            core_request_q <= 1'b1;
            state_q <= CORE_WAIT;
          end
        end

        // A core reset seen before the acknowledge ends the access with an error. The
        // core port refuses a request that reaches it after the reset until it has seen
        // core_running low and then high, so after this state has withdrawn the request.
        CORE_WAIT: begin
          if (~core_running) begin
            core_request_q <= 1'b0;
            prdata_q <= '0;
            pslverr_q <= 1'b1;
            pready_q <= 1'b1;
            state_q <= RESPOND;
          end else if (core_ack_seen) begin
            core_request_q <= 1'b0;
            prdata_q <= (hold_write | core_rsp_err) ? 32'd0 : core_rsp_rdata;
            pslverr_q <= core_rsp_err;
            pready_q <= 1'b1;
            state_q <= RESPOND;
          end
        end

        REF_START: begin
          if (~ref_ack_seen) begin
            ref_request_q <= 1'b1;
            state_q <= REF_WAIT;
          end
        end

        REF_WAIT: begin
          if (ref_ack_seen) begin
            ref_request_q <= 1'b0;
            prdata_q <= hold_write ? 32'd0 : {23'd0, pll_settings};
            pslverr_q <= 1'b0;
            pready_q <= 1'b1;
            state_q <= RESPOND;
          end
        end

        // the access phase ends in this cycle
        RESPOND: begin
          pready_q <= 1'b0;
          state_q <= IDLE;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // request held while a handshake runs
  always_ff @(posedge clk) begin
    if ((state_q == IDLE) & apb_psel) begin
      hold_write <= apb_pwrite;
      hold_addr <= apb_paddr;
      hold_wdata <= apb_pwdata;
    end
  end

  assign core_request = core_request_q;
  assign ref_request = ref_request_q;

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q & rst_n;
  assign apb_pslverr = pslverr_q;

  // ---------------------------------------------------------------------------
  // RESET_STATUS
  // ---------------------------------------------------------------------------

  assign reset_status_set = {1'b0, lock_prev_q & ~lock, ~core_running};
  assign reset_status_clear = ((state_q == RESPOND) & access & apb_pwrite & is_reset_status) ? apb_pwdata[2:0] : 3'd0;

  // CORE clears as an APB reset begins and then records a core reset seen during it,
  // so that one released before apb_rst_n is not lost
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_status_q <= {2'b10, ~core_running | (reset_status_q[0] & ~rst_n_q)};
      lock_prev_q <= 1'b0;
    end else begin
      reset_status_q <= (reset_status_q & ~reset_status_clear) | reset_status_set;
      lock_prev_q <= lock;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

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

  assert property (@(posedge clk) disable iff (!checks_on) pready_q |-> access);
  assert property (@(posedge clk) disable iff (!checks_on) !(core_request_q && ref_request_q));
  assert property (@(posedge clk) disable iff (!checks_on) !core_running |=> !core_request_q);

endmodule
