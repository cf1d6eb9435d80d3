// ============================================================================
// bba_tile_desc_ready_x.sv  Tile stand-in whose desc_ready has no reset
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

  logic [1:0] core_reset_q;
  logic [1:0] apb_reset_q;
  logic       core_rst_n;
  logic       apb_domain_rst_n;
  logic       desc_ready_q;

  assign core_clk_out = ref_clk;

  // reset synchronizers
  always_ff @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_q <= 2'b00;
    end else begin
      core_reset_q <= {core_reset_q[0], 1'b1};
    end
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_reset_q <= 2'b00;
    end else begin
      apb_reset_q <= {apb_reset_q[0], 1'b1};
    end
  end

  assign core_rst_n = core_reset_q[1];
  assign apb_domain_rst_n = apb_reset_q[1];

  // The flop behind desc_ready lacks its reset, so the port is unknown as
  // soon as the core leaves reset.
  always_ff @(posedge ref_clk) begin
    desc_ready_q <= desc_ready_q | desc_valid;
  end

  assign desc_ready = desc_ready_q & core_rst_n;

  // other ports
  assign ingress_tready = core_rst_n;
  assign egress_tdata = '0;
  assign egress_tvalid = 1'b0;
  assign egress_tlast = 1'b0;
  assign egress_tuser = '0;
  assign apb_prdata = '0;
  assign apb_pready = 1'b0;
  assign apb_pslverr = 1'b0;
  assign scan_out = '0;

endmodule
