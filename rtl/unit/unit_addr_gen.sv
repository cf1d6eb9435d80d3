// ============================================================================
// unit_addr_gen.sv  Input and coefficient address generator
// ============================================================================

module unit_addr_gen #(
  parameter int CREDITS      = 18,
  parameter int CREDIT_WIDTH = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 pending_valid,
  input  logic                 pending_slot,
  output logic                 pending_take,

  input  logic [1:0]           entry_combine,
  input  logic [1:0][6:0]      entry_products_m1,
  input  logic [1:0][6:0]      entry_inner_stride,
  input  logic [1:0][6:0]      entry_outer_stride,
  input  logic [1:0][7:0]      entry_coef_stride,
  input  logic [1:0][8:0]      entry_coef_modulo,
  input  logic [1:0][6:0]      entry_base,
  input  logic [1:0][6:0]      entry_count_m1,
  input  logic [1:0][7:0]      entry_coef_base,
  input  logic [1:0][3:0][5:0] entry_input_id,

  input  logic                 request_blocked,
  input  logic                 control_room,
  input  logic                 credit_return,

  output logic                 fire,
  output logic [2:0]           request_bank,
  output logic [9:0]           request_addr,
  output logic [7:0]           coef_addr,
  output logic                 first_product,
  output logic                 last_product,
  output logic [6:0]           output_index,
  output logic                 task_slot
);

  logic                    active;
  logic [6:0]              product;
  logic [6:0]              word;
  logic [6:0]              output_start;
  logic [8:0]              coef_offset;
  logic [CREDIT_WIDTH-1:0] credits;

  // ------------------------------------------------------------------------
  // Current task
  // ------------------------------------------------------------------------
  logic       combine;
  logic [6:0] products_m1;
  logic [6:0] inner_stride;
  logic [6:0] outer_stride;
  logic [7:0] coef_stride;
  logic [8:0] coef_modulo;
  logic [6:0] count_m1;
  logic [7:0] coef_base;
  logic [5:0] input_id;

  assign combine      = entry_combine[task_slot];
  assign products_m1  = entry_products_m1[task_slot];
  assign inner_stride = entry_inner_stride[task_slot];
  assign outer_stride = entry_outer_stride[task_slot];
  assign coef_stride  = entry_coef_stride[task_slot];
  assign coef_modulo  = entry_coef_modulo[task_slot];
  assign count_m1     = entry_count_m1[task_slot];
  assign coef_base    = entry_coef_base[task_slot];
  assign input_id     = combine ? entry_input_id[task_slot][product[1:0]] : entry_input_id[task_slot][0];

  // ------------------------------------------------------------------------
  // Request
  // ------------------------------------------------------------------------
  logic last_output;
  logic task_end;

  assign first_product = (product == 7'd0);
  assign last_product  = (product == products_m1);
  assign last_output   = (output_index == count_m1);

  assign fire         = active && !request_blocked && control_room && (!last_product || (credits != '0));
  assign task_end     = fire && last_product && last_output;
  assign pending_take = pending_valid && (!active || task_end);

  assign request_bank = input_id[5:3];
  assign request_addr = {input_id[2:0], word};
  assign coef_addr    = coef_base + coef_offset[7:0];

  // ------------------------------------------------------------------------
  // Next addresses
  // ------------------------------------------------------------------------
  logic [8:0] coef_sum;
  logic [8:0] coef_next;
  logic [6:0] next_start;

  assign coef_sum   = coef_offset + {1'b0, coef_stride};
  assign coef_next  = (coef_sum >= coef_modulo) ? coef_sum - coef_modulo : coef_sum;
  assign next_start = output_start + outer_stride;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      task_slot    <= 1'b0;
      product      <= 7'd0;
      output_index <= 7'd0;
      word         <= 7'd0;
      output_start <= 7'd0;
      coef_offset  <= 9'd0;
    end else if (pending_take) begin
      active       <= 1'b1;
      task_slot    <= pending_slot;
      product      <= 7'd0;
      output_index <= 7'd0;
      word         <= entry_base[pending_slot];
      output_start <= entry_base[pending_slot];
      coef_offset  <= 9'd0;
    end else if (task_end) begin
      active <= 1'b0;
    end else if (fire) begin
      if (last_product) begin
        product      <= 7'd0;
        output_index <= output_index + 7'd1;
        word         <= next_start;
        output_start <= next_start;
        coef_offset  <= 9'd0;
      end else begin
        product     <= product + 7'd1;
        word        <= word + inner_stride;
        coef_offset <= coef_next;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Result credits
  // ------------------------------------------------------------------------
  // Each output takes a row of the result FIFO when its last read issues,
  // because responses and results can never be held back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(CREDITS);
    end else begin
      credits <= credits - CREDIT_WIDTH'(fire && last_product) + CREDIT_WIDTH'(credit_return);
    end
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

  assert property (@(posedge clk) disable iff (!checks_on) credits <= CREDIT_WIDTH'(CREDITS));

endmodule
