// ============================================================================
// desc_loader.sv  Descriptor port, checks and coefficient payloads
// ============================================================================

module desc_loader (
  input  logic             clk,
  input  logic             rst_n,

  // descriptor port
  input  logic [63:0]      desc_data,
  input  logic             desc_valid,
  output logic             desc_ready,

  // table insertion
  output logic             table_write,
  output logic             table_insert,
  output logic [127:0]     table_descriptor,
  output logic [3:0]       table_pending,
  output logic [6:0]       table_distance,
  output logic             table_free,
  input  logic             room_after_insert,
  input  logic             room_without_insert,

  // allocator and completion bus
  input  logic [63:0][1:0] buffer_state,
  input  logic [63:0][6:0] buffer_generation,
  input  logic [63:0]      announce_pending,
  input  logic             bus_valid,
  input  logic [12:0]      bus_ref,

  // coefficient loads
  input  logic [8:0]       targets_present,
  input  logic [7:0]       unit_idle,
  output logic             loader_busy,
  output logic             word_request,
  output logic [128:0]     word,
  input  logic             word_taken,
  output logic             payload_valid,
  output logic             payload_load,
  output logic [63:0]      payload,
  output logic [2:0]       loader_unit,
  input  logic             payload_slot_next,

  // errors
  output logic [4:0]       check_failed,
  output logic             discarded,
  output logic             stale
);

  localparam logic [1:0] MAC       = 2'd0;
  localparam logic [1:0] COMBINE   = 2'd1;
  localparam logic [1:0] COEF_LOAD = 2'd2;

  localparam logic [1:0] FREE      = 2'd0;
  localparam logic [1:0] COMPLETE  = 2'd2;

  typedef enum logic [2:0] {
    BEAT0,
    BEAT1,
    COEF_WAIT,
    PAYLOAD,
    PAYLOAD_DROP
  } load_state_t;

  load_state_t  state_q;
  load_state_t  state_next;
  logic         ready_q;
  logic         ready_next;
  logic         accept;
  logic [63:0]  beat0_q;
  logic [127:0] descriptor_q;
  logic         insert_pending_q;
  logic [8:0]   payload_left_q;
  logic [4:0][5:0] lookup_id_n_q;
  logic [4:0][5:0] lookup_id;
  logic         coef_go_q;
  logic [2:0]   coef_unit_q;

  // error pulses
  logic [4:0]   check_failed_q;
  logic         discarded_q;
  logic         stale_q;

  assign accept = desc_valid && desc_ready;

  // The buffer ids of the lookups (output, then inputs 0 to 3) have copies of
  // their own, held inverted, which take the load of the lookup selects off
  // the descriptor register and need no inverters.
  assign lookup_id = ~lookup_id_n_q;

  // ==========================================================================
  // Checks and generation lookups of the descriptor in the insert stage
  // ==========================================================================

  logic [1:0]       kernel;
  logic [1:0]       inputs_m1;
  logic [3:0]       target;
  logic [3:0]       consumers;
  logic [3:0]       input_used;
  logic [3:0][12:0] input_ref;
  logic [12:0]      output_ref;
  logic             has_output;
  logic [4:0]       checks;
  logic [3:0]       input_complete;
  logic [3:0]       input_stale;
  logic [6:0]       output_distance;
  logic             output_stale;
  logic             any_stale;
  logic             insert_ok;

  assign kernel = descriptor_q[1:0];
  assign inputs_m1 = descriptor_q[3:2];
  assign target = descriptor_q[7:4];
  assign consumers = descriptor_q[11:8];
  assign output_ref = descriptor_q[28:16];
  assign input_ref[0] = descriptor_q[41:29];
  assign input_ref[1] = descriptor_q[54:42];
  assign input_ref[2] = descriptor_q[103:91];
  assign input_ref[3] = descriptor_q[116:104];
  assign has_output = kernel == MAC || kernel == COMBINE;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      input_used[i] = 2'(i) <= inputs_m1;
    end
  end

  always_comb begin
    checks = 5'd0;
    checks[0] = (kernel == COMBINE) ? inputs_m1 == 2'd0 : inputs_m1 != 2'd0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        if (input_used[j] && input_ref[i][5:0] == input_ref[j][5:0]) begin
          checks[1] = 1'b1;
        end
      end
      if (has_output && input_used[i] && input_ref[i][5:0] == output_ref[5:0]) begin
        checks[2] = 1'b1;
      end
    end
    checks[3] = has_output && consumers == 4'd0;
    checks[4] = target > 4'd8;
  end

  // An input behind the buffer, or current on a free buffer, is stale.
  logic [3:0][1:0] input_state;
  logic [3:0][6:0] input_distance;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      input_state[i] = buffer_state[lookup_id[i + 1]];
      input_distance[i] = input_ref[i][12:6] - buffer_generation[lookup_id[i + 1]];
      input_complete[i] = (input_distance[i] == 7'd0 && input_state[i] == COMPLETE) ||
                          (bus_valid && bus_ref == input_ref[i]);
      input_stale[i] = input_used[i] && (input_distance[i][6] || (input_distance[i] == 7'd0 && input_state[i] == FREE));
    end
  end

  // output: must be ahead by 1 to 63
  logic output_announce;

  assign output_distance = output_ref[12:6] - buffer_generation[lookup_id[0]];
  assign output_stale = has_output && (output_distance[6] || output_distance == 7'd0);

  // A segment fill not yet announced to the table reaches the new entry later,
  // so the entry starts from the state before that fill.
  assign output_announce = announce_pending[lookup_id[0]];

  assign any_stale = output_stale || (input_stale != 4'd0);
  assign insert_ok = insert_pending_q && checks == 5'd0 && !any_stale;

  assign table_write = insert_pending_q;
  assign table_insert = insert_ok;
  assign table_descriptor = descriptor_q;
  assign table_pending = input_used & ~input_complete;
  assign table_distance = output_distance + {6'd0, output_announce};
  assign table_free = buffer_state[lookup_id[0]] == FREE || output_announce;

  // ==========================================================================
  // Port sequence
  // ==========================================================================

  logic coef_beat0;
  logic coef_bad;
  logic coef_go;

  // A coefficient load has no inputs, so its input count field must be 0.
  logic [4:0] coef_checks;

  assign coef_beat0 = beat0_q[1:0] == COEF_LOAD;
  assign coef_checks = {beat0_q[7:4] > 4'd7, 3'd0, beat0_q[3:2] != 2'd0};
  assign coef_bad = coef_checks != 5'd0;

  assign coef_go = !targets_present[{1'b0, coef_unit_q}] && !targets_present[8] && unit_idle[coef_unit_q];

  always_comb begin
    state_next = state_q;
    case (state_q)
      BEAT0: begin
        if (accept) begin
          state_next = BEAT1;
        end
      end
      BEAT1: begin
        if (accept) begin
          if (!coef_beat0) begin
            state_next = BEAT0;
          end else if (coef_bad) begin
            state_next = PAYLOAD_DROP;
          end else begin
            state_next = COEF_WAIT;
          end
        end
      end
      COEF_WAIT: begin
        if (word_taken) begin
          state_next = PAYLOAD;
        end
      end
      PAYLOAD, PAYLOAD_DROP: begin
        if (accept && payload_left_q == 9'd1) begin
          state_next = BEAT0;
        end
      end
      default: begin
        state_next = BEAT0;
      end
    endcase
  end

  // Ready for the next cycle is worked out for both outcomes of this cycle's
  // handshake, so that desc_valid reaches only the last select.
  logic ready_accept;
  logic ready_idle;
  logic room;

  assign room = insert_ok ? room_after_insert : room_without_insert;

  always_comb begin
    ready_accept = 1'b1;
    ready_idle = 1'b1;
    case (state_q)
      BEAT0: begin
        ready_accept = room;
      end
      BEAT1: begin
        ready_accept = !coef_beat0 || coef_bad;
        ready_idle = room;
      end
      COEF_WAIT: begin
        ready_idle = 1'b0;
      end
      PAYLOAD: begin
        ready_accept = payload_left_q == 9'd1;
        ready_idle = payload_slot_next;
      end
      default: begin
      end
    endcase
  end

  assign ready_next = accept ? ready_accept : ready_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= BEAT0;
      ready_q <= 1'b1;
      insert_pending_q <= 1'b0;
      coef_go_q <= 1'b0;
      check_failed_q <= 5'd0;
      discarded_q <= 1'b0;
      stale_q <= 1'b0;
    end else begin
      state_q <= state_next;
      ready_q <= ready_next;
      insert_pending_q <= accept && state_q == BEAT1 && !coef_beat0;
      coef_go_q <= state_q == COEF_WAIT && coef_go;
      check_failed_q <= 5'd0;
      discarded_q <= 1'b0;
      stale_q <= 1'b0;
      if (insert_pending_q && !insert_ok) begin
        check_failed_q <= checks;
        discarded_q <= 1'b1;
        stale_q <= checks == 5'd0;
      end
      if (accept && state_q == BEAT1 && coef_beat0 && coef_bad) begin
        check_failed_q <= coef_checks;
        discarded_q <= 1'b1;
      end
    end
  end

  // The beat registers load in every cycle that could accept a beat, so that
  // desc_valid drives no data enables. A word loaded without a handshake is
  // never used, because the state stays put.
  always_ff @(posedge clk) begin
    if (ready_q && state_q == BEAT0) begin
      beat0_q <= desc_data;
    end
    if (ready_q && state_q == BEAT1) begin
      descriptor_q <= {desc_data, beat0_q};
      lookup_id_n_q <= ~{desc_data[45:40], desc_data[32:27], beat0_q[47:42], beat0_q[34:29], beat0_q[21:16]};
      payload_left_q <= {1'b0, desc_data[34:27]} + 9'd1;
      coef_unit_q <= beat0_q[6:4];
    end
    if (accept && (state_q == PAYLOAD || state_q == PAYLOAD_DROP)) begin
      payload_left_q <= payload_left_q - 9'd1;
    end
  end

  // ==========================================================================
  // Task register: coefficient task word, then each payload word as accepted
  // ==========================================================================

  assign loader_busy = (state_q == COEF_WAIT && coef_go_q) || state_q == PAYLOAD;
  assign word_request = state_q == COEF_WAIT && coef_go_q;
  assign word = {1'b0, descriptor_q};
  assign payload_valid = accept && state_q == PAYLOAD;
  assign payload_load = ready_q && state_q == PAYLOAD;
  assign payload = desc_data;
  assign loader_unit = coef_unit_q;

  assign desc_ready = rst_n && ready_q;
  assign check_failed = check_failed_q;
  assign discarded = discarded_q;
  assign stale = stale_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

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

  a_taken_requested : assert property (@(posedge clk) disable iff (!checks_on)
    word_taken |-> word_request);

  a_lookup_copy : assert property (@(posedge clk) disable iff (!checks_on)
    insert_pending_q |-> lookup_id == {descriptor_q[109:104], descriptor_q[96:91],
                                       descriptor_q[47:42], descriptor_q[34:29], descriptor_q[21:16]});

endmodule
