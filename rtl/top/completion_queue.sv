// ============================================================================
// completion_queue.sv  Completion queue and registered completion bus
// ============================================================================

module completion_queue (
  input  logic             clk,
  input  logic             rst_n,

  // done outputs
  input  logic             done_valid,
  input  logic [5:0]       done_id,
  input  logic [3:0]       done_consumers,
  input  logic [1:0]       done_in_flight,
  output logic             done_admit,

  // ring segment completions
  input  logic             ring_valid,
  input  logic [5:0]       ring_id,
  input  logic [3:0]       ring_consumers,
  output logic             ring_ready,

  input  logic [63:0][6:0] buffer_generation,

  // completion bus
  output logic             bus_valid,
  output logic [5:0]       bus_id,
  output logic [6:0]       bus_generation,
  output logic [3:0]       bus_consumers
);

  localparam int DEPTH = 16;

  // Done admission stops at 11 entries counting those in flight and ring pushes
  // at 14, so the queue never holds more than 15 and no entry is lost.
  localparam int DONE_LIMIT = 10;
  localparam int RING_LIMIT = 13;

  logic [DEPTH-1:0][9:0] entry_q;
  logic [3:0]            write_q;
  logic [3:0]            read_q;
  logic [4:0]            count_q;
  logic [4:0]            reserved;
  logic                  ring_push;
  logic                  pop;
  logic [9:0]            head;

  logic                  bus_valid_q;
  logic [5:0]            bus_id_q;
  logic [6:0]            bus_generation_q;
  logic [3:0]            bus_consumers_q;

  assign reserved = count_q + {3'd0, done_in_flight};
  assign done_admit = reserved <= 5'(DONE_LIMIT);
  assign ring_ready = reserved <= 5'(RING_LIMIT);
  assign ring_push = ring_valid && ring_ready;
  assign pop = count_q != 5'd0;
  assign head = entry_q[read_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 4'd0;
      read_q <= 4'd0;
      count_q <= 5'd0;
      bus_valid_q <= 1'b0;
    end else begin
      write_q <= write_q + {3'd0, done_valid} + {3'd0, ring_push};
      read_q <= read_q + {3'd0, pop};
      count_q <= count_q + {4'd0, done_valid} + {4'd0, ring_push} - {4'd0, pop};
      bus_valid_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      entry_q[write_q] <= {done_consumers, done_id};
    end
    if (ring_push) begin
      entry_q[write_q + {3'd0, done_valid}] <= {ring_consumers, ring_id};
    end
  end

  // The buffer stays filling at its fill generation until this bus cycle, so
  // the generation is read here instead of being queued.
  always_ff @(posedge clk) begin
    if (pop) begin
      bus_id_q <= head[5:0];
      bus_consumers_q <= head[9:6];
      bus_generation_q <= buffer_generation[head[5:0]];
    end
  end

  assign bus_valid = bus_valid_q;
  assign bus_id = bus_id_q;
  assign bus_generation = bus_generation_q;
  assign bus_consumers = bus_consumers_q;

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

  a_no_overflow : assert property (@(posedge clk) disable iff (!checks_on)
    count_q < 5'(DEPTH));

endmodule
