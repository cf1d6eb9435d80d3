// ============================================================================
// task_modulo_pair.sv  Survivor E, part 1: original and mutant side by side
// ============================================================================
//
// Part 1 of the decomposed proof of survivor E. The original and the mutant
// task queue each feed their own address generator (task_modulo_pair_core)
// from the same inputs. The inputs are free but for one rule: the original
// queue never loads the slot that its address generator is working on.
// Part 2 (task_modulo_load.sv) proves that rule on the original path under
// the rules of the scheduler and write master, so that the two parts
// together give the claim of the whole miter (task_modulo_env.sv).

module task_modulo_pair #(
  parameter bit RULE    = 1'b1,
  parameter bit HELPERS = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         task_valid,
  input  logic [128:0] task_data,
  input  logic         done_ready,
  input  logic [1:0]   wr_ack,
  input  logic         request_blocked,
  input  logic         control_room,
  input  logic         credit_return
);

  logic       queue_equal;
  logic       gen_equal;
  logic       gold_active;
  logic [1:0] gold_load;
  logic       gold_task_slot;
  logic       modulo_apart;
  logic [4:0] helper;

  task_modulo_pair_core u_core (
    .clk             (clk),
    .rst_n           (rst_n),
    .task_valid      (task_valid),
    .task_data       (task_data),
    .done_ready      (done_ready),
    .wr_ack          (wr_ack),
    .request_blocked (request_blocked),
    .control_room    (control_room),
    .credit_return   (credit_return),
    .queue_equal     (queue_equal),
    .gen_equal       (gen_equal),
    .gold_active     (gold_active),
    .gold_load       (gold_load),
    .gold_task_slot  (gold_task_slot),
    .modulo_apart    (modulo_apart),
    .helper          (helper)
  );

  // ------------------------------------------------------------------------
  // Reset first
  // ------------------------------------------------------------------------
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen_q) begin
      assume (!rst_n);
    end
  end

  // ------------------------------------------------------------------------
  // The one rule on the inputs, proved on the original by part 2. RULE = 0
  // leaves it out, to show that the pair differs without it
  // ------------------------------------------------------------------------
  always_comb begin
    if (reset_seen_q && RULE) begin
      assume (!(gold_active && gold_load[gold_task_slot]));
    end
  end

  // ------------------------------------------------------------------------
  // Claim: every output that leaves the pair in stream_unit is equal
  // ------------------------------------------------------------------------
  // Both copies start at zero, so the claim is judged from power-up on
  always_comb begin
    assert (queue_equal);
    assert (gen_equal);
  end

  // Helper invariants, proved with the claim (task_modulo_pair_core.sv):
  // modulo entries equal or 256 against 0, address generator state equal but
  // for bit 8 of the coefficient offset, equal offsets for a running task
  // with equal modulo values, and the original's offset below 256 for a
  // running task with a modulo of 256, and the queues' hidden registers
  // equal. They hold from power-up, where both copies start at zero, so
  // that registers without a reset are equal before the first reset too.
  // HELPERS = 0 leaves them out, so that a bad case fails on the claim
  // itself
  always_comb begin
    if (HELPERS) begin
      assert (helper[0]);
      assert (helper[1]);
      assert (helper[2]);
      assert (helper[3]);
      assert (helper[4]);
    end
  end

  // Reached in the cover task: a request with a nonzero coefficient
  // address while the copies hold 256 and 0 for the running task
  always_comb begin
    if (reset_seen_q) begin
      cover (modulo_apart);
    end
  end

endmodule
