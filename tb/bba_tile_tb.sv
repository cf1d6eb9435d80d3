// ============================================================================
// bba_tile_tb.sv  Self-checking testbench of the tile
// ============================================================================

`timescale 1ns/1ps

module bba_tile_tb;
  import bba_model_pkg::*;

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

  bba_tile dut (
    .ref_clk        (ref_clk),
    .rst_n          (rst_n),
    .core_clk_out   (core_clk_out),
    .ingress_tdata  (ingress_tdata),
    .ingress_tvalid (ingress_tvalid),
    .ingress_tready (ingress_tready),
    .ingress_tlast  (ingress_tlast),
    .ingress_tuser  (ingress_tuser),
    .egress_tdata   (egress_tdata),
    .egress_tvalid  (egress_tvalid),
    .egress_tready  (egress_tready),
    .egress_tlast   (egress_tlast),
    .egress_tuser   (egress_tuser),
    .desc_data      (desc_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_RESET_STATUS    = 12'h004;
  localparam logic [11:0] REG_PLL_STATUS      = 12'h008;
  localparam logic [11:0] REG_PLL_CTRL        = 12'h010;
  localparam logic [11:0] REG_INGRESS_CTRL    = 12'h100;
  localparam logic [11:0] REG_INGRESS_APPLIED = 12'h104;
  localparam logic [11:0] REG_SEGMENT_COUNT   = 12'h108;
  localparam logic [11:0] REG_DROP_COUNT      = 12'h10c;
  localparam logic [11:0] REG_SCHED_ERROR     = 12'h110;
  localparam logic [11:0] REG_DESC_ERROR      = 12'h114;
  localparam logic [11:0] REG_TABLE_STATUS    = 12'h118;
  localparam logic [11:0] REG_RING_CFG        = 12'h140;
  localparam logic [11:0] REG_UNIT_BUSY       = 12'h180;
  localparam logic [11:0] REG_UNIT_MACS       = 12'h1a0;
  localparam logic [11:0] REG_BUFFER_STATE    = 12'h200;

  localparam logic [31:0] ID_VALUE          = 32'hbba7_0001;
  localparam logic [31:0] PLL_CTRL_DEFAULT  = 32'h0000_0091;

  // field bits of each listed register, 0 for an address the map does not list
  function automatic logic [31:0] register_fields(logic [11:0] address);
    if (address[1:0] != 2'b00)
      return '0;
    if (address >= REG_RING_CFG && address < REG_UNIT_BUSY)
      return 32'h0000_f1ff;
    if (address >= REG_UNIT_BUSY && address < REG_UNIT_MACS + 12'h020)
      return 32'hffff_ffff;
    if (address >= REG_BUFFER_STATE && address < REG_BUFFER_STATE + 12'h100)
      return 32'hffff_1fff;
    case (address)
      REG_ID:              return 32'hffff_ffff;
      REG_RESET_STATUS:    return 32'h0000_0007;
      REG_PLL_STATUS:      return 32'h0000_0003;
      REG_PLL_CTRL:        return 32'h0000_01ff;
      REG_INGRESS_CTRL:    return 32'h0000_ffff;
      REG_INGRESS_APPLIED: return 32'h0000_ffff;
      REG_SEGMENT_COUNT:   return 32'hffff_ffff;
      REG_DROP_COUNT:      return 32'hffff_ffff;
      REG_SCHED_ERROR:     return 32'h0000_0003;
      REG_DESC_ERROR:      return 32'hffff_001f;
      REG_TABLE_STATUS:    return 32'h0000_003f;
      default:             return '0;
    endcase
  endfunction

  function automatic string register_name(logic [11:0] address);
    if (address >= REG_BUFFER_STATE)
      return $sformatf("BUFFER_STATE[%0d]", (address - REG_BUFFER_STATE) / 4);
    if (address >= REG_UNIT_MACS)
      return $sformatf("UNIT_MACS[%0d]", (address - REG_UNIT_MACS) / 4);
    if (address >= REG_UNIT_BUSY)
      return $sformatf("UNIT_BUSY[%0d]", (address - REG_UNIT_BUSY) / 4);
    if (address >= REG_RING_CFG)
      return $sformatf("RING_CFG[%0d]", (address - REG_RING_CFG) / 4);
    case (address)
      REG_ID:              return "ID";
      REG_RESET_STATUS:    return "RESET_STATUS";
      REG_PLL_STATUS:      return "PLL_STATUS";
      REG_PLL_CTRL:        return "PLL_CTRL";
      REG_INGRESS_CTRL:    return "INGRESS_CTRL";
      REG_INGRESS_APPLIED: return "INGRESS_APPLIED";
      REG_SEGMENT_COUNT:   return "SEGMENT_COUNT";
      REG_DROP_COUNT:      return "DROP_COUNT";
      REG_SCHED_ERROR:     return "SCHED_ERROR";
      REG_DESC_ERROR:      return "DESC_ERROR";
      REG_TABLE_STATUS:    return "TABLE_STATUS";
      default:             return "unlisted";
    endcase
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real ref_period_ns;

  initial begin
    ref_period_ns = 8.138;
    void'($value$plusargs("period_ns=%f", ref_period_ns));
    // Run for the unit alone, period_ns is the core clock's; the reference
    // runs eight times slower.
    if (ref_period_ns < 2.0)
      ref_period_ns = 8.0 * ref_period_ns;
    ref_clk = 1'b0;
    forever #(ref_period_ns / 2.0) ref_clk = ~ref_clk;
  end

  initial begin
    apb_clk = 1'b0;
    forever #5 apb_clk = ~apb_clk;
  end

  initial begin
    test_clk = 1'b0;
    forever #5 test_clk = ~test_clk;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  string  test_name;
  int     failures;
  bba_model model;

  function automatic void fail(string text);
    failures++;
    if (failures <= 60)
      $display("FAIL %0.3f ns %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void info(string text);
    $display("NOTE %0.3f ns %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Data
  // ==========================================================================

  function automatic longint unsigned mix64(longint unsigned x);
    x = x + 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [15:0] sample_of(int kind, longint unsigned h);
    logic [15:0] extremes [6];
    extremes = '{16'h8000, 16'h7fff, 16'h8001, 16'h0000, 16'hffff, 16'h0001};
    case (kind)
      1:       return extremes[h % 6];
      2:       return 16'((h % 9) - 4);
      3:       return 16'((h % 4001) - 2000);
      default: return h[15:0];
    endcase
  endfunction

  function automatic word_t pattern_word(int kind, longint unsigned h);
    word_t w;
    for (int i = 0; i < 4; i++)
      w[16*i +: 16] = sample_of(kind, mix64(h + i));
    return w;
  endfunction

  function automatic word_t random_word(longint unsigned a, longint unsigned b);
    return mix64(mix64(a) ^ b);
  endfunction

  // corner mode gives antennas 1 to 3 extreme, small and moderate samples
  int data_mode;
  int data_seed;

  function automatic word_t ingress_word(int antenna, longint frame, int position);
    longint unsigned h;
    h = mix64({32'(data_seed), 8'(antenna), 8'(position), 16'(frame)}) ^ 64'(frame);
    if (data_mode == 1 && antenna >= 1 && antenna <= 3)
      return pattern_word(antenna, h);
    return mix64(h);
  endfunction

  function automatic word_t coef_random(int unit, int index, int amplitude);
    word_t w;
    longint unsigned h;
    h = mix64({32'(data_seed), 16'(unit), 16'(index)});
    for (int i = 0; i < 4; i++) begin
      longint unsigned r;
      r = mix64(h + i);
      if (amplitude == 0)
        w[16*i +: 16] = r[15:0];
      else
        w[16*i +: 16] = 16'(int'(r % (2 * amplitude + 1)) - amplitude);
    end
    return w;
  endfunction

  function automatic word_t lanes(int i0, int q0, int i1, int q1);
    return {16'(q1), 16'(i1), 16'(q0), 16'(i0)};
  endfunction

  // ==========================================================================
  // Core-side agent
  // ==========================================================================
  //
  // Inputs change at the falling edge of core_clk_out, and everything the
  // rising edge will see is sampled 1 ps later, so the agent never races the
  // tile's own flops.

  longint core_cycle;
  event   core_tick;

  // ingress
  bit          ingress_run;
  bit          ingress_pause;
  int          frame_pattern[$];
  int          pattern_pos;
  bit          beat_valid;
  word_t       beat_data;
  int          beat_antenna;
  bit          beat_last;
  longint      frames_sent;
  longint      beats_sent;
  longint      segment_end_cycle[$];

  // descriptors
  bba_desc     desc_queue[$];
  bba_desc     desc_current;
  int          desc_beat;
  bba_desc     burst[$];
  longint      burst_at;
  int          burst_delay;
  int          submitted_taken;
  int          submitted_invalid;
  int          submitted_stale;

  // egress
  int                egress_mode;
  int                egress_ready_pct;
  bba_egress_expect  egress_current;
  int                egress_index;
  bit                egress_stray;
  bit                egress_task_bad;
  int                egress_order[$];
  int                egress_parked;
  int                egress_words;
  int                egress_tasks;
  int                register_checks;
  longint unsigned   egress_random;

  // monitors, from the end of bring-up
  bit     started;
  bit     ready_check;
  bit     ready_fault;
  bit     low_check;
  bit     low_fault;
  longint core_reset_cycles;
  longint first_ready_cycle;
  bit     reset_track;
  bit     in_core_reset;
  int     core_resets;
  bba_desc probe;
  bit     ingress_taken;

  // samples before the rising edge
  logic        s_in_valid;
  logic        s_in_ready;
  logic        s_d_valid;
  logic        s_d_ready;
  logic        s_e_valid;
  logic        s_e_ready;
  logic        s_e_last;
  logic [7:0]  s_e_user;
  word_t       s_e_data;
  logic        p_e_valid;
  logic        p_e_ready;
  logic        p_e_last;
  logic [7:0]  p_e_user;
  word_t       p_e_data;
  logic        p_in_ready;

  function automatic void core_drive();
    if (!beat_valid && ingress_run && frame_pattern.size() > 0 && !(ingress_pause && pattern_pos == 0)) begin
      beat_antenna = frame_pattern[pattern_pos];
      beat_last = (pattern_pos == frame_pattern.size() - 1);
      beat_data = ingress_word(beat_antenna, frames_sent, pattern_pos);
      beat_valid = 1'b1;
    end
    ingress_tvalid = beat_valid;
    ingress_tdata = beat_valid ? beat_data : '0;
    ingress_tuser = beat_valid ? 4'(beat_antenna) : '0;
    ingress_tlast = beat_valid && beat_last;

    if (burst_at >= 0 && beats_sent >= burst_at) begin
      if (burst_delay > 0)
        burst_delay--;
      else begin
        while (burst.size() > 0)
          desc_queue.push_back(burst.pop_front());
        burst_at = -1;
      end
    end
    if (desc_current == null && desc_queue.size() > 0) begin
      desc_current = desc_queue.pop_front();
      desc_beat = 0;
    end
    desc_valid = (desc_current != null);
    desc_data = (desc_current != null) ? desc_current.beat(desc_beat) : '0;

    case (egress_mode)
      0: egress_tready = 1'b1;
      1: begin
        egress_random = mix64(egress_random);
        egress_tready = (egress_random % 100) < 64'(egress_ready_pct);
      end
      default: egress_tready = 1'b0;
    endcase
  endfunction

  function automatic void core_sample();
    s_in_valid = ingress_tvalid;
    s_in_ready = ingress_tready;
    s_d_valid = desc_valid;
    s_d_ready = desc_ready;
    s_e_valid = egress_tvalid;
    s_e_ready = egress_tready;
    s_e_last = egress_tlast;
    s_e_user = egress_tuser;
    s_e_data = egress_tdata;
  endfunction

  // drop what the core lost, as the host would
  function automatic void core_reset_seen();
    model.reset_core();
    desc_queue.delete();
    burst.delete();
    burst_at = -1;
    egress_current = null;
    egress_stray = 1'b0;
    egress_order.delete();
    egress_parked = 0;
    desc_current = null;
    desc_beat = 0;
  endfunction

  function automatic void egress_accept();
    if (egress_stray) begin
      if (s_e_last)
        egress_stray = 1'b0;
      return;
    end
    if (egress_current == null) begin
      egress_current = model.egress_find(int'(s_e_user));
      egress_index = 0;
      egress_task_bad = 1'b0;
      if (egress_current == null) begin
        fail($sformatf("egress word with tag %0d, which no dispatched egress task carries (data %h)",
                       s_e_user, s_e_data));
        egress_stray = !s_e_last;
        return;
      end
      egress_current.first_cycle = core_cycle;
      egress_order.push_back(int'(s_e_user));
      if (model.trace)
        $display("TRACE %0.3f ns cycle %0d egress tag %0d starts (buffer %0d generation %0d)", $realtime, core_cycle,
                 s_e_user, egress_current.in_id, egress_current.in_gen);
    end else if (int'(s_e_user) != egress_current.tag)
      fail($sformatf("egress_tuser changed from %0d to %0d inside a task", egress_current.tag, s_e_user));

    if (egress_index < egress_current.words.size()) begin
      if (!egress_current.known[egress_index]) begin
        if (!egress_task_bad)
          fail($sformatf("egress tag %0d word %0d: the model holds no value for it (bench error)",
                         egress_current.tag, egress_index));
        egress_task_bad = 1'b1;
      end else if (s_e_data !== egress_current.words[egress_index]) begin
        if (!egress_task_bad)
          fail($sformatf("egress tag %0d (buffer %0d generation %0d) word %0d: expected %h, seen %h",
                         egress_current.tag, egress_current.in_id, egress_current.in_gen, egress_index,
                         egress_current.words[egress_index], s_e_data));
        egress_task_bad = 1'b1;
      end
    end
    egress_index++;
    egress_words++;
    if (s_e_last != (egress_index == egress_current.words.size()))
      fail($sformatf("egress tag %0d: egress_tlast is %0d on word %0d of %0d", egress_current.tag,
                     s_e_last, egress_index - 1, egress_current.words.size()));
    if (s_e_last || egress_index >= egress_current.words.size()) begin
      egress_current.last_cycle = core_cycle;
      egress_tasks++;
      if (model.trace)
        $display("TRACE %0.3f ns cycle %0d egress tag %0d ends", $realtime, core_cycle, egress_current.tag);
      model.egress_done(egress_current);
      egress_current = null;
      egress_stray = !s_e_last;
    end
  endfunction

  function automatic void core_commit();
    // ingress
    ingress_taken = s_in_valid && s_in_ready;
    if (s_in_valid && s_in_ready) begin
      int completed;
      completed = model.segments_completed;
      model.ingress_beat(beat_antenna, beat_last, beat_data);
      if (model.segments_completed != completed)
        segment_end_cycle.push_back(core_cycle);
      beats_sent++;
      if (beat_last) begin
        frames_sent++;
        pattern_pos = 0;
      end else
        pattern_pos++;
      beat_valid = 1'b0;
    end

    // descriptors
    if (s_d_valid && s_d_ready) begin
      desc_beat++;
      if (desc_beat == desc_current.beats()) begin
        desc_current.accept_cycle = core_cycle;
        desc_current.result = model.submit(desc_current);
        if (model.trace)
          $display("TRACE %0.3f ns cycle %0d descriptor %h %h taken, result %0d", $realtime, core_cycle,
                   desc_current.beat0, desc_current.beat1, desc_current.result);
        case (desc_current.result)
          SUBMIT_TAKEN:   submitted_taken++;
          SUBMIT_INVALID: submitted_invalid++;
          default:        submitted_stale++;
        endcase
        desc_current = null;
      end
    end

    // egress
    if (started && s_e_valid && s_e_ready)
      egress_accept();
    if (started && p_e_valid && !p_e_ready && p_in_ready && s_in_ready) begin
      if (!s_e_valid)
        fail("egress_tvalid fell before its word was accepted");
      else if (s_e_data !== p_e_data || s_e_last !== p_e_last || s_e_user !== p_e_user)
        fail($sformatf("egress word changed under back-pressure: %h/%0d/%0d became %h/%0d/%0d",
                       p_e_data, p_e_last, p_e_user, s_e_data, s_e_last, s_e_user));
    end

    // port state checks
    if (ready_check && !reset_track && s_in_ready !== 1'b1) begin
      if (!ready_fault)
        fail("ingress_tready is low outside core reset");
      ready_fault = 1'b1;
    end else
      ready_fault = 1'b0;
    if (low_check && (s_in_ready !== 1'b0 || s_d_ready !== 1'b0 || s_e_valid !== 1'b0)) begin
      if (!low_fault)
        fail($sformatf("core reset: ingress_tready %b, desc_ready %b, egress_tvalid %b, all must be low",
                       s_in_ready, s_d_ready, s_e_valid));
      low_fault = 1'b1;
    end
    if (s_in_ready !== 1'b1)
      core_reset_cycles++;

    // core reset seen at the ports, and the first cycle after it
    if (reset_track) begin
      if (!in_core_reset && s_in_ready !== 1'b1) begin
        in_core_reset = 1'b1;
        core_resets++;
        core_reset_seen();
        if (probe != null)
          desc_queue.push_back(probe);
      end else if (in_core_reset && s_in_ready === 1'b1) begin
        in_core_reset = 1'b0;
        first_ready_cycle = core_cycle;
        if (s_d_ready !== 1'b1)
          fail("first cycle after core reset: ingress_tready high but desc_ready low");
        if (s_in_valid && !ingress_taken)
          fail("first cycle after core reset: the ingress beat offered was not accepted");
        if (probe != null && (desc_current != probe || desc_beat != 1))
          fail("first cycle after core reset: the descriptor beat offered was not accepted");
        probe = null;
      end else if (in_core_reset && (s_d_ready !== 1'b0 || s_e_valid !== 1'b0)) begin
        if (!low_fault)
          fail($sformatf("core reset: desc_ready %b, egress_tvalid %b with ingress_tready low",
                         s_d_ready, s_e_valid));
        low_fault = 1'b1;
      end
    end

    while (model.notes.size() > 0)
      fail(model.notes.pop_front());

    p_e_valid = s_e_valid;
    p_e_ready = s_e_ready;
    p_e_last = s_e_last;
    p_e_user = s_e_user;
    p_e_data = s_e_data;
    p_in_ready = s_in_ready;
  endfunction

  always begin : core_agent
    @(negedge core_clk_out);
    core_drive();
    #0.001;
    core_sample();
    @(posedge core_clk_out);
    core_cycle++;
    core_commit();
    ->core_tick;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  int apb_wait_limit;
  bit apb_abort;
  int apb_last_waits;
  int reserved_reads;
  bit map_read[1024];

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] rdata, output bit slverr, output bit done);
    int waits;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    done = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    forever begin
      #1;
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        done = 1'b1;
        break;
      end
      if (waits >= apb_wait_limit || apb_abort)
        break;
      @(negedge apb_clk);
      waits++;
    end
    apb_last_waits = waits;
    if (done && !slverr && !write)
      check_reserved(address, rdata);
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Every successful read of a listed register is checked here, whatever the
  // caller then compares, so that no mask or direct transfer skips them.
  function automatic void check_reserved(logic [11:0] address, logic [31:0] value);
    logic [31:0] reserved;
    if (register_fields(address) == 0)
      return;
    reserved = ~register_fields(address);
    reserved_reads++;
    map_read[address[11:2]] = 1'b1;
    if ((value & reserved) !== 32'h0)
      fail($sformatf("%s (0x%03h) read %h, its reserved bits %h must read 0", register_name(address), address,
                     value, reserved));
  endfunction

  // every listed register, array elements included
  task automatic read_map(string what);
    logic [31:0] value;
    bit slverr;
    bit done;
    for (int index = 0; index < 1024; index++) begin
      logic [11:0] address;
      address = 12'(4 * index);
      if (register_fields(address) == 0)
        continue;
      apb_transfer(1'b0, address, '0, value, slverr, done);
      register_checks++;
      if (!done || slverr)
        fail($sformatf("%s: read of %s (0x%03h) ended with apb_pready %0d, apb_pslverr %0d", what,
                       register_name(address), address, done, slverr));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit slverr;
    bit done;
    apb_transfer(1'b0, address, '0, value, slverr, done);
    if (!done)
      fail($sformatf("APB read of 0x%03h got no apb_pready", address));
    else if (slverr)
      fail($sformatf("APB read of 0x%03h ended with apb_pslverr", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit slverr;
    bit done;
    apb_transfer(1'b1, address, value, unused, slverr, done);
    if (!done)
      fail($sformatf("APB write of 0x%03h got no apb_pready", address));
    else if (slverr)
      fail($sformatf("APB write of 0x%03h ended with apb_pslverr", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(address, value);
    register_checks++;
    if (((value ^ expected) & mask) != 0)
      fail($sformatf("%s (0x%03h): expected %h under mask %h, read %h", what, address, expected, mask, value));
  endtask

  // a refused access: apb_pslverr, reads 0
  task automatic reg_expect_error(input bit write, input logic [11:0] address, input string what);
    logic [31:0] value;
    bit slverr;
    bit done;
    apb_transfer(write, address, 32'hffff_ffff, value, slverr, done);
    register_checks++;
    if (!done)
      fail($sformatf("%s: access to 0x%03h got no apb_pready", what, address));
    else begin
      if (!slverr)
        fail($sformatf("%s: access to 0x%03h ended without apb_pslverr", what, address));
      if (!write && value != 0)
        fail($sformatf("%s: refused read of 0x%03h returned %h, not 0", what, address, value));
    end
  endtask

  // ==========================================================================
  // Bench tasks
  // ==========================================================================

  task automatic wait_ticks(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_sent(int limit);
    int n;
    n = 0;
    while ((desc_queue.size() > 0 || desc_current != null || burst.size() > 0) && n < limit) begin
      @(core_tick);
      n++;
    end
    if (n >= limit)
      fail($sformatf("descriptor port: %0d descriptors still unsent after %0d cycles",
                     desc_queue.size() + (desc_current != null) + burst.size(), limit));
  endtask

  task automatic wait_egress(int limit);
    int n;
    wait_sent(limit);
    n = 0;
    while ((model.egress_waiting() > egress_parked || egress_current != null) && n < limit) begin
      @(core_tick);
      n++;
    end
    if (n >= limit)
      fail($sformatf("%0d egress tasks still outstanding after %0d cycles", model.egress_waiting() - egress_parked,
                     limit));
  endtask

  task automatic wait_segments(int count, int limit);
    int n;
    n = 0;
    while (model.segments_completed < count && n < limit) begin
      @(core_tick);
      n++;
    end
    if (n >= limit)
      fail($sformatf("segment %0d did not complete within %0d cycles", count - 1, limit));
  endtask

  task automatic wait_frames(longint count);
    longint target;
    target = frames_sent + count;
    while (frames_sent < target)
      @(core_tick);
  endtask

  task automatic send(bba_desc d);
    desc_queue.push_back(d);
  endtask

  // finish the frame on the port and stop offering beats
  task automatic ingress_hold();
    ingress_pause = 1'b1;
    while (beat_valid || (ingress_run && pattern_pos != 0))
      @(core_tick);
    ingress_run = 1'b0;
    ingress_pause = 1'b0;
  endtask

  task automatic ingress_start(int pattern[$]);
    frame_pattern = pattern;
    pattern_pos = 0;
    ingress_pause = 1'b0;
    ingress_run = 1'b1;
  endtask

  function automatic void pattern_range(ref int pattern[$], input int first, input int count);
    pattern.delete();
    for (int a = first; a < first + count; a++)
      pattern.push_back(a);
  endfunction

  task automatic ring_config(int antenna, int first, int length, int consumers);
    logic [15:0] value;
    value = {4'(consumers), 3'b000, 3'(length - 1), 6'(first)};
    reg_write(REG_RING_CFG + 12'(4 * antenna), {16'h0, value});
    model.write_ring_cfg(antenna, value);
  endtask

  task automatic set_enables(logic [15:0] mask);
    reg_write(REG_INGRESS_CTRL, {16'h0, mask});
    model.write_ingress_ctrl(mask);
  endtask

  task automatic check_buffer(int id, string what);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    reg_read(REG_BUFFER_STATE + 12'(4 * id), value);
    register_checks++;
    expected = model.buffer_state_word(id);
    mask = model.buffer_state_mask(id);
    if (((value ^ expected) & mask) != 0)
      fail($sformatf("%s: BUFFER_STATE[%0d] read %h (state %0d, generation %0d, count %0d, segment %0d), expected state %0d, generation %0d, count %0d%s",
                     what, id, value, value[1:0], value[8:2], value[12:9], value[31:16],
                     expected[1:0], expected[8:2], expected[12:9],
                     mask[16] ? $sformatf(", segment %0d", expected[31:16]) : ""));
  endtask

  // for buffers whose last writer may still be running
  task automatic check_buffer_settled(int id, int tries, string what);
    logic [31:0] value;
    for (int i = 0; i < tries; i++) begin
      reg_read(REG_BUFFER_STATE + 12'(4 * id), value);
      if (((value ^ model.buffer_state_word(id)) & model.buffer_state_mask(id)) == 0)
        return;
      wait_ticks(50);
    end
    check_buffer(id, what);
  endtask

  // stale discards may or may not count in DESC_ERROR[31:16]
  task automatic check_errors(string what);
    logic [31:0] value;
    reg_expect(REG_SCHED_ERROR, {30'h0, model.stale, model.underflow}, 32'h3, {what, ": SCHED_ERROR"});
    reg_read(REG_DESC_ERROR, value);
    register_checks++;
    if (value[4:0] != model.desc_error ||
        (int'(value[31:16]) != model.desc_discards &&
         int'(value[31:16]) != model.desc_discards + model.stale_discards))
      fail($sformatf("%s: DESC_ERROR read %h, expected bits %h and a count of %0d (or %0d with stale discards)",
                     what, value, model.desc_error, model.desc_discards,
                     model.desc_discards + model.stale_discards));
  endtask

  task automatic check_table(string what);
    reg_expect(REG_TABLE_STATUS, 32'(model.pending_entries()), 32'h3f, {what, ": TABLE_STATUS"});
  endtask

  task automatic check_counts(string what);
    reg_expect(REG_SEGMENT_COUNT, 32'(model.segment_count), 32'hffff_ffff, {what, ": SEGMENT_COUNT"});
    reg_expect(REG_DROP_COUNT, 32'(model.drop_count), 32'hffff_ffff, {what, ": DROP_COUNT"});
  endtask

  function automatic void expect_order(int first_tag, int second_tag, string what);
    int a;
    int b;
    a = -1;
    b = -1;
    foreach (egress_order[i]) begin
      if (egress_order[i] == first_tag && a < 0) a = i;
      if (egress_order[i] == second_tag && b < 0) b = i;
    end
    if (a < 0 || b < 0)
      fail($sformatf("%s: egress tags %0d and %0d not both seen", what, first_tag, second_tag));
    else if (a > b)
      fail($sformatf("%s: egress tag %0d left after tag %0d", what, first_tag, second_tag));
  endfunction

  // coefficient sets
  function automatic void random_coefs(ref word_t words[$], input int unit, input int first,
                                       input int count, input int amplitude);
    words.delete();
    for (int i = 0; i < count; i++)
      words.push_back(coef_random(unit, first + i, amplitude));
  endfunction

  task automatic load_coefs(int unit, int base, int count, int amplitude, int salt);
    word_t words[$];
    random_coefs(words, unit + 8 * salt, base, count, amplitude);
    send(coef_load_desc(unit, base, words));
  endtask

  task automatic load_words(int unit, int base, word_t words[$]);
    send(coef_load_desc(unit, base, words));
  endtask

  // one set in every unit, for tasks that may run anywhere
  task automatic load_common(int base, int count, int amplitude);
    word_t words[$];
    random_coefs(words, 77, base, count, amplitude);
    for (int u = 0; u < 8; u++)
      send(coef_load_desc(u, base, words));
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  int watchdog_us;

  initial begin : watchdog
    watchdog_us = 500;
    #1;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    while ($realtime < real'(watchdog_us) * 1000.0)
      #1000;
    fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  task automatic wait_core_up(int limit_us, string what);
    logic [31:0] value;
    real start;
    start = $realtime;
    value = '0;
    while ($realtime - start < real'(limit_us) * 1000.0) begin
      reg_read(REG_PLL_STATUS, value);
      if (value[1:0] == 2'b01)
        break;
    end
    if (value[1:0] != 2'b01)
      fail($sformatf("%s: PLL_STATUS %h, PLL not locked or core still in reset after %0d us",
                     what, value, limit_us));
    repeat (4) @(core_tick);
    while (s_in_ready !== 1'b1 && $realtime - start < real'(limit_us) * 1000.0)
      @(core_tick);
  endtask

  task automatic bring_up();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #92;
    apb_rst_n = 1'b1;
    #31;
    rst_n = 1'b1;
    wait_core_up(100, "bring-up");
    if (s_in_ready !== 1'b1)
      fail("bring-up: ingress_tready never rose");
    if (s_d_ready !== 1'b1)
      fail("bring-up: desc_ready is low with an empty table");
    ready_check = 1'b1;
    started = 1'b1;
    reg_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID");
    reg_expect(REG_PLL_CTRL, PLL_CTRL_DEFAULT, 32'h1ff, "PLL_CTRL after power-up");
    reg_write(REG_RESET_STATUS, 32'h7);
    reg_expect(REG_RESET_STATUS, 32'h0, 32'h7, "RESET_STATUS after clearing");
    check_errors("after power-up");
    check_table("after power-up");
  endtask

  // ==========================================================================
  // Scheduler cases
  // ==========================================================================
  //
  // Each case of the scheduler models starts from a core reset, so that
  // buffers 8 and 16 are free at generation 0 as the case states. Set A is
  // the common coefficient set; a case's coef_load carries set B.

  task automatic case_reset(string name, bit all_units);
    word_t words[$];
    info({"case ", name});
    ingress_hold();
    ready_check = 1'b0;
    @(negedge core_clk_out);
    rst_n = 1'b0;
    wait_ticks(4);
    core_reset_seen();

    // the APB side sees the reset before it ends, so no core access is refused later
    for (int i = 0; i < 20; i++) begin
      logic [31:0] status;
      reg_read(REG_PLL_STATUS, status);
      if (status[1])
        break;
    end
    @(negedge core_clk_out);
    rst_n = 1'b1;
    wait_core_up(20, name);
    ready_check = 1'b1;
    random_coefs(words, 77, 0, 8, 9000);
    for (int u = 0; u < (all_units ? 8 : 2); u++)
      send(coef_load_desc(u, 0, words));
  endtask

  // rings of buffer 0 (antenna 0) and, with two antennas, buffer 1
  task automatic case_rings(int antennas, int first_length, int consumers0, int consumers1);
    ring_config(0, 0, first_length, consumers0);
    if (antennas > 1)
      ring_config(1, 1, 1, consumers1);
    set_enables(antennas > 1 ? 16'h0003 : 16'h0001);
  endtask

  // a short mac (16 words, 2 products) or a long one (128 words, 8 products)
  function automatic bba_desc case_mac(int target, int in_id, int in_gen, int out_id, int out_gen,
                                       int consumers, bit long_block);
    return mac_desc(target, consumers, out_id, out_gen, in_id, in_gen, 15, 0, long_block ? 127 : 15, 0,
                    long_block ? 7 : 1, long_block ? 1 : 0, 1, 1, 0);
  endfunction

  function automatic bba_desc case_egress(int in_id, int in_gen, int tag);
    return egress_desc(in_id, in_gen, 0, 15, tag);
  endfunction

  // one segment of frames, then quiet
  task automatic case_segment(int pattern[$]);
    int done;
    done = model.segments_completed;
    ingress_start(pattern);
    wait_segments(done + 1, 2000);
    ingress_hold();
  endtask

  task automatic case_end(string name);
    wait_egress(6000);
    check_errors(name);
    check_table(name);
  endtask

  task automatic case_coef_load_order();
    word_t words[$];
    bba_desc load;
    int ends;
    case_reset("sched_coef_load_order", 1'b1);
    case_rings(1, 1, 2, 0);
    random_coefs(words, 200, 0, 8, 9000);
    load = coef_load_desc(0, 0, words);
    send(mac_desc(8, 2, 8, 1, 0, 1, 15, 0, 63, 0, 3, 1, 1, 1, 0));
    send(load);
    send(case_mac(0, 0, 1, 16, 1, 1, 1'b0));
    send(case_egress(8, 1, 1));
    send(case_egress(8, 1, 2));
    send(case_egress(16, 1, 3));
    ends = segment_end_cycle.size();
    case_segment('{0});
    case_end("sched_coef_load_order");
    if (load.accept_cycle <= segment_end_cycle[ends])
      fail($sformatf("sched_coef_load_order: coef_load taken at cycle %0d, before the segment ended at %0d",
                     load.accept_cycle, segment_end_cycle[ends]));
  endtask

  task automatic case_completion_generation_match();
    case_reset("sched_completion_generation_match", 1'b0);
    case_rings(1, 1, 2, 0);
    send(case_mac(1, 0, 1, 16, 1, 1, 1'b0));
    send(case_mac(1, 0, 1, 8, 1, 1, 1'b0));
    send(case_egress(16, 1, 3));
    send(case_mac(0, 8, 1, 16, 2, 1, 1'b0));
    send(case_egress(16, 2, 5));
    case_segment('{0});
    case_end("sched_completion_generation_match");
    expect_order(3, 5, "sched_completion_generation_match");
  endtask

  task automatic case_host_order();
    word_t words[$];
    case_reset("sched_host_order, submitted out of rule", 1'b1);
    case_rings(1, 1, 2, 0);
    random_coefs(words, 200, 0, 8, 9000);
    send(case_mac(8, 0, 1, 16, 1, 1, 1'b0));
    send(case_mac(0, 0, 1, 16, 2, 1, 1'b0));
    send(coef_load_desc(0, 0, words));
    send(case_egress(16, 1, 4));
    send(case_egress(16, 2, 5));
    case_segment('{0});
    wait_ticks(1500);
    if (desc_queue.size() == 0 && desc_current == null)
      fail("sched_host_order: every descriptor was taken, the coef_load should wait for ever");
    if (s_d_ready !== 1'b0)
      fail("sched_host_order: desc_ready is high while the coef_load waits");
    if (egress_order.size() != 0)
      fail("sched_host_order: egress ran although descriptor 4 is behind the waiting coef_load");
    reg_expect(REG_SCHED_ERROR, 32'h0, 32'h3, "sched_host_order: SCHED_ERROR in the stall");
    reg_expect(REG_DESC_ERROR, 32'h0, 32'hffff_001f, "sched_host_order: DESC_ERROR in the stall");

    case_reset("sched_host_order, in rule order", 1'b1);
    case_rings(1, 1, 2, 0);
    send(case_mac(8, 0, 1, 16, 1, 1, 1'b0));
    send(case_egress(16, 1, 4));
    send(case_mac(0, 0, 1, 16, 2, 1, 1'b0));
    send(coef_load_desc(0, 0, words));
    send(case_egress(16, 2, 5));
    case_segment('{0});
    case_end("sched_host_order");
  endtask

  task automatic case_output_generation();
    case_reset("sched_output_generation", 1'b0);
    case_rings(1, 1, 2, 0);
    send(case_mac(0, 0, 1, 16, 1, 1, 1'b1));
    send(case_mac(0, 16, 1, 8, 1, 1, 1'b0));
    send(case_egress(8, 1, 3));
    send(case_mac(1, 0, 1, 8, 2, 1, 1'b0));
    send(case_egress(8, 2, 5));
    case_segment('{0});
    case_end("sched_output_generation");
    expect_order(3, 5, "sched_output_generation");
  endtask

  task automatic case_output_generation_cycle();
    case_reset("sched_output_generation_cycle", 1'b0);
    case_rings(2, 1, 1, 1);
    send(case_mac(0, 0, 1, 8, 1, 2, 1'b0));
    send(case_mac(0, 8, 1, 16, 1, 1, 1'b0));
    send(case_egress(16, 1, 3));
    send(case_mac(0, 1, 1, 16, 2, 1, 1'b0));
    send(case_egress(8, 1, 5));
    send(case_egress(16, 2, 6));
    case_segment('{0, 1});
    case_end("sched_output_generation_cycle");
    expect_order(3, 6, "sched_output_generation_cycle");
  endtask

  task automatic case_ready_order_cycle();
    case_reset("sched_ready_order_cycle", 1'b0);
    case_rings(2, 1, 1, 1);
    send(case_mac(0, 0, 1, 8, 1, 1, 1'b0));
    send(case_mac(0, 1, 1, 16, 1, 1, 1'b1));
    send(case_egress(16, 1, 3));
    send(case_mac(0, 8, 1, 16, 2, 1, 1'b0));
    send(case_egress(16, 2, 5));
    case_segment('{0, 1});
    case_end("sched_ready_order_cycle");
    expect_order(3, 5, "sched_ready_order_cycle");
  endtask

  task automatic case_ready_order_reuse();
    case_reset("sched_ready_order_reuse", 1'b0);
    case_rings(1, 1, 2, 0);
    send(case_mac(0, 0, 1, 16, 1, 1, 1'b0));
    send(case_mac(0, 16, 1, 8, 1, 1, 1'b0));
    send(case_mac(0, 0, 1, 16, 2, 1, 1'b0));
    send(case_egress(8, 1, 4));
    send(case_egress(16, 2, 5));
    case_segment('{0});
    case_end("sched_ready_order_reuse");
  endtask

  // the segment that starts while both tasks read buffer 0 is dropped
  task automatic case_release_at_done();
    int pattern[$];
    case_reset("sched_release_at_done", 1'b0);
    case_rings(1, 1, 2, 0);
    send(case_mac(0, 0, 1, 16, 1, 2, 1'b1));
    send(case_mac(1, 0, 1, 8, 1, 1, 1'b1));
    send(case_egress(16, 1, 3));
    send(case_egress(16, 1, 4));
    send(case_egress(8, 1, 5));
    pattern = '{0};
    case_segment(pattern);
    model.held[0] = 1'b1;
    wait_ticks(60);
    ingress_start(pattern);
    while (model.boundaries < 2)
      @(core_tick);
    ingress_hold();
    if (!model.last_boundary_dropped)
      fail("bench error: the model wrote the segment started under running tasks");
    wait_egress(6000);
    model.held[0] = 1'b0;
    case_segment(pattern);
    check_counts("sched_release_at_done");
    check_buffer(0, "sched_release_at_done: next fill after both tasks are done");
    check_errors("sched_release_at_done");
  endtask

  task automatic case_sticky_decrement_at_zero();
    case_reset("sched_sticky_decrement_at_zero, all ahead", 1'b0);
    case_rings(1, 1, 2, 0);
    send(case_mac(0, 0, 1, 16, 1, 2, 1'b0));
    send(case_egress(0, 1, 2));
    send(case_egress(0, 1, 3));
    send(case_egress(16, 1, 4));
    send(case_egress(16, 1, 5));
    case_segment('{0});
    wait_egress(4000);
    reg_expect(REG_SCHED_ERROR, 32'h1, 32'h3, "sched_sticky_decrement_at_zero: UNDERFLOW");
    case_end("sched_sticky_decrement_at_zero");

    case_reset("sched_sticky_decrement_at_zero, third consumer late", 1'b0);
    case_rings(1, 1, 2, 0);
    send(case_mac(0, 0, 1, 16, 1, 2, 1'b0));
    send(case_egress(0, 1, 2));
    send(case_egress(16, 1, 4));
    send(case_egress(16, 1, 5));
    case_segment('{0});
    wait_egress(4000);
    send(case_egress(0, 1, 3));
    wait_sent(200);
    reg_expect(REG_SCHED_ERROR, 32'h2, 32'h3, "sched_sticky_decrement_at_zero: STALE for the late consumer");
    case_end("sched_sticky_decrement_at_zero");
  endtask

  task automatic case_sticky_stale_generation();
    bba_desc late;
    case_reset("sched_sticky_stale_generation", 1'b1);
    case_rings(1, 1, 2, 0);
    send(case_mac(8, 0, 1, 16, 1, 1, 1'b0));
    send(combine_desc(0, 1, 8, 1, 2, 0, 1, 16, 1, 62, 0, 61, 0, 15, 0, 15, 0));
    send(case_mac(0, 8, 1, 16, 2, 1, 1'b0));
    send(case_egress(16, 2, 4));
    case_segment('{0});
    wait_egress(4000);
    late = case_egress(16, 1, 5);
    send(late);
    wait_sent(200);
    if (late.result != SUBMIT_STALE)
      fail("bench error: the model takes the consumer of the overwritten fill");
    reg_expect(REG_SCHED_ERROR, 32'h2, 32'h3, "sched_sticky_stale_generation: STALE");
    case_end("sched_sticky_stale_generation");
  endtask

  // second beat of the burst's first descriptor taken 'offset' cycles after the beat 'last'
  function automatic void arm_burst(longint last, int offset);
    burst_at = (offset <= 1) ? last + offset - 1 : last + 1;
    burst_delay = (offset <= 1) ? 0 : offset - 2;
  endfunction

  // descriptor 3 inserted at each cycle offset from the last beat of the segment
  task automatic case_insert_sweep(string name, int first, int last, int step, bit second_consumer);
    for (int offset = first; offset <= last; offset += step) begin
      longint base;
      case_reset($sformatf("%s, insertion %0d cycles from the segment end", name, offset), 1'b0);
      case_rings(2, 1, 1, 1);
      send(case_mac(0, 0, 1, 8, 1, 1, 1'b0));
      send(case_mac(1, 8, 1, 16, 1, second_consumer ? 2 : 1, 1'b0));
      wait_sent(500);
      base = beats_sent;
      burst.push_back(combine_desc(0, 1, 8, 2, 2, 1, 1, 16, 1, 62, 0, 61, 0, 15, 0, 15, 0));
      burst.push_back(case_egress(8, 2, 4));
      if (second_consumer)
        burst.push_back(case_egress(16, 1, 5));
      arm_burst(base + 2 + 256 - 1, offset);
      case_segment('{0, 1});
      case_end(name);
    end
  endtask

  // descriptor 3 inserted around the done of descriptor 1 and the end of the second segment
  task automatic case_single_input_sweep();
    for (int length = 88; length <= 112; length += 12)
      for (int offset = -2; offset <= 8; offset += 5) begin
        longint base;
        case_reset($sformatf("sched_single_input_counted_once, %0d-word task, insertion %0d", length, offset), 1'b0);
        ring_config(0, 0, 2, 1);
        set_enables(16'h0001);
        send(mac_desc(1, 2, 16, 1, 0, 1, 15, 0, length - 1, 0, 0, 1, 1, 1, 0));
        send(mac_desc(1, 1, 8, 1, 16, 1, 15, 0, 15, 0, 1, 1, 1, 1, 0));
        wait_sent(500);
        base = beats_sent;
        burst.push_back(case_egress(16, 1, 3));
        burst.push_back(case_egress(8, 1, 4));
        burst.push_back(case_egress(1, 1, 5));
        arm_burst(base + 1 + 256 - 1, offset);
        ingress_start('{0});
        wait_segments(2, 2000);
        ingress_hold();
        case_end("sched_single_input_counted_once");
      end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  //
  // Each antenna has a ring of three buffers, each fill is read by two mac
  // tasks, and each unit gets four 640-cycle tasks per 2048-cycle segment,
  // so the work runs ahead of the data and the unit queues stay full.

  task automatic run_workload();
    int pattern[$];
    int out_gen[64];
    int tag;
    logic [31:0] macs[8];
    logic [31:0] busy[8];
    real lowest;
    int lowest_unit;
    longint expected_macs;
    logic [31:0] drops;

    data_mode = 0;
    for (int a = 0; a < 16; a++)
      ring_config(a, (a / 2) * 8 + (a % 2) * 3, 3, 2);

    // ingress first, so that the coefficient loads meet full-rate traffic
    set_enables(16'hffff);
    pattern_range(pattern, 0, 16);
    ingress_start(pattern);

    for (int u = 0; u < 8; u++)
      load_coefs(u, 0, 16, 12000, 0);
    wait_sent(2000);
    for (int u = 0; u < 8; u++) begin
      reg_write(REG_UNIT_BUSY + 12'(4 * u), 32'h0);
      reg_write(REG_UNIT_MACS + 12'(4 * u), 32'h0);
    end
    reg_expect(REG_UNIT_MACS + 12'(4 * 3), 32'h0, 32'hffff_ffff, "UNIT_MACS[3] after clearing");

    foreach (out_gen[i])
      out_gen[i] = 0;
    tag = 0;
    for (int k = 0; k < 3; k++)
      for (int i = 0; i < 4; i++)
        for (int u = 0; u < 8; u++) begin
          int antenna;
          int in_id;
          int out_id;
          antenna = 2 * ((u + 1) % 8) + (i % 2);
          in_id = (antenna / 2) * 8 + (antenna % 2) * 3 + k;
          out_id = u * 8 + 6 + (i % 2);
          out_gen[out_id]++;
          send(mac_desc(u, 1, out_id, out_gen[out_id], in_id, 1, 15, (k * 13 + i * 32) % 128, 79,
                        (i / 2) * 8, 7, 1, 1, 1, 8));
          send(egress_desc(out_id, out_gen[out_id], (i * 17 + k * 5 + u) % 76, 3, tag));
          tag++;
        end

    fork
      begin
        wait_segments(5, 14000);
        ingress_hold();
      end
    join_none

    // whole map while the units run and the table holds their tasks
    wait_segments(1, 6000);
    read_map("workload, in traffic");
    wait_egress(14000);
    info($sformatf("workload: %0d segments written, last egress at core cycle %0d", model.segments_completed,
                   core_cycle));

    expected_macs = 12 * 80 * 8 * 2;
    lowest = 1000.0;
    lowest_unit = 0;
    for (int u = 0; u < 8; u++) begin
      reg_read(REG_UNIT_MACS + 12'(4 * u), macs[u]);
      reg_read(REG_UNIT_BUSY + 12'(4 * u), busy[u]);
      if (longint'(macs[u]) != expected_macs || model.unit_macs[u] != expected_macs)
        fail($sformatf("UNIT_MACS[%0d] read %0d, the workload dispatched %0d", u, macs[u], expected_macs));
      if (busy[u] == 0 || longint'(busy[u]) * 2 < longint'(macs[u]))
        fail($sformatf("UNIT_BUSY[%0d] read %0d, fewer than UNIT_MACS/2 = %0d", u, busy[u], macs[u] / 2));
      else if (100.0 * real'(macs[u]) / (2.0 * real'(busy[u])) < lowest) begin
        lowest = 100.0 * real'(macs[u]) / (2.0 * real'(busy[u]));
        lowest_unit = u;
      end
      info($sformatf("unit %0d: UNIT_MACS %0d, UNIT_BUSY %0d", u, macs[u], busy[u]));
    end
    if (lowest < 1000.0) begin
      info($sformatf("lowest rate on unit %0d", lowest_unit));
      $display("FIGURE mac_rate_pct %0.2f", lowest);
    end

    // clearing units 0, 1, 4 and 5 leaves the other counters as they were
    for (int u = 0; u < 8; u++)
      if (u % 4 < 2)
        reg_write(REG_UNIT_MACS + 12'(4 * u), 32'h0);
    for (int u = 0; u < 8; u++)
      reg_expect(REG_UNIT_MACS + 12'(4 * u), (u % 4 < 2) ? 32'h0 : macs[u], 32'hffff_ffff,
                 $sformatf("UNIT_MACS[%0d] after clearing units 0, 1, 4 and 5", u));
    reg_read(REG_DROP_COUNT, drops);
    if (drops != 0)
      info($sformatf("workload: %0d segments dropped, the units fell behind the ingress", drops));
    check_errors("workload");
    check_table("workload");
  endtask

  // ==========================================================================
  // Run: kernels
  // ==========================================================================

  int kernel_tag;

  task automatic kernel_task(bba_desc d, int out_id, int words);
    send(d);
    send(egress_desc(out_id, 1, 0, words - 1, kernel_tag));
    kernel_tag++;
  endtask

  task automatic run_kernels();
    int pattern[$];
    word_t words[$];
    logic [31:0] value;
    longint total;
    int kernel_ids[] = '{0, 1, 9, 10, 18, 19, 27, 28, 32, 44, 51};

    // sources: two fills of each of antennas 0 to 3, read by at most 15 tasks
    data_mode = 1;
    ring_config(0, 0, 2, 15);
    ring_config(1, 9, 2, 15);
    ring_config(2, 18, 2, 15);
    ring_config(3, 27, 2, 15);
    reg_expect(REG_RING_CFG + 12'(4 * 2), model.ring_cfg_word(2), 32'hffff_ffff, "RING_CFG[2]");

    // full loads first, then the common set over addresses 0 to 31
    load_coefs(1, 100, 256, 0, 1);
    load_coefs(5, 0, 256, 0, 1);
    for (int u = 0; u < 8; u++) begin
      random_coefs(words, 99, 0, 32, 0);
      load_words(u, 0, words);
    end
    words = '{lanes(-32768, -32768, 32767, -32768), lanes(32767, -32768, -32768, 32767),
              lanes(-32768, 32767, 32767, 32767), lanes(32767, 32767, -32768, -32768),
              lanes(1, 0, 0, 1), lanes(0, 1, -1, 0), lanes(-1, 0, 1, 0), lanes(-32768, 0, 0, -32768)};
    load_words(2, 64, words);
    words = '{lanes(1, 0, -1, 0), lanes(-1, 0, 1, 0), lanes(0, 1, 0, -1), lanes(0, -1, 0, 1),
              lanes(1, 1, 1, -1), lanes(1, -1, -1, 1), lanes(-1, 1, 1, 1), lanes(-1, -1, -1, -1)};
    load_words(3, 40, words);
    load_coefs(3, 254, 2, 0, 2);
    load_coefs(4, 255, 1, 0, 2);

    // mac
    kernel_tag = 1;
    kernel_task(mac_desc(0, 1, 32, 1, 0, 1, 15, 5, 127, 0, 7, 1, 1, 1, 0), 32, 128);
    kernel_task(mac_desc(1, 1, 33, 1, 9, 1, 20, 0, 3, 100, 127, 1, 3, 1, 0), 33, 4);
    kernel_task(mac_desc(2, 1, 34, 1, 10, 1, 0, 0, 15, 64, 1, 1, 2, 1, 8), 34, 16);
    kernel_task(mac_desc(2, 1, 35, 1, 9, 1, 31, 7, 31, 64, 7, 5, 1, 1, 0), 35, 32);
    kernel_task(mac_desc(3, 1, 36, 1, 18, 1, 1, 0, 127, 40, 0, 0, 1, 0, 0), 36, 128);
    kernel_task(mac_desc(3, 1, 37, 1, 18, 1, 2, 3, 63, 40, 2, 1, 2, 1, 0), 37, 64);
    kernel_task(mac_desc(3, 1, 38, 1, 19, 1, 1, 0, 127, 43, 1, 64, 1, 1, 0), 38, 128);
    kernel_task(mac_desc(5, 1, 39, 1, 27, 1, 16, 0, 31, 250, 15, 1, 4, 255, 3), 39, 32);
    kernel_task(mac_desc(5, 1, 40, 1, 28, 1, 15, 100, 63, 17, 11, 9, 7, 37, 200), 40, 64);
    kernel_task(mac_desc(6, 1, 41, 1, 27, 1, 31, 127, 127, 7, 3, 0, 127, 2, 5), 41, 128);
    kernel_task(mac_desc(6, 1, 42, 1, 1, 1, 0, 0, 127, 0, 0, 1, 1, 1, 0), 42, 128);
    kernel_task(mac_desc(7, 1, 43, 1, 28, 1, 16, 60, 4, 29, 2, 127, 64, 1, 0), 43, 5);
    kernel_task(mac_desc(8, 1, 44, 1, 1, 1, 14, 0, 63, 0, 3, 1, 1, 1, 0), 44, 64);
    kernel_task(mac_desc(4, 1, 45, 1, 0, 1, 0, 9, 0, 255, 0, 1, 1, 1, 0), 45, 1);
    kernel_task(mac_desc(1, 1, 46, 1, 10, 1, 15, 0, 15, 250, 9, 1, 1, 1, 0), 46, 16);

    // combine
    kernel_task(combine_desc(0, 1, 48, 1, 2, 0, 1, 27, 1, 63, 0, 62, 0, 15, 100, 127, 0), 48, 128);
    kernel_task(combine_desc(2, 1, 49, 1, 3, 9, 1, 10, 1, 18, 1, 62, 0, 0, 0, 31, 64), 49, 32);
    kernel_task(combine_desc(3, 1, 50, 1, 4, 1, 1, 10, 1, 19, 1, 28, 1, 17, 64, 63, 254), 50, 64);
    kernel_task(combine_desc(8, 1, 51, 1, 4, 27, 1, 0, 1, 18, 1, 9, 1, 16, 0, 127, 4), 51, 128);
    kernel_task(combine_desc(7, 1, 52, 1, 2, 19, 1, 28, 1, 61, 0, 60, 0, 31, 1, 0, 30), 52, 1);

    // egress of sources, with wrap
    send(egress_desc(0, 1, 120, 15, 200));
    send(egress_desc(9, 1, 0, 127, 201));
    send(egress_desc(18, 1, 127, 0, 202));

    // data after the coefficients, so every task waits for its inputs
    set_enables(16'h000f);
    pattern_range(pattern, 0, 4);
    egress_mode = 1;
    egress_ready_pct = 70;
    ingress_start(pattern);
    wait_segments(2, 3000);
    ingress_hold();
    wait_egress(6000);
    egress_mode = 0;

    // counters and states
    total = 0;
    for (int u = 0; u < 8; u++) begin
      reg_read(REG_UNIT_MACS + 12'(4 * u), value);
      total += longint'(value);
      if (longint'(value) < model.unit_macs[u] ||
          longint'(value) > model.unit_macs[u] + model.any_unit_macs)
        fail($sformatf("UNIT_MACS[%0d] read %0d, named tasks give %0d and target 8 tasks %0d more at most",
                       u, value, model.unit_macs[u], model.any_unit_macs));
    end
    begin
      longint sum;
      sum = model.any_unit_macs;
      for (int u = 0; u < 8; u++)
        sum += model.unit_macs[u];
      if (total != sum)
        fail($sformatf("UNIT_MACS add up to %0d, the tasks to %0d", total, sum));
    end
    foreach (kernel_ids[i])
      check_buffer(kernel_ids[i], "kernels");
    check_counts("kernels");
    check_errors("kernels");
    check_table("kernels");
  endtask

  // ==========================================================================
  // Run: reuse
  // ==========================================================================

  int plan_gen[64];

  function automatic int next_gen(int id);
    plan_gen[id] = (plan_gen[id] + 1) & 127;
    return plan_gen[id];
  endfunction

  // sources in slot 0 of every bank at generation 1, one fill each
  task automatic eight_sources(int consumers);
    int pattern[$];
    for (int a = 0; a < 8; a++)
      ring_config(a, a * 8, 1, consumers);
    set_enables(16'h00ff);
    pattern_range(pattern, 0, 8);
    ingress_start(pattern);
    wait_segments(model.segments_completed + 1, 3000);
    ingress_hold();
    set_enables(16'h0000);
    for (int a = 0; a < 8; a++)
      plan_gen[a * 8] = 1;
  endtask

  task automatic run_reuse();
    int g;
    int gy;
    int reuse_ids[] = '{0, 8, 16, 24, 33, 38, 43};

    data_mode = 0;
    foreach (plan_gen[i])
      plan_gen[i] = 0;
    load_common(0, 16, 9000);
    eight_sources(15);
    wait_sent(1000);

    // reuse chain: F writes Y, F2 writes Y again, G reads F's fill of Y
    info("reuse: reuse chain");
    gy = next_gen(33);
    send(mac_desc(1, 1, 33, gy, 0, 1, 15, 0, 127, 0, 3, 1, 1, 1, 0));
    send(mac_desc(2, 1, 33, next_gen(33), 8, 1, 15, 0, 63, 4, 1, 1, 1, 1, 0));
    send(mac_desc(3, 1, 34, next_gen(34), 33, gy, 15, 0, 31, 8, 0, 1, 1, 1, 0));
    send(egress_desc(34, plan_gen[34], 0, 31, 1));
    send(egress_desc(33, plan_gen[33], 0, 63, 2));
    wait_egress(4000);
    expect_order(1, 2, "reuse chain");

    // backlog on unit 0 with work for every other unit behind it, each unit on its own bank
    info("reuse: backlog on one unit");
    for (int i = 0; i < 6; i++)
      send(mac_desc(0, 1, 1 + i, next_gen(1 + i), 0, 1, 15, i, 127, 0, 2, 1, 1, 1, 0));
    for (int u = 1; u < 8; u++)
      for (int i = 0; i < 2; i++)
        send(mac_desc(u, 1, u * 8 + 1 + i, next_gen(u * 8 + 1 + i), u * 8, 1, 15, u + i, 127, 2, 1, 1, 1, 1, 0));
    for (int i = 0; i < 6; i++)
      send(egress_desc(1 + i, plan_gen[1 + i], i, 3, 10 + i));
    for (int u = 1; u < 8; u++)
      for (int i = 0; i < 2; i++)
        send(egress_desc(u * 8 + 1 + i, plan_gen[u * 8 + 1 + i], i, 3, 20 + (u - 1) * 2 + i));
    wait_egress(6000);
    for (int i = 0; i < 14; i++)
      expect_order(20 + i, 14, "backlog on unit 0: every other unit's task before unit 0's fifth");

    // egress blocked by back-pressure holds up no unit
    info("reuse: egress under back-pressure");
    egress_mode = 2;
    send(egress_desc(0, 1, 0, 7, 40));
    send(egress_desc(0, 1, 8, 7, 41));
    send(egress_desc(0, 1, 16, 7, 42));
    for (int u = 4; u < 7; u++)
      send(mac_desc(u, 1, 31 + u, next_gen(31 + u), 8, 1, 15, 0, 15, 0, 0, 1, 1, 1, 0));
    for (int u = 4; u < 7; u++)
      send(egress_desc(31 + u, plan_gen[31 + u], 0, 15, 39 + u));
    wait_sent(1000);
    wait_ticks(400);
    for (int u = 4; u < 7; u++)
      check_buffer(31 + u, "egress held: mac output must be complete");
    egress_mode = 0;
    wait_egress(2000);
    expect_order(40, 41, "egress age order");
    expect_order(41, 42, "egress age order");

    // two ready writers of one buffer, the younger names the next fill
    info("reuse: two writers of one buffer");
    g = plan_gen[38];
    send(mac_desc(5, 1, 38, g + 2, 8, 1, 15, 3, 31, 0, 1, 1, 1, 1, 0));
    send(mac_desc(6, 1, 38, g + 1, 16, 1, 15, 5, 31, 2, 1, 1, 1, 1, 0));
    send(egress_desc(38, g + 1, 0, 31, 50));
    send(egress_desc(38, g + 2, 0, 31, 51));
    plan_gen[38] = g + 2;
    wait_egress(3000);
    expect_order(50, 51, "two writers of one buffer");

    // one free slot on unit 7: the older of two tasks made ready together goes first
    info("reuse: older entry takes the free slot");
    send(mac_desc(7, 1, 39, next_gen(39), 8, 1, 15, 0, 127, 0, 3, 1, 1, 1, 0));
    send(mac_desc(6, 2, 30, next_gen(30), 16, 1, 15, 0, 31, 0, 0, 1, 1, 1, 0));
    send(mac_desc(7, 1, 29, next_gen(29), 30, plan_gen[30], 15, 0, 31, 3, 0, 1, 1, 1, 0));
    send(mac_desc(7, 1, 28, next_gen(28), 30, plan_gen[30], 15, 0, 31, 5, 0, 1, 1, 1, 0));
    send(egress_desc(39, plan_gen[39], 0, 3, 60));
    send(egress_desc(29, plan_gen[29], 0, 31, 61));
    send(egress_desc(28, plan_gen[28], 0, 31, 62));
    wait_egress(3000);
    expect_order(61, 62, "one free slot: older task first");

    // target 8 picks the lowest unit with both slots free
    info("reuse: target 8 placement");
    for (int u = 0; u < 8; u++)
      reg_write(REG_UNIT_MACS + 12'(4 * u), 32'h0);
    for (int u = 0; u < 8; u++)
      model.unit_macs[u] = 0;
    model.any_unit_macs = 0;
    send(mac_desc(8, 1, 41, next_gen(41), 16, 1, 15, 0, 127, 0, 1, 1, 1, 1, 0));
    send(mac_desc(8, 1, 42, next_gen(42), 16, 1, 15, 1, 63, 0, 1, 1, 1, 1, 0));
    send(mac_desc(8, 1, 43, next_gen(43), 16, 1, 15, 2, 31, 0, 1, 1, 1, 1, 0));
    for (int i = 0; i < 3; i++)
      send(egress_desc(41 + i, plan_gen[41 + i], 0, 3, 70 + i));
    wait_egress(3000);
    reg_expect(REG_UNIT_MACS + 12'h0, 512, 32'hffff_ffff, "target 8, all idle: unit 0");
    reg_expect(REG_UNIT_MACS + 12'h4, 256, 32'hffff_ffff, "target 8, unit 0 half full: unit 1");
    reg_expect(REG_UNIT_MACS + 12'h8, 128, 32'hffff_ffff, "target 8, units 0 and 1 half full: unit 2");
    reg_expect(REG_UNIT_MACS + 12'hc, 0, 32'hffff_ffff, "target 8: unit 3 unused");

    check_counts("reuse");
    check_errors("reuse");
    check_table("reuse");
    foreach (reuse_ids[i])
      check_buffer(reuse_ids[i], "reuse");

    case_completion_generation_match();
    case_host_order();
    case_output_generation();
    case_output_generation_cycle();
    case_ready_order_cycle();
    case_ready_order_reuse();
  endtask

  // ==========================================================================
  // Run: coef_order
  // ==========================================================================
  //
  // Coefficient loads meet full-rate ingress. The load for unit 3 arrives
  // while one unit 3 task and one target 8 task wait for segment 1, and the
  // load for unit 5 while unit 5 runs a 3072-cycle task that reads the
  // addresses being loaded.

  task automatic run_coef_order();
    int pattern[$];
    word_t words[$];
    bba_desc load3;

    data_mode = 0;
    for (int a = 0; a < 16; a++)
      ring_config(a, (a / 2) * 8 + (a % 2) * 2, 2, 1);
    set_enables(16'hffff);
    pattern_range(pattern, 0, 16);
    ingress_start(pattern);
    load_common(0, 16, 9000);
    load_coefs(5, 16, 24, 9000, 1);
    wait_sent(1000);

    // ahead of segment 0
    send(mac_desc(3, 1, 60, 1, 0, 1, 15, 0, 127, 0, 3, 1, 1, 1, 0));
    send(mac_desc(3, 1, 61, 1, 3, 1, 15, 5, 15, 0, 3, 1, 1, 1, 0));
    send(mac_desc(8, 1, 62, 1, 9, 1, 15, 7, 15, 0, 1, 1, 1, 1, 0));
    send(mac_desc(5, 1, 54, 1, 18, 1, 15, 0, 127, 16, 23, 1, 1, 1, 0));
    random_coefs(words, 3 + 8 * 9, 0, 4, 9000);
    load3 = coef_load_desc(3, 0, words);
    send(load3);
    send(mac_desc(3, 1, 63, 1, 11, 1, 15, 9, 15, 0, 3, 1, 1, 1, 0));
    send(mac_desc(8, 1, 52, 1, 17, 1, 15, 11, 15, 8, 1, 1, 1, 1, 0));
    random_coefs(words, 5 + 8 * 9, 16, 240, 0);
    send(coef_load_desc(5, 16, words));
    send(mac_desc(5, 1, 55, 1, 19, 1, 15, 2, 15, 16, 3, 1, 1, 1, 0));
    send(mac_desc(5, 1, 53, 1, 1, 1, 15, 4, 15, 250, 9, 1, 1, 1, 0));
    send(egress_desc(60, 1, 0, 127, 1));
    send(egress_desc(61, 1, 0, 15, 2));
    send(egress_desc(62, 1, 0, 15, 3));
    send(egress_desc(54, 1, 0, 127, 4));
    send(egress_desc(63, 1, 0, 15, 5));
    send(egress_desc(52, 1, 0, 15, 6));
    send(egress_desc(55, 1, 0, 15, 7));
    send(egress_desc(53, 1, 0, 15, 8));
    wait_segments(2, 6000);
    ingress_hold();
    wait_egress(4000);

    if (load3.accept_cycle <= segment_end_cycle[1])
      fail($sformatf("coef_load for unit 3 taken at cycle %0d, before segment 1 completed at cycle %0d",
                     load3.accept_cycle, segment_end_cycle[1]));
    check_counts("coef_order");
    check_errors("coef_order");
    check_table("coef_order");

    case_coef_load_order();
  endtask

  // ==========================================================================
  // Run: generations
  // ==========================================================================

  task automatic stale_case(bba_desc d, string what);
    logic [31:0] value;
    int stale_before;
    stale_before = submitted_stale;
    send(d);
    wait_sent(500);
    if (submitted_stale != stale_before + 1)
      fail($sformatf("%s: the model does not find this descriptor stale (bench error)", what));
    reg_read(REG_SCHED_ERROR, value);
    if (value[1] !== 1'b1)
      fail($sformatf("%s: SCHED_ERROR.STALE not set (read %h)", what, value));
    reg_write(REG_SCHED_ERROR, 32'h2);
    model.stale = 1'b0;
    reg_expect(REG_SCHED_ERROR, 32'h0, 32'h2, {what, ": SCHED_ERROR.STALE after write-one-to-clear"});
  endtask

  task automatic run_generations();
    int pattern[$];
    int tag;
    int y;
    int z;
    int steps;
    int gy;
    logic [31:0] value;
    int discards_before;
    word_t words[$];

    data_mode = 0;
    pattern = '{0, 1};
    foreach (plan_gen[i])
      plan_gen[i] = 0;
    words = '{lanes(29000, 15000, 29000, 15000)};
    load_words(4, 0, words);
    words = '{lanes(-12000, 30000, -12000, 30000)};
    load_words(5, 0, words);
    for (int u = 0; u < 4; u++)
      load_coefs(u, 0, 4, 9000, 0);
    ring_config(0, 12, 2, 2);
    set_enables(16'h0001);

    // consumers of three fills of each ring slot, queued before any data
    info("generations: consumers queued ahead for several fills");
    tag = 1;
    for (int s = 0; s < 6; s++) begin
      int id;
      int g;
      id = 12 + (s % 2);
      g = s / 2 + 1;
      send(egress_desc(id, g, (s * 19) % 128, 15, tag));
      send(mac_desc(s % 4, 1, 40 + s, 1, id, g, 15, s, 15, 0, 3, 1, 1, 1, 0));
      send(egress_desc(40 + s, 1, 0, 15, tag + 100));
      tag++;
    end
    wait_sent(1000);
    check_table("generations, queued ahead");
    ingress_start(pattern);
    wait_segments(6, 3000);
    ingress_hold();
    wait_egress(2000);
    check_buffer(12, "ring slot after three fills");
    check_buffer(13, "ring slot after three fills");
    check_counts("generations, ring");
    check_errors("generations, ring");

    // one more fill of buffer 12 feeds the rest of the run
    ring_config(0, 12, 2, 4);
    ingress_start(pattern);
    wait_segments(7, 1000);
    ingress_hold();

    // ping-pong between Y and Z until both generations wrap
    info("generations: 7-bit wrap");
    y = 50;
    z = 51;
    steps = 262;
    for (int s = 0; s < steps; s++) begin
      int in_id;
      int in_g;
      int out_id;
      int consumers;
      in_id = (s == 0) ? 12 : ((s % 2) ? y : z);
      in_g = (s == 0) ? 4 : plan_gen[in_id];
      out_id = (s % 2) ? z : y;
      consumers = (s == steps - 1) ? 1 : (s % 16 == 0 || s >= steps - 8) ? 2 : 1;
      send(mac_desc(4 + (s % 2), consumers, out_id, next_gen(out_id), in_id, in_g, 15, 0, 0, 0, 0, 1, 1, 1, 0));
      if (s % 16 == 0 || s >= steps - 8)
        send(egress_desc(out_id, plan_gen[out_id], 0, 0, 128 + (s % 120)));
    end
    wait_egress(20000);
    if (plan_gen[y] != ((steps + 1) / 2) % 128 || plan_gen[z] != (steps / 2) % 128)
      fail("bench error in the wrap chain");
    check_buffer(y, "after the generation wrap");
    check_buffer(z, "after the generation wrap");
    check_errors("after the generation wrap");

    // stale names, with Y free at its generation
    info("generations: stale names");
    reg_read(REG_DESC_ERROR, value);
    discards_before = int'(value[31:16]);
    gy = plan_gen[y];
    stale_case(egress_desc(y, gy, 0, 0, 1), "input current while free");
    stale_case(egress_desc(y, gy - 1, 0, 0, 1), "input one behind");
    stale_case(egress_desc(y, gy + 64, 0, 0, 1), "input 64 ahead");
    stale_case(mac_desc(4, 1, y, gy, 12, 4, 15, 0, 0, 0, 0, 1, 1, 1, 0), "output current");
    stale_case(mac_desc(4, 1, y, gy + 64, 12, 4, 15, 0, 0, 0, 0, 1, 1, 1, 0), "output 64 ahead");
    stale_case(mac_desc(4, 1, y, gy - 1, 12, 4, 15, 0, 0, 0, 0, 1, 1, 1, 0), "output one behind");
    reg_read(REG_DESC_ERROR, value);
    if (int'(value[31:16]) != discards_before && int'(value[31:16]) != discards_before + 6)
      fail($sformatf("DESC_ERROR count went from %0d to %0d over six stale descriptors",
                     discards_before, value[31:16]));
    if (int'(value[31:16]) != discards_before)
      info("stale descriptors are counted in DESC_ERROR[31:16]");
    model.desc_discards = int'(value[31:16]);
    model.stale_discards = 0;
    check_table("after stale names");

    // the edge of the window is still ahead; these two never run here
    send(egress_desc(y, gy + 63, 0, 0, 251));
    send(mac_desc(5, 1, y, gy + 63, 12, 4, 15, 0, 0, 0, 0, 1, 1, 1, 0));
    egress_parked = 1;
    wait_sent(500);
    check_table("names 63 ahead wait in the table");

    // Y at its next two fills, submitted out of order
    send(mac_desc(4, 1, y, gy + 2, 12, 4, 15, 1, 0, 0, 0, 1, 1, 1, 0));
    send(mac_desc(5, 1, y, gy + 1, 12, 4, 15, 2, 0, 0, 0, 1, 1, 1, 0));
    send(egress_desc(y, gy + 1, 0, 0, 252));
    send(egress_desc(y, gy + 2, 0, 0, 253));
    wait_egress(2000);
    expect_order(252, 253, "two writers, the younger names the next fill");

    // a consumer too many underflows the count
    info("generations: count underflow");
    egress_mode = 2;
    send(mac_desc(4, 1, 52, 1, 12, 4, 15, 0, 3, 0, 0, 1, 1, 1, 0));
    wait_sent(500);
    check_buffer_settled(52, 10, "single-consumer fill");
    send(egress_desc(52, 1, 0, 3, 254));
    send(egress_desc(52, 1, 0, 3, 255));
    wait_sent(500);
    wait_ticks(50);
    egress_mode = 0;
    wait_egress(1000);
    if (!model.underflow)
      fail("bench error: the model saw no underflow");
    check_buffer(12, "source after its four consumers");
    check_buffer(52, "after a decrement at zero");
    check_errors("after a decrement at zero");
    check_table("end of generations");

    case_sticky_decrement_at_zero();
    case_sticky_stale_generation();
  endtask

  // ==========================================================================
  // Run: overflow
  // ==========================================================================

  task automatic run_overflow();
    int pattern[$];
    int fill0[$];
    int fill1[$];
    int fill2[$];
    int tag;

    data_mode = 0;
    for (int u = 0; u < 8; u++)
      load_coefs(u, 0, 4, 9000, 0);
    ring_config(0, 63, 2, 2);
    ring_config(1, 20, 2, 1);
    ring_config(2, 28, 2, 1);
    ring_config(3, 36, 2, 0);
    ring_config(5, 44, 1, 1);
    reg_expect(REG_RING_CFG + 12'(4 * 3), model.ring_cfg_word(3), 32'hffff_ffff, "RING_CFG with 0 consumers");
    reg_expect(REG_RING_CFG + 12'(4 * 0), model.ring_cfg_word(0), 32'hffff_ffff, "RING_CFG[0]");

    // fills (id, generation) of antennas 0 to 2 per segment; segment 3 is dropped
    fill0 = '{63, 1, 0, 1, 63, 2, -1, -1, 0, 2, 63, 3};
    fill1 = '{20, 1, 21, 1, 20, 2, -1, -1, 21, 2, 20, 3};
    fill2 = '{-1, -1, 28, 1, 29, 1, -1, -1, 28, 2, 29, 2};

    // enables while nothing is enabled take effect at the next frame
    wait_sent(500);
    set_enables(16'h0003);
    pattern = '{0, 1, 2, 3};
    ingress_start(pattern);
    wait_frames(40);
    reg_expect(REG_INGRESS_APPLIED, 32'h3, 32'hffff, "INGRESS_APPLIED in segment 0");

    // a change mid-segment waits for the boundary
    set_enables(16'h0007);
    reg_expect(REG_INGRESS_APPLIED, 32'h3, 32'hffff, "INGRESS_APPLIED before the boundary");

    tag = 1;
    for (int s = 0; s < 6; s++) begin
      if (s == 3)
        continue;
      if (s == 0)
        send(combine_desc(s, 1, 8 + s, 1, 2, fill0[0], fill0[1], fill1[0], fill1[1], 62, 0, 61, 0,
                          15, 96, 31, 0));
      else
        send(combine_desc(s, 1, 8 + s, 1, 3, fill0[2 * s], fill0[2 * s + 1], fill1[2 * s], fill1[2 * s + 1],
                          fill2[2 * s], fill2[2 * s + 1], 61, 0, 15, 96, 31, 0));
      send(egress_desc(8 + s, 1, 0, 31, tag));
      send(egress_desc(fill0[2 * s], fill0[2 * s + 1], 64 + s, 7, tag + 20));
      tag++;
    end

    wait_segments(1, 1000);
    wait_frames(10);
    reg_expect(REG_INGRESS_APPLIED, 32'h7, 32'hffff, "INGRESS_APPLIED after the boundary");
    check_buffer(28, "antenna 2 starts with the segment");

    // the slow consumer: egress held from before segment 1 ends until after segment 3 starts
    while (frames_sent < 250)
      @(core_tick);
    egress_mode = 2;
    while (model.boundaries < 4)
      @(core_tick);
    wait_ticks(100);
    if (!model.last_boundary_dropped)
      fail("bench error: segment 3 was not dropped in the model");
    check_counts("after the dropped segment");
    egress_mode = 0;

    // disabling everything makes every frame start a boundary
    wait_segments(4, 3000);
    set_enables(16'h0000);
    wait_segments(5, 1000);
    wait_frames(3);
    reg_expect(REG_INGRESS_APPLIED, 32'h0, 32'hffff, "INGRESS_APPLIED with all disabled");
    ingress_hold();
    wait_egress(2000);
    check_counts("all disabled");

    // re-enable with a doubled beat and beats of antennas that are not enabled
    info("overflow: re-enable, positions restart");
    set_enables(16'h000b);
    pattern = '{0, 1, 1, 3, 5, 2};
    ingress_start(pattern);
    wait_frames(50);
    ring_config(1, 20, 2, 3);
    wait_segments(6, 2000);
    ingress_hold();
    check_buffer(63, "antenna 0 restarts at its first buffer");
    check_buffer(20, "antenna 1 restarts, count taken at the boundary");
    check_buffer(36, "antenna 3, 0 consumers stored as 1");
    check_buffer(44, "antenna 5 never enabled");
    send(egress_desc(20, 4, 0, 127, 40));
    send(egress_desc(36, 1, 0, 127, 41));
    send(egress_desc(63, 4, 0, 127, 42));
    wait_egress(2000);
    check_buffer(0, "antenna 0 after the drop");
    check_buffer(21, "antenna 1 after the drop");
    check_buffer(28, "antenna 2 after the drop");
    check_buffer(29, "antenna 2 after the drop");
    check_counts("overflow");
    check_errors("overflow");
    check_table("overflow");

    case_release_at_done();
  endtask

  // ==========================================================================
  // Run: bank_conflict
  // ==========================================================================
  //
  // Antennas 0 to 2 ring in bank 2 while three units read their previous
  // fills there with stride 4, one of them writing back into bank 2, and
  // unit 3 runs one-word tasks into bank 2 each followed by a task into a
  // quiet bank.

  task automatic run_bank_conflict();
    int pattern[$];
    int reads[16];
    int tag;
    int ga;
    int bank_ids[] = '{16, 17, 22, 23, 0, 32};

    data_mode = 0;
    for (int u = 0; u < 8; u++)
      load_coefs(u, 0, 8, 9000, 0);
    for (int a = 0; a < 3; a++)
      ring_config(a, 16 + 2 * a, 2, 1);
    for (int a = 3; a < 16; a++) begin
      int first;
      if (a < 7)
        first = (a - 3) * 2;
      else if (a < 11)
        first = 8 + (a - 7) * 2;
      else if (a < 15)
        first = 24 + (a - 11) * 2;
      else
        first = 32;
      ring_config(a, first, 2, 2);
    end

    // stride-4 readers of the segment 0 fills in bank 2
    send(mac_desc(0, 1, 40, 1, 16, 1, 15, 0, 15, 0, 31, 4, 1, 1, 8));
    send(mac_desc(1, 1, 23, 1, 18, 1, 15, 2, 15, 0, 31, 4, 1, 1, 8));
    send(mac_desc(2, 1, 41, 1, 20, 1, 15, 1, 15, 0, 31, 4, 4, 1, 8));
    send(egress_desc(40, 1, 0, 15, 1));
    send(egress_desc(23, 1, 0, 15, 2));
    send(egress_desc(41, 1, 0, 15, 3));

    // one-word task into bank 2, then a task into bank 6, on unit 3
    foreach (reads[i])
      reads[i] = 0;
    tag = 10;
    ga = 0;
    for (int i = 0; i < 8; i++) begin
      int a_in;
      int b_in;
      a_in = 3 + (2 * i) % 13;
      b_in = 3 + (2 * i + 1) % 13;
      reads[a_in]++;
      reads[b_in]++;
      ga++;
      send(mac_desc(3, 1, 22, ga, (a_in < 7) ? (a_in - 3) * 2 : (a_in < 11) ? 8 + (a_in - 7) * 2 :
                                  (a_in < 15) ? 24 + (a_in - 11) * 2 : 32, 1,
                    15, i, 0, 0, 3, 1, 1, 1, 0));
      send(mac_desc(3, 1, 48 + (i % 2), (i / 2) + 1, (b_in < 7) ? (b_in - 3) * 2 : (b_in < 11) ? 8 + (b_in - 7) * 2 :
                                  (b_in < 15) ? 24 + (b_in - 11) * 2 : 32, 1,
                    15, i, 63, 4, 1, 1, 1, 1, 0));
      send(egress_desc(22, ga, 0, 0, tag));
      send(egress_desc(48 + (i % 2), (i / 2) + 1, 0, 7, tag + 1));
      tag += 2;
    end

    // the remaining consumers of segment 0
    for (int a = 3; a < 16; a++) begin
      int first;
      first = (a < 7) ? (a - 3) * 2 : (a < 11) ? 8 + (a - 7) * 2 : (a < 15) ? 24 + (a - 11) * 2 : 32;
      for (int r = reads[a]; r < 2; r++) begin
        send(egress_desc(first, 1, 4 * r, 3, tag));
        tag++;
      end
    end

    // full-rate ingress for two segments
    set_enables(16'hffff);
    pattern_range(pattern, 0, 16);
    egress_mode = 1;
    egress_ready_pct = 80;
    ingress_start(pattern);
    wait_segments(2, 5000);
    ingress_hold();

    // ring data written under contention
    send(egress_desc(17, 1, 0, 127, 100));
    send(egress_desc(19, 1, 0, 127, 101));
    send(egress_desc(21, 1, 0, 127, 102));
    wait_egress(4000);
    egress_mode = 0;
    check_counts("bank_conflict");
    check_errors("bank_conflict");
    check_table("bank_conflict");
    foreach (bank_ids[i])
      check_buffer(bank_ids[i], "bank_conflict");

    held_ring_writes(tag);
    shared_write_bank(tag);
    gapped_ring_writes(tag);
    check_counts("bank_conflict, end");
    check_errors("bank_conflict, end");
    check_table("bank_conflict, end");
  endtask

  // The last frame's ring writes wait in the queue while unit 4 reads their
  // SRAM every cycle, so the segment may complete only when that stream ends.
  // Their first consumers read word 127 alone, so those reads stay on SRAM 3 too.
  task automatic held_ring_writes(ref int tag);
    info("bank_conflict: ring writes held behind reads of their SRAM");

    // 1024 reads of bank 1, every one on SRAM 3
    send(mac_desc(4, 1, 50, 1, 9, 1, 15, 3, 127, 0, 7, 4, 4, 1, 8));
    send(egress_desc(50, 1, 0, 31, tag));
    send(egress_desc(8, 2, 127, 0, tag + 1));
    send(egress_desc(10, 2, 127, 0, tag + 2));
    send(egress_desc(8, 2, 0, 127, tag + 3));
    send(egress_desc(10, 2, 64, 63, tag + 4));
    tag += 5;
    wait_sent(200);

    // one segment of antennas 7 and 8, both ringing in bank 1
    set_enables(16'h0180);
    ingress_start('{7, 8});
    wait_segments(3, 2000);
    ingress_hold();
    wait_egress(3000);
    check_buffer(8, "bank_conflict, held ring writes");
    check_buffer(10, "bank_conflict, held ring writes");
  endtask

  // Every unit runs a one-product mac into bank 7, one result a cycle, and
  // then a short task elsewhere. Round-robin gives each unit an eighth of the
  // write port, so their busy times agree.
  task automatic shared_write_bank(ref int tag);
    int inputs[8] = '{1, 3, 11, 13, 25, 27, 29, 33};
    int second[8] = '{42, 43, 44, 45, 46, 47, 51, 52};

    info("bank_conflict: eight units write bank 7 together");
    for (int u = 0; u < 8; u++)
      reg_write(REG_UNIT_BUSY + 12'(4 * u), 32'h0);
    for (int u = 0; u < 8; u++)
      send(mac_desc(u, 1, 56 + u, 1, inputs[u], 1, 15, 5 * u, 127, 0, 0, 0, 1, 1, 0));
    for (int u = 0; u < 8; u++)
      send(mac_desc(u, 1, second[u], 1, inputs[u], 1, 14, 3 * u, 3, 0, 0, 0, 1, 1, 0));
    for (int u = 0; u < 8; u++) begin
      send(egress_desc(56 + u, 1, 96, 31, tag));
      send(egress_desc(second[u], 1, 0, 3, tag + 1));
      tag += 2;
    end
    wait_egress(4000);

    check_busy_spread(8'hff, "eight units sharing the bank 7 write port");
    for (int i = 56; i < 64; i++)
      check_buffer(i, "bank_conflict, shared write port");
  endtask

  // Antenna 12 rings in bank 7 with three beats on and one beat of disabled
  // antenna 13, so the full ring queue is forced in every cycle but the one
  // after each gap, and that cycle grants one waited unit write. Units 1 to 7
  // hold a waited write at every such grant, and round-robin takes them in
  // turn. Unit 0 stays out because bank 7 has no ninth buffer.
  task automatic gapped_ring_writes(ref int tag);
    int inputs[7] = '{5, 5, 7, 7, 15, 15, 31};
    int segments;

    info("bank_conflict: seven units write bank 7 in the gaps of its ring writes");
    for (int u = 1; u < 8; u++)
      reg_write(REG_UNIT_BUSY + 12'(4 * u), 32'h0);
    ring_config(12, 56, 1, 1);
    set_enables(16'h1000);

    // one segment of eight-beat frames, two gaps in each
    segments = model.segments_completed;
    ingress_start('{12, 12, 12, 13, 12, 12, 12, 13});
    wait_frames(1);

    // inputs are the segment 1 fills of antennas 5, 6, 10 and 14
    for (int u = 1; u < 8; u++)
      send(mac_desc(u, 1, 56 + u, 2, inputs[u - 1], 1, 15, 4 * u, 23, 0, 0, 0, 1, 1, 0));
    for (int u = 1; u < 8; u++) begin
      send(egress_desc(56 + u, 2, 0, 23, tag));
      tag++;
    end
    send(egress_desc(56, 2, 0, 127, tag));
    tag++;
    wait_segments(segments + 1, 2000);
    ingress_hold();
    wait_egress(3000);

    check_busy_spread(8'hfe, "seven units writing bank 7 between ring writes");
    for (int i = 56; i < 64; i++)
      check_buffer(i, "bank_conflict, gapped ring writes");
    foreach (inputs[i])
      if (i == 0 || inputs[i] != inputs[i - 1])
        check_buffer(inputs[i], "bank_conflict, gapped ring writes");
  endtask

  // Units that write one bank together, with equal tasks dispatched together,
  // take the write port in turn, so their busy times agree within 1/8.
  task automatic check_busy_spread(logic [7:0] units, string what);
    logic [31:0] busy;
    logic [31:0] lowest;
    logic [31:0] highest;

    lowest = 32'hffff_ffff;
    highest = 0;
    for (int u = 0; u < 8; u++)
      if (units[u]) begin
        reg_read(REG_UNIT_BUSY + 12'(4 * u), busy);
        info($sformatf("unit %0d: UNIT_BUSY %0d, %s", u, busy, what));
        if (busy < lowest)
          lowest = busy;
        if (busy > highest)
          highest = busy;
      end
    if (highest > lowest + lowest / 8)
      fail($sformatf("%s: UNIT_BUSY from %0d to %0d, more than 1/8 apart", what, lowest, highest));
  endtask

  // ==========================================================================
  // Run: completion_race
  // ==========================================================================
  //
  // Eight antennas end a segment together, so their completions queue up.
  // Sixteen descriptors are inserted around each segment end, one per two
  // cycles, the second sweep one cycle later than the first.

  task automatic run_completion_race();
    int pattern[$];
    int tag;

    data_mode = 0;
    for (int u = 0; u < 8; u++)
      load_coefs(u, 0, 4, 9000, 0);
    for (int a = 0; a < 8; a++)
      ring_config(a, a * 8, 2, 3);
    wait_sent(1000);
    set_enables(16'h00ff);
    pattern_range(pattern, 0, 8);
    beats_sent = 0;
    ingress_start(pattern);

    tag = 1;
    for (int k = 0; k < 2; k++) begin
      longint last_beat;
      last_beat = 1024 * (k + 1) - 1;
      for (int j = 0; j < 16; j++) begin
        int x;
        if (j % 2 == 0) begin
          x = j / 2;
          burst.push_back(combine_desc(x, 1, x * 8 + 2 + k, 1, 2, x * 8 + k, 1, ((x + 3) % 8) * 8 + k, 1,
                                       62, 0, 61, 0, 15, 112, 15, 0));
        end else begin
          x = ((j - 1) / 2 + 5) % 8;
          burst.push_back(egress_desc(x * 8 + k, 1, 120, 7, tag));
          tag++;
        end
      end
      for (int x = 0; x < 8; x++) begin
        burst.push_back(egress_desc(x * 8 + 2 + k, 1, 0, 15, tag));
        tag++;
      end
      burst_at = last_beat - 8 + k;
      while (burst_at >= 0)
        @(core_tick);
      wait_sent(2000);
      wait_segments(k + 1, 2000);
    end
    ingress_hold();
    wait_egress(3000);
    check_counts("completion_race");
    check_errors("completion_race");
    check_table("completion_race");
    for (int a = 0; a < 8; a++) begin
      check_buffer(a * 8, "completion_race");
      check_buffer(a * 8 + 1, "completion_race");
    end

    case_insert_sweep("sched_insert_in_bus_cycle and sched_insert_after_bus_cycle", -3, 10, 1, 1'b1);
    case_insert_sweep("sched_completion_in_queue", -3, 9, 2, 1'b0);
    case_single_input_sweep();
  endtask

  // ==========================================================================
  // Run: bad_desc
  // ==========================================================================

  task automatic bad_case(bba_desc d, int bit_index, string what);
    logic [31:0] value;
    send(d);
    wait_sent(500);
    if (d.result != SUBMIT_INVALID)
      fail($sformatf("%s: the model accepts this descriptor (bench error)", what));
    reg_read(REG_DESC_ERROR, value);
    if (value[4:0] != 5'(1 << bit_index) || value[31:16] != 16'd1)
      fail($sformatf("%s: DESC_ERROR read %h, expected bit %0d alone and a count of 1", what, value, bit_index));
    reg_write(REG_DESC_ERROR, 32'(1 << bit_index));
    model.desc_error = '0;
    model.desc_discards = 0;
    reg_expect(REG_DESC_ERROR, 32'h0, 32'hffff_001f, {what, ": DESC_ERROR after clearing"});
  endtask

  task automatic run_bad_desc();
    int pattern[$];
    word_t fake[$];
    bba_desc d;
    logic [11:0] unlisted[] = '{12'h00c, 12'h014, 12'h11c, 12'h13c, 12'h1c0, 12'h300, 12'hffc};

    data_mode = 0;
    for (int u = 0; u < 8; u++)
      load_coefs(u, 0, 8, 9000, 0);
    ring_config(0, 5, 2, 15);
    set_enables(16'h0001);
    pattern = '{0};
    ingress_start(pattern);
    wait_segments(2, 1000);
    ingress_hold();
    wait_sent(500);

    // payload words that read as egress descriptors if parsed
    fake = '{egress_desc(5, 1, 0, 0, 90).beat0, egress_desc(5, 1, 0, 0, 90).beat1,
             egress_desc(6, 1, 0, 0, 91).beat0, egress_desc(6, 1, 0, 0, 91).beat1};

    info("bad_desc: Table 5.3 one check at a time");
    d = mac_desc(0, 1, 40, 1, 5, 1, 15, 0, 3, 0, 0, 1, 1, 1, 0);
    d.beat0[3:2] = 2'd1;
    d.beat0[54:42] = 13'(make_ref(7, 1));
    bad_case(d, 0, "mac with two inputs");
    bad_case(combine_desc(0, 1, 40, 1, 1, 5, 1, 6, 1, 7, 0, 9, 0, 15, 0, 3, 0), 0, "combine with one input");
    d = egress_desc(5, 1, 0, 3, 92);
    d.beat0[3:2] = 2'd3;
    d.beat0[54:42] = 13'(make_ref(7, 1));
    d.beat1[39:27] = 13'(make_ref(9, 1));
    d.beat1[52:40] = 13'(make_ref(11, 1));
    bad_case(d, 0, "egress with four inputs");
    d = coef_load_desc(1, 0, fake);
    d.beat0[3:2] = 2'd1;
    bad_case(d, 0, "coef_load with an input count");
    bad_case(combine_desc(1, 1, 40, 1, 3, 5, 1, 6, 1, 5, 2, 9, 0, 15, 0, 3, 0), 1, "combine naming id 5 twice");
    bad_case(combine_desc(1, 1, 40, 1, 4, 5, 1, 6, 1, 7, 0, 6, 3, 15, 0, 3, 0), 1, "combine, inputs 1 and 3 alike");
    bad_case(combine_desc(1, 1, 40, 1, 4, 5, 1, 5, 2, 7, 0, 9, 0, 15, 0, 3, 0), 1, "combine, inputs 0 and 1 alike");
    bad_case(combine_desc(1, 1, 40, 1, 4, 5, 1, 6, 1, 7, 0, 5, 2, 15, 0, 3, 0), 1, "combine, inputs 0 and 3 alike");
    bad_case(combine_desc(1, 1, 40, 1, 4, 5, 1, 6, 1, 6, 2, 9, 0, 15, 0, 3, 0), 1, "combine, inputs 1 and 2 alike");
    bad_case(combine_desc(1, 1, 40, 1, 4, 5, 1, 6, 1, 7, 0, 7, 2, 15, 0, 3, 0), 1, "combine, inputs 2 and 3 alike");
    bad_case(mac_desc(2, 1, 5, 2, 5, 1, 15, 0, 3, 0, 0, 1, 1, 1, 0), 2, "mac writing its input");
    bad_case(combine_desc(2, 1, 6, 2, 2, 5, 1, 6, 1, 7, 0, 9, 0, 15, 0, 3, 0), 2, "combine writing its input");
    bad_case(mac_desc(3, 0, 40, 1, 5, 1, 15, 0, 3, 0, 0, 1, 1, 1, 0), 3, "mac with 0 consumers");
    bad_case(combine_desc(3, 0, 40, 1, 2, 5, 1, 6, 1, 7, 0, 9, 0, 15, 0, 3, 0), 3, "combine with 0 consumers");
    bad_case(mac_desc(9, 1, 40, 1, 5, 1, 15, 0, 3, 0, 0, 1, 1, 1, 0), 4, "mac for target 9");
    bad_case(combine_desc(15, 1, 40, 1, 2, 5, 1, 6, 1, 7, 0, 9, 0, 15, 0, 3, 0), 4, "combine for target 15");
    bad_case(coef_load_desc(8, 0, fake), 4, "coef_load for target 8");
    check_table("after single malformed descriptors");

    // sticky bits and the count
    info("bad_desc: sticky bits and count");
    send(mac_desc(3, 0, 40, 1, 5, 1, 15, 0, 3, 0, 0, 1, 1, 1, 0));
    send(combine_desc(0, 1, 40, 1, 1, 5, 1, 6, 1, 7, 0, 9, 0, 15, 0, 3, 0));
    wait_sent(500);
    reg_expect(REG_DESC_ERROR, 32'h0002_0009, 32'hffff_001f, "two bad descriptors");
    reg_write(REG_DESC_ERROR, 32'h0);
    reg_expect(REG_DESC_ERROR, 32'h0000_0009, 32'hffff_001f, "count clears with any write, bits stay");
    reg_write(REG_DESC_ERROR, 32'h1);
    reg_expect(REG_DESC_ERROR, 32'h0000_0008, 32'hffff_001f, "bit 0 cleared alone");
    reg_write(REG_DESC_ERROR, 32'h1f);
    model.desc_error = '0;
    model.desc_discards = 0;

    // more bad descriptors than table entries
    info("bad_desc: forty bad descriptors");
    for (int i = 0; i < 40; i++)
      send(mac_desc(i % 8, 0, 40 + (i % 8), 1, 5, 1, 15, 0, 3, 0, 0, 1, 1, 1, 0));
    wait_sent(1000);
    reg_expect(REG_DESC_ERROR, 32'h0028_0008, 32'hffff_001f, "forty bad descriptors");
    check_table("after forty bad descriptors");

    // good descriptors with reserved and unused bits set
    info("bad_desc: good ones after the bad");
    d = mac_desc(4, 1, 40, 1, 5, 1, 15, 3, 63, 0, 3, 1, 1, 1, 0);
    d.beat0[15:12] = 4'hf;
    d.beat0[63] = 1'b1;
    d.beat0[54:42] = 13'h1fff;
    send(d);
    d = egress_desc(40, 1, 0, 63, 93);
    d.beat0[7:4] = 4'd5;
    d.beat0[11:8] = 4'd7;
    d.beat0[15:12] = 4'ha;
    d.beat0[28:16] = 13'(make_ref(5, 1));
    d.beat0[54:42] = 13'(make_ref(40, 1));
    d.beat0[63] = 1'b1;
    d.beat1[4:0] = 5'd9;
    d.beat1[26:19] = 8'hff;
    d.beat1[63:27] = 37'h15_5555_5555;
    send(d);
    d = coef_load_desc(6, 200, fake);
    d.beat0[11:8] = 4'd3;
    d.beat0[28:16] = 13'h1abc;
    send(d);
    send(mac_desc(6, 1, 41, 1, 6, 1, 12, 0, 31, 200, 3, 1, 1, 1, 0));
    send(egress_desc(41, 1, 0, 31, 94));
    send(egress_desc(6, 1, 96, 31, 95));
    wait_egress(2000);

    // reserved bits written as 1 with every field unchanged
    info("bad_desc: register writes with every reserved bit set");
    reg_write(REG_PLL_CTRL, 32'hffff_fe00 | PLL_CTRL_DEFAULT);
    reg_write(REG_INGRESS_CTRL, 32'hffff_0001);
    for (int a = 0; a < 16; a++) begin
      logic [31:0] ring;
      ring = model.ring_cfg_word(a);
      reg_write(REG_RING_CFG + 12'(4 * a), 32'hffff_0e00 | ring);
      model.write_ring_cfg(a, ring[15:0]);
    end
    reg_write(REG_RESET_STATUS, 32'hffff_fff8);
    reg_write(REG_SCHED_ERROR, 32'hffff_fffc);
    reg_write(REG_DESC_ERROR, 32'h0000_ffe0);
    model.desc_discards = 0;
    model.stale_discards = 0;

    reg_expect(REG_PLL_CTRL, PLL_CTRL_DEFAULT, 32'hffff_ffff, "PLL_CTRL written with its reserved bits set");
    reg_expect(REG_PLL_STATUS, 32'h1, 32'hffff_ffff, "PLL_STATUS after a PLL_CTRL write that changed no field");
    reg_expect(REG_INGRESS_CTRL, 32'h1, 32'hffff_ffff, "INGRESS_CTRL written with its reserved bits set");
    for (int a = 0; a < 16; a++)
      reg_expect(REG_RING_CFG + 12'(4 * a), model.ring_cfg_word(a), 32'hffff_ffff,
                 $sformatf("RING_CFG[%0d] written with its reserved bits set", a));
    reg_expect(REG_RESET_STATUS, 32'h0, 32'hffff_ffff, "RESET_STATUS written with its reserved bits set");
    reg_expect(REG_SCHED_ERROR, {30'h0, model.stale, model.underflow}, 32'hffff_ffff,
               "SCHED_ERROR written with its reserved bits set");
    reg_expect(REG_DESC_ERROR, {27'h0, model.desc_error}, 32'hffff_ffff,
               "DESC_ERROR written with its reserved bits set, count cleared");

    // unlisted addresses
    info("bad_desc: unlisted addresses");
    foreach (unlisted[i]) begin
      reg_expect_error(1'b0, unlisted[i], "unlisted read");
      reg_expect_error(1'b1, unlisted[i], "unlisted write");
    end
    reg_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after unlisted writes");
    reg_expect(REG_INGRESS_CTRL, 32'h1, 32'hffff_ffff, "INGRESS_CTRL after unlisted writes");

    check_counts("bad_desc");
    check_errors("bad_desc");
    check_table("bad_desc");
    check_buffer(5, "bad_desc");
    check_buffer(6, "bad_desc");
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================
  //
  // A random dataflow graph over the buffers, built so that its results do
  // not depend on timing: every input is a fill planned earlier with a
  // consumer left, every output buffer has all consumers of its previous
  // fill planned, and reads stay inside words already written.

  longint unsigned random_state;

  function automatic int pick(int n);
    random_state = mix64(random_state);
    return int'(random_state % 64'(n));
  endfunction

  task automatic run_random();
    int pattern[$];
    int fill_gen[64];
    int fill_left[64];
    int fill_known[64];
    bit fill_exists[64];
    int tag;
    int descriptors;
    int check_ids[$];
    longint total;
    logic [31:0] value;

    data_mode = 0;
    random_state = 64'(data_seed) ^ 64'h5151_7a7a_0f0f_3c3c;
    load_common(0, 32, 12000);
    for (int u = 0; u < 8; u++)
      load_coefs(u, 32, 32, 12000, 7);
    eight_sources(15);
    foreach (fill_gen[i]) begin
      fill_exists[i] = (i % 8 == 0);
      fill_gen[i] = (i % 8 == 0) ? 1 : 0;
      fill_left[i] = (i % 8 == 0) ? 15 : 0;
      fill_known[i] = (i % 8 == 0) ? 128 : 0;
    end
    egress_mode = 1;
    egress_ready_pct = 75;

    tag = 0;
    descriptors = 0;
    while (descriptors < 260) begin
      int kind;
      int inputs;
      int ids[4];
      int known;
      int candidates[$];
      kind = pick(100);
      inputs = (kind < 40) ? 1 : (kind < 65) ? 2 + pick(3) : 1;

      // inputs: planned fills with a consumer left
      candidates.delete();
      foreach (fill_exists[i])
        if (fill_exists[i] && fill_left[i] > 0 && fill_known[i] >= 4)
          candidates.push_back(i);
      if (candidates.size() < inputs)
        continue;
      known = 128;
      for (int i = 0; i < inputs; i++) begin
        int k;
        k = pick(candidates.size());
        ids[i] = candidates[k];
        candidates.delete(k);
        if (fill_known[ids[i]] < known)
          known = fill_known[ids[i]];
      end

      if (kind >= 65) begin
        int count;
        int base;
        count = 1 + pick(known < 16 ? known : 16);
        base = pick(known - count + 1);
        send(egress_desc(ids[0], fill_gen[ids[0]], base, count - 1, tag));
        tag = (tag + 1) % 256;
        fill_left[ids[0]]--;
        descriptors++;
      end else begin
        int out_id;
        int target;
        int count;
        int base;
        int consumers;
        int shift;
        int coef_base;
        candidates.delete();
        foreach (fill_exists[i])
          if (i % 8 != 0 && fill_left[i] == 0 && !(i inside {ids[0], ids[1], ids[2], ids[3]}))
            candidates.push_back(i);
        if (candidates.size() == 0)
          continue;
        out_id = candidates[pick(candidates.size())];
        target = pick(9);
        consumers = 1 + pick(3);
        shift = 8 + pick(12);
        if (inputs == 1) begin
          int length;
          int inner;
          int outer;
          int span;
          length = 1 + pick(4);
          inner = pick(2);
          outer = pick(2);
          count = 1 + pick(32);
          span = (count - 1) * outer + (length - 1) * inner;
          while (span >= known) begin
            count = (count + 1) / 2;
            length = 1;
            span = (count - 1) * outer;
          end
          base = pick(known - span);
          coef_base = (target == 8) ? pick(32 - length) : pick(64 - length);
          send(mac_desc(target, consumers, out_id, fill_gen[out_id] + 1, ids[0], fill_gen[ids[0]], shift, base,
                        count - 1, coef_base, length - 1, inner, outer, 1, 0));
        end else begin
          count = 1 + pick(known < 32 ? known : 32);
          base = pick(known - count + 1);
          coef_base = (target == 8) ? pick(32 - inputs) : pick(64 - inputs);
          send(combine_desc(target, consumers, out_id, fill_gen[out_id] + 1, inputs,
                            ids[0], fill_gen[ids[0]], ids[1], fill_gen[ids[1]],
                            (inputs > 2) ? ids[2] : 62, (inputs > 2) ? fill_gen[ids[2]] : 0,
                            (inputs > 3) ? ids[3] : 61, (inputs > 3) ? fill_gen[ids[3]] : 0,
                            shift, base, count - 1, coef_base));
        end
        for (int i = 0; i < inputs; i++)
          fill_left[ids[i]]--;
        fill_gen[out_id] = (fill_gen[out_id] + 1) & 127;
        fill_left[out_id] = consumers;
        fill_known[out_id] = (fill_exists[out_id] && fill_known[out_id] > count) ? fill_known[out_id] : count;
        fill_exists[out_id] = 1'b1;
        descriptors++;
      end
    end

    // every fill still owed a consumer is read out
    foreach (fill_exists[i])
      if (i % 8 != 0 && fill_exists[i])
        while (fill_left[i] > 0) begin
          send(egress_desc(i, fill_gen[i], 0, fill_known[i] - 1, tag));
          tag = (tag + 1) % 256;
          fill_left[i]--;
        end
    wait_egress(20000);
    egress_mode = 0;

    total = 0;
    for (int u = 0; u < 8; u++) begin
      reg_read(REG_UNIT_MACS + 12'(4 * u), value);
      total += longint'(value);
      if (longint'(value) < model.unit_macs[u] ||
          longint'(value) > model.unit_macs[u] + model.any_unit_macs)
        fail($sformatf("UNIT_MACS[%0d] read %0d, named tasks give %0d and target 8 tasks %0d more at most",
                       u, value, model.unit_macs[u], model.any_unit_macs));
    end
    begin
      longint sum;
      sum = model.any_unit_macs;
      for (int u = 0; u < 8; u++)
        sum += model.unit_macs[u];
      if (total != sum)
        fail($sformatf("UNIT_MACS add up to %0d, the tasks to %0d", total, sum));
    end
    for (int i = 0; i < 64; i += 3)
      check_buffer(i, "random");
    check_counts("random");
    check_errors("random");
    check_table("random");
  endtask

  // ==========================================================================
  // Reset tasks
  // ==========================================================================

  // 16 antennas at full rate, antennas 0 to 3 also read by egress
  task automatic reset_setup();
    int pattern[$];
    for (int u = 0; u < 8; u++)
      load_coefs(u, 0, 8, 9000, 0);
    for (int a = 0; a < 16; a++)
      ring_config(a, (a / 2) * 8 + (a % 2) * 2, 2, (a < 4) ? 2 : 1);
    set_enables(16'hffff);
    pattern_range(pattern, 0, 16);
    ingress_start(pattern);
  endtask

  // two 512-cycle mac tasks per unit on one segment, egress of every result
  task automatic reset_traffic(int segment, int tag_base, bit probed = 1'b0);
    for (int u = 0; u < 8; u++)
      for (int h = 0; h < 2; h++) begin
        int antenna;
        antenna = 2 * u + h;
        send(mac_desc(u, 1, u * 8 + 4 + 2 * (segment % 2) + h, segment / 2 + 1,
                      (antenna / 2) * 8 + (antenna % 2) * 2 + (segment % 2), segment / 2 + 1,
                      15, u + h, 127, 0, 3, 1, 1, 1, 8));
      end
    for (int u = 0; u < 8; u++)
      for (int h = 0; h < 2; h++)
        send(egress_desc(u * 8 + 4 + 2 * (segment % 2) + h, segment / 2 + 1, u * 3 + h, 31, tag_base + 2 * u + h));
    for (int a = probed ? 1 : 0; a < 4; a++)
      send(egress_desc((a / 2) * 8 + (a % 2) * 2 + (segment % 2), segment / 2 + 1, 0, 127, tag_base + 16 + a));
  endtask

  // settings that relock the PLL; the core comes back in reset
  task automatic pll_relock(logic [31:0] value, string what);
    logic [31:0] status;
    real start;
    ingress_hold();
    reset_track = 1'b1;
    probe = null;
    reg_write(REG_PLL_CTRL, value);
    reg_expect(REG_PLL_CTRL, value, 32'h1ff, what);
    start = $realtime;
    while ((core_resets == 0 || in_core_reset) && $realtime - start < 60000.0)
      reg_read(REG_PLL_STATUS, status);
    if (core_resets == 0)
      info($sformatf("%s: PLL_CTRL %h did not take the core through reset", what, value));
    else if (in_core_reset)
      fail($sformatf("%s: core still in reset 60 us after PLL_CTRL was written", what));
    reset_track = 1'b0;
    core_resets = 0;
    wait_core_up(100, what);
    reg_expect(REG_RESET_STATUS, 32'h3, 32'h7, {what, ": RESET_STATUS after the relock"});
    reg_write(REG_RESET_STATUS, 32'h7);
    reg_expect(REG_RESET_STATUS, 32'h0, 32'h7, {what, ": RESET_STATUS cleared"});
  endtask

  // ==========================================================================
  // Core register access cut by a short core reset
  // ==========================================================================

  localparam logic [31:0] RING_CFG_PROGRAMMED = 32'h0000_2045;

  int cut_late_refused;
  int cut_late_taken;
  int cut_after_end;

  // PLL_STATUS polled only once the ports are out of reset and the APB side
  // has had its five cycles, since a short reset may never show there at all
  task automatic wait_core_status(string what);
    logic [31:0] status;
    wait_ticks(3);
    for (int n = 0; n < 200 && s_in_ready !== 1'b1; n++)
      @(core_tick);
    repeat (6) @(posedge apb_clk);
    status = '0;
    for (int n = 0; n < 20; n++) begin
      reg_read(REG_PLL_STATUS, status);
      if (status[1:0] == 2'b01)
        break;
    end
    register_checks++;
    if (status[1:0] != 2'b01)
      fail($sformatf("%s: PLL_STATUS %h, LOCK 1 and CORE_RESET 0 never read", what, status));
  endtask

  // rst_n falls at a core clock fall, delay core cycles after apb_psel or
  // apb_penable rises, and stays low for width core cycles
  task automatic cut_reset_pulse(bit from_enable, int delay, int width, output real start_ns);
    if (from_enable)
      @(posedge apb_penable);
    else
      @(posedge apb_psel);
    repeat (delay) @(negedge core_clk_out);
    rst_n = 1'b0;
    start_ns = $realtime;
    repeat (width) @(negedge core_clk_out);
    rst_n = 1'b1;
  endtask

  task automatic cut_access(bit write, bit from_enable, int delay, int width);
    logic [11:0] address;
    logic [31:0] rdata;
    bit slverr;
    bit done;
    int resets;
    real start_ns;
    real access_end_ns;
    string what;
    string access;
    string edge_name;

    address = write ? REG_INGRESS_CTRL : REG_RING_CFG;
    access = "RING_CFG[0] read";
    if (write)
      access = "INGRESS_CTRL write";
    edge_name = "apb_psel";
    if (from_enable)
      edge_name = "apb_penable";
    what = $sformatf("%s, rst_n low %0d core cycles from %0d after %s rose", access, width, delay, edge_name);
    if (!write)
      reg_write(REG_RING_CFG, RING_CFG_PROGRAMMED);
    resets = core_resets;

    fork
      apb_transfer(write, address, 32'h0000_00ff, rdata, slverr, done);
      begin
        @(posedge apb_penable);
        @(posedge apb_clk);
        access_end_ns = $realtime;
      end
      cut_reset_pulse(from_enable, delay, width, start_ns);
    join

    // refused when the reset began in the setup phase or the first access cycle
    register_checks++;
    if (!done)
      fail({what, ": no apb_pready"});
    else if (start_ns < access_end_ns && !slverr) begin
      if (write)
        fail({what, ": ended without apb_pslverr"});
      else
        fail($sformatf("%s: ended without apb_pslverr, read %h", what, rdata));
    end else if (slverr && !write && rdata != 0)
      fail($sformatf("%s: refused read returned %h, not 0", what, rdata));
    else if (!slverr && !write && rdata != RING_CFG_PROGRAMMED)
      fail($sformatf("%s: read without apb_pslverr returned %h, not the programmed %h", what, rdata,
                     RING_CFG_PROGRAMMED));
    if (done && start_ns >= access_end_ns) begin
      if (start_ns >= access_end_ns + 10.0 * apb_last_waits)
        cut_after_end++;
      else if (slverr)
        cut_late_refused++;
      else
        cut_late_taken++;
    end

    wait_core_status(what);
    if (core_resets == resets)
      fail({what, ": ingress_tready did not fall"});
    reg_expect(REG_INGRESS_CTRL, 32'h0, 32'hffff_ffff, {what, ": INGRESS_CTRL after the reset"});
    reg_expect(REG_RESET_STATUS, 32'h1, 32'h7, {what, ": RESET_STATUS after the reset"});
    reg_write(REG_RESET_STATUS, 32'h7);
    reg_expect(REG_RESET_STATUS, 32'h0, 32'h7, {what, ": RESET_STATUS cleared"});
  endtask

  // ==========================================================================
  // Core register access just after a short core reset
  // ==========================================================================

  localparam logic [31:0] RING_CFG_RESET = 32'h0000_1000;

  // by window: 0 rst_n low at the setup phase, 1 ended before it, 2 ended
  // early enough for the APB side to have seen the end
  int early_refused[3];
  int early_taken[3];

  // rst_n falls at the first core clock fall after a point lead half APB
  // cycles before apb_psel rises, and stays low for width core cycles. The
  // core domain has left reset by the third core clock rise after rst_n.
  task automatic early_reset_pulse(int lead, int width, output real start_ns, output real end_ns,
                                   output real core_up_ns);
    if (lead % 2 == 1)
      @(posedge apb_clk);
    @(negedge core_clk_out);
    rst_n = 1'b0;
    start_ns = $realtime;
    repeat (width) @(negedge core_clk_out);
    rst_n = 1'b1;
    end_ns = $realtime;
    repeat (3) @(posedge core_clk_out);
    core_up_ns = $realtime;
  endtask

  task automatic early_access(bit write, int lead, int width);
    logic [11:0] address;
    logic [31:0] rdata;
    logic [31:0] expected;
    bit slverr;
    bit done;
    int resets;
    real psel_ns;
    real start_ns;
    real end_ns;
    real core_up_ns;
    int window;
    string what;
    string access;

    address = write ? REG_INGRESS_CTRL : REG_RING_CFG;
    access = "RING_CFG[0] read";
    if (write)
      access = "INGRESS_CTRL write";
    what = $sformatf("%s, rst_n low %0d core cycles from %0d.%0d APB cycles before apb_psel rose", access, width,
                     lead / 2, 5 * (lead % 2));
    if (!write)
      reg_write(REG_RING_CFG, RING_CFG_PROGRAMMED);
    resets = core_resets;

    // apb_psel rises at the ((lead + 1) / 2)th APB clock fall from here
    @(negedge apb_clk);
    fork
      begin
        repeat ((lead + 1) / 2 - 1) @(negedge apb_clk);
        apb_transfer(write, address, 32'h0000_00ff, rdata, slverr, done);
      end
      begin
        @(posedge apb_psel);
        psel_ns = $realtime;
      end
      early_reset_pulse(lead, width, start_ns, end_ns, core_up_ns);
    join

    // rst_n still low at the setup phase: refused. Ended before it: either
    // ending, with data and effect to match. Ended so early that the APB
    // side has seen the core leave reset: carried out.
    window = 1;
    if (end_ns > psel_ns)
      window = 0;
    else if (psel_ns >= core_up_ns + 50.0)
      window = 2;
    register_checks++;
    if (!done)
      fail({what, ": no apb_pready"});
    else if (window == 0 && !slverr) begin
      if (write)
        fail({what, ": rst_n low at the setup phase, ended without apb_pslverr"});
      else
        fail($sformatf("%s: rst_n low at the setup phase, ended without apb_pslverr, read %h", what, rdata));
    end else if (window == 2 && slverr)
      fail($sformatf("%s: ended with apb_pslverr %0.1f ns after the core domain left reset", what,
                     psel_ns - core_up_ns));
    else if (slverr && !write && rdata != 0)
      fail($sformatf("%s: refused read returned %h, not 0", what, rdata));
    else if (!slverr && !write && rdata != RING_CFG_RESET)
      fail($sformatf("%s: read without apb_pslverr returned %h, not the reset value %h", what, rdata,
                     RING_CFG_RESET));
    if (done && slverr)
      early_refused[window]++;
    else if (done)
      early_taken[window]++;

    // a write carried out stays after the reset
    wait_core_status(what);
    if (core_resets == resets)
      fail({what, ": ingress_tready did not fall"});
    expected = (write && done && !slverr && window != 0) ? 32'h0000_00ff : 32'h0;
    reg_expect(REG_INGRESS_CTRL, expected, 32'hffff_ffff, {what, ": INGRESS_CTRL after the access"});
    if (expected != 0)
      reg_write(REG_INGRESS_CTRL, 32'h0);
    reg_expect(REG_RESET_STATUS, 32'h1, 32'h7, {what, ": RESET_STATUS after the reset"});
    reg_write(REG_RESET_STATUS, 32'h7);
    reg_expect(REG_RESET_STATUS, 32'h0, 32'h7, {what, ": RESET_STATUS cleared"});
  endtask

  task automatic run_cut_access();
    int leads[] = '{16, 12, 6, 4, 3, 2, 1};
    int widths[] = '{1, 2, 3, 5, 7, 10, 12, 15, 20};

    info("core_reset: core register accesses cut by short core resets");
    ingress_hold();
    reset_track = 1'b1;
    probe = null;
    cut_late_refused = 0;
    cut_late_taken = 0;
    cut_after_end = 0;
    reg_expect(REG_INGRESS_CTRL, 32'h0, 32'hffff_ffff, "INGRESS_CTRL before the cut accesses");

    // setup phase and first access cycle: every width is refused
    for (int width = 1; width <= 20; width++) begin
      cut_access(1'b1, 1'b0, 2, width);
      cut_access(1'b1, 1'b1, 1, width);
      cut_access(1'b1, 1'b1, 4, width);
    end
    for (int width = 1; width <= 20; width++) begin
      cut_access(1'b0, 1'b0, 2, width);
      cut_access(1'b0, 1'b1, 1, width);
      cut_access(1'b0, 1'b1, 4, width);
    end

    // later in the access phase either ending is allowed
    for (int width = 1; width <= 20; width++)
      for (int read = 0; read < 2; read++) begin
        cut_access(!read, 1'b1, 10, width);
        cut_access(!read, 1'b1, 20, width);
      end
    info($sformatf("core_reset: resets later in the access phase: %0d refused, %0d carried out, %0d after its end",
                   cut_late_refused, cut_late_taken, cut_after_end));

    // resets from 8 to 0.5 APB cycles before apb_psel rises (lead in half cycles)
    early_refused = '{0, 0, 0};
    early_taken = '{0, 0, 0};
    foreach (leads[i])
      foreach (widths[j]) begin
        early_access(1'b1, leads[i], widths[j]);
        early_access(1'b0, leads[i], widths[j]);
      end
    info($sformatf("core_reset: resets before the setup phase: %0d refused, %0d carried out",
                   early_refused[0] + early_refused[1] + early_refused[2],
                   early_taken[0] + early_taken[1] + early_taken[2]));
    info($sformatf("core_reset: refused/carried out: low at apb_psel %0d/%0d, ended earlier %0d/%0d, end seen by APB %0d/%0d",
                   early_refused[0], early_taken[0], early_refused[1], early_taken[1], early_refused[2],
                   early_taken[2]));

    reset_track = 1'b0;
    core_resets = 0;
    check_errors("after the cut accesses");
    check_table("after the cut accesses");
  endtask

  // ==========================================================================
  // Core register access cut by a core reset just after a reset
  // ==========================================================================

  int restart_trials;
  int restart_refused;
  int restart_at_once;
  int restart_taken;

  // rst_n falls offset_ns after apb_psel rises, stays low over width rising
  // edges of core_clk_out and rises at the next fall
  task automatic setup_reset_pulse(real offset_ns, int width);
    @(posedge apb_psel);
    #(offset_ns);
    rst_n = 1'b0;
    repeat (width) @(posedge core_clk_out);
    @(negedge core_clk_out);
    rst_n = 1'b1;
  endtask

  // The first reset is apb_rst_n for 4 APB cycles (case A) or rst_n for 40
  // core cycles (case B). apb_psel rises at the apb_clk fall after the given
  // rise of apb_clk that follows the first reset's release.
  task automatic restart_access(string name, bit apb_first, int rises, bit write, int offset_tenths, int width);
    logic [11:0] address;
    logic [31:0] rdata;
    logic [31:0] value;
    bit slverr;
    bit done;
    bit landed;
    int resets;
    int waits;
    string what;
    string access;

    address = write ? REG_INGRESS_CTRL : REG_RING_CFG;
    access = "RING_CFG[0] read";
    if (write)
      access = "INGRESS_CTRL write";
    what = $sformatf("%s, %s, rst_n low over %0d core cycles from %0d.%0d ns after apb_psel rose", name, access,
                     width, offset_tenths / 10, offset_tenths % 10);
    if (!write)
      reg_write(REG_RING_CFG, RING_CFG_PROGRAMMED);
    resets = core_resets;

    // first reset
    if (apb_first) begin
      @(negedge apb_clk);
      apb_rst_n = 1'b0;
      repeat (4) @(negedge apb_clk);
      apb_rst_n = 1'b1;
    end else begin
      @(negedge core_clk_out);
      rst_n = 1'b0;
      repeat (40) @(negedge core_clk_out);
      rst_n = 1'b1;
    end
    repeat (rises) @(posedge apb_clk);

    fork
      apb_transfer(write, address, 32'h0000_00ff, rdata, slverr, done);
      setup_reset_pulse(real'(offset_tenths) / 10.0, width);
    join
    waits = apb_last_waits;

    register_checks++;
    if (!done)
      fail({what, ": no apb_pready"});
    else if (!slverr) begin
      if (write)
        fail({what, ": ended without apb_pslverr"});
      else
        fail($sformatf("%s: ended without apb_pslverr, read %h", what, rdata));
    end else if (!write && rdata != 0)
      fail($sformatf("%s: refused read returned %h, not 0", what, rdata));

    // never carried out, also behind an apb_pslverr
    wait_core_status(what);
    if (core_resets - resets != (apb_first ? 1 : 2))
      fail($sformatf("%s: ingress_tready fell %0d times, not %0d", what, core_resets - resets, apb_first ? 1 : 2));
    reg_read(REG_INGRESS_CTRL, value);
    register_checks++;
    landed = (value == 32'h0000_00ff);
    if (value != 0)
      fail($sformatf("%s: INGRESS_CTRL after the reset read %h, not 0", what, value));
    if (!write)
      reg_expect(REG_RING_CFG, RING_CFG_RESET, 32'hffff_ffff, {what, ": RING_CFG[0] after the reset"});
    reg_expect(REG_RESET_STATUS, apb_first ? 32'h5 : 32'h1, 32'h7, {what, ": RESET_STATUS after the reset"});
    reg_write(REG_RESET_STATUS, 32'h7);

    restart_trials++;
    if (done && slverr && !landed) begin
      restart_refused++;
      if (waits == 0)
        restart_at_once++;
    end else if (done && (!slverr || landed))
      restart_taken++;
  endtask

  // pulse offsets from 0.3 ns, step tenths of a ns apart, over the setup phase
  task automatic restart_sweep(string name, bit apb_first, int rises, int step);
    restart_trials = 0;
    restart_refused = 0;
    restart_at_once = 0;
    restart_taken = 0;
    for (int width = 1; width <= 8; width++)
      for (int offset = 3; offset < 100; offset += step) begin
        restart_access(name, apb_first, rises, 1'b1, offset, width);
        restart_access(name, apb_first, rises, 1'b0, offset, width);
      end
    info($sformatf("%s: %s: %0d trials, %0d refused (%0d of them with no wait state), %0d carried out", test_name,
                   name, restart_trials, restart_refused, restart_at_once, restart_taken));
  endtask

  // Case A: setup phase in the first APB cycle after an APB reset
  task automatic run_apb_restart_cut();
    info("apb_reset: core register accesses just after apb_rst_n, cut by a short core reset");
    ingress_hold();
    reset_track = 1'b1;
    probe = null;
    reg_expect(REG_INGRESS_CTRL, 32'h0, 32'hffff_ffff, "INGRESS_CTRL before the accesses after apb_rst_n");
    restart_sweep("case A, after apb_rst_n", 1'b1, 2, 10);
    reset_track = 1'b0;
    core_resets = 0;
    check_errors("after the accesses after apb_rst_n");
    check_table("after the accesses after apb_rst_n");
  endtask

  // Case B: setup phase from the third apb_clk rise after a core reset, and
  // one APB cycle either side of it. The APB side sees the core leave reset
  // only at about the fourth rise, so the later start is swept as densely.
  task automatic run_core_restart_cut();
    info("core_reset: core register accesses just after rst_n, cut by a second short core reset");
    ingress_hold();
    reset_track = 1'b1;
    probe = null;
    reg_expect(REG_INGRESS_CTRL, 32'h0, 32'hffff_ffff, "INGRESS_CTRL before the accesses after rst_n");
    restart_sweep("case B, setup phase from apb_clk rise 3 after rst_n", 1'b0, 3, 10);
    restart_sweep("case B, setup phase from apb_clk rise 2 after rst_n", 1'b0, 2, 20);
    restart_sweep("case B, setup phase from apb_clk rise 4 after rst_n", 1'b0, 4, 10);
    reset_track = 1'b0;
    core_resets = 0;
    check_errors("after the accesses after rst_n");
    check_table("after the accesses after rst_n");
  endtask

  // ==========================================================================
  // Accesses at the fifth apb_clk rise after a core reset
  // ==========================================================================

  localparam logic [11:0] REG_CUT_RING   = REG_RING_CFG + 12'h014;
  localparam logic [11:0] REG_READ_RING  = REG_RING_CFG + 12'h018;
  localparam logic [11:0] REG_WRITE_RING = REG_RING_CFG + 12'h01c;

  // bus state when rst_n falls
  localparam int BUS_IDLE           = 0;
  localparam int BUS_READ_SETUP     = 1;
  localparam int BUS_READ_FIRST     = 2;
  localparam int BUS_READ_SECOND    = 3;
  localparam int BUS_WRITE_SETUP    = 4;
  localparam int BUS_WRITE_FIRST    = 5;
  localparam int BUS_WRITE_SECOND   = 6;
  localparam int BUS_PLL_READ       = 7;
  localparam int BUS_READ_RESPONSE  = 8;
  localparam int BUS_WRITE_RESPONSE = 9;
  localparam int BUS_STATES         = 10;

  // access set up at rise 5
  localparam int AT_STATUS = 0;
  localparam int AT_READ   = 1;
  localparam int AT_WRITE  = 2;

  string           fifth_group;
  int              fifth_trials;
  int              fifth_status_trials;
  int              fifth_status_right;
  int              fifth_access_trials;
  int              fifth_access_done;
  int              fifth_misses;
  int              fifth_cut_refused;
  int              fifth_cut_taken;
  int              fifth_cut_ended;
  bit              fifth_missed;
  real             fifth_miss_gaps[$];
  longint unsigned fifth_random;
  real             pready_rise_ns;

  always @(posedge apb_pready)
    pready_rise_ns = $realtime;

  function automatic real fifth_fraction();
    fifth_random = mix64(fifth_random);
    return real'(fifth_random % 64'd10000) / 10000.0;
  endfunction

  function automatic int fifth_pick(int count);
    fifth_random = mix64(fifth_random);
    return int'(fifth_random % 64'(count));
  endfunction

  // Every miss is printed, also past the 60 lines that fail() prints, so
  // that a sweep shows all of its failing offsets.
  function automatic void fifth_miss(string text);
    fifth_missed = 1'b1;
    fail(text);
    if (failures > 60)
      $display("FAIL %0.3f ns %s: %s", $realtime, test_name, text);
  endfunction

  // 0 idle, 1 setup phase, 2 first access cycle, 3 second access cycle,
  // 4 fourth access cycle (PLL_CTRL), 5 apb_pready cycle
  function automatic int bus_window(int bus);
    case (bus)
      BUS_IDLE:                          return 0;
      BUS_READ_SETUP, BUS_WRITE_SETUP:   return 1;
      BUS_READ_FIRST, BUS_WRITE_FIRST:   return 2;
      BUS_READ_SECOND, BUS_WRITE_SECOND: return 3;
      BUS_PLL_READ:                      return 4;
      default:                           return 5;
    endcase
  endfunction

  function automatic string bus_name(int bus);
    case (bus)
      BUS_IDLE:          return "bus idle";
      BUS_READ_SETUP:    return "RING_CFG[5] read in its setup phase";
      BUS_READ_FIRST:    return "RING_CFG[5] read in its first access cycle";
      BUS_READ_SECOND:   return "RING_CFG[5] read in its second access cycle";
      BUS_WRITE_SETUP:   return "INGRESS_CTRL write in its setup phase";
      BUS_WRITE_FIRST:   return "INGRESS_CTRL write in its first access cycle";
      BUS_WRITE_SECOND:  return "INGRESS_CTRL write in its second access cycle";
      BUS_PLL_READ:      return "PLL_CTRL read in its fourth access cycle";
      BUS_READ_RESPONSE: return "RING_CFG[5] read in its apb_pready cycle";
      default:           return "INGRESS_CTRL write in its apb_pready cycle";
    endcase
  endfunction

  function automatic string marker_name(int window);
    case (window)
      0:       return "an apb_clk rise";
      1:       return "apb_psel rose";
      5:       return "apb_pready rose";
      default: return "apb_penable rose";
    endcase
  endfunction

  task automatic fifth_marker(int window);
    case (window)
      0:       @(posedge apb_clk);
      1:       @(posedge apb_psel);
      5:       @(posedge apb_pready);
      default: @(posedge apb_penable);
    endcase
  endtask

  // rst_n low over width rising edges of core_clk_out, up at the next fall
  task automatic fifth_pulse(int width, output real fall_ns);
    rst_n = 1'b0;
    fall_ns = $realtime;
    repeat (width) @(posedge core_clk_out);
    @(negedge core_clk_out);
    rst_n = 1'b1;
  endtask

  // One trial: rst_n falls fraction x 10 ns into the window of the bus state,
  // optionally followed gap_ns after its rise by a second pulse, and one
  // access is set up at the fifth apb_clk rise after the core domain leaves
  // reset (ingress_tready high at a core clock rise).
  task automatic fifth_trial(int bus, int width, int at, real fraction, int second_width = 0,
                             real gap_ns = 0.0);
    logic [11:0] cut_address;
    logic [31:0] cut_rdata;
    logic [31:0] rdata;
    logic [31:0] wdata;
    logic [31:0] value;
    bit          cut_write;
    bit          cut_slverr;
    bit          cut_done;
    bit          slverr;
    bit          done;
    bit          made;
    bit          carried;
    bit          ended_first;
    int          window;
    int          resets;
    int          rises;
    int          waits;
    real         delay_ns;
    real         start_ns;
    real         fall_ns;
    real         second_ns;
    real         up_ns;
    real         rise1_ns;
    real         rise5_ns;
    real         cut_pready_ns;
    string       what;
    string       access;

    window = bus_window(bus);
    cut_write = (bus == BUS_WRITE_SETUP || bus == BUS_WRITE_FIRST || bus == BUS_WRITE_SECOND ||
                 bus == BUS_WRITE_RESPONSE);
    cut_address = REG_CUT_RING;
    if (cut_write)
      cut_address = REG_INGRESS_CTRL;
    else if (bus == BUS_PLL_READ)
      cut_address = REG_PLL_CTRL;
    delay_ns = 10.0 * fraction;
    if (window == 3)
      delay_ns += 10.0;
    else if (window == 4)
      delay_ns += 30.0;
    wdata = {16'h0, 4'(2 + fifth_trials % 14), 3'b000, 3'(fifth_trials % 8), 6'(fifth_trials % 64)};
    access = "PLL_STATUS read";
    if (at == AT_READ)
      access = "RING_CFG[6] read";
    else if (at == AT_WRITE)
      access = "RING_CFG[7] write";
    fifth_trials++;
    fifth_missed = 1'b0;

    if (window != 0 && !cut_write && bus != BUS_PLL_READ)
      reg_write(REG_CUT_RING, RING_CFG_PROGRAMMED);
    resets = core_resets;
    cut_done = 1'b1;
    cut_slverr = 1'b0;
    cut_rdata = '0;
    second_ns = 0.0;

    fork
      begin
        if (window != 0)
          apb_transfer(cut_write, cut_address, 32'h0000_00ff, cut_rdata, cut_slverr, cut_done);
      end
      begin
        fifth_marker(window);
        start_ns = $realtime;
        #(delay_ns);
        fifth_pulse(width, fall_ns);
        if (second_width > 0) begin
          #(gap_ns);
          fifth_pulse(second_width, second_ns);
        end

        // first core clock rise with ingress_tready high, then five apb_clk rises
        do
          @(core_tick);
        while (in_core_reset);
        up_ns = $realtime;
        rises = 0;
        while (rises < 5) begin
          @(posedge apb_clk);
          if ($realtime > up_ns) begin
            rises++;
            if (rises == 1)
              rise1_ns = $realtime;
          end
        end
        rise5_ns = $realtime;
      end
    join
    cut_pready_ns = pready_rise_ns;

    what = $sformatf("%s, %s, rst_n low over %0d core cycles from %0.3f ns after %s", fifth_group, bus_name(bus),
                     width, delay_ns, marker_name(window));
    if (second_width > 0)
      what = {what, $sformatf(", then over %0d from %0.3f ns after it rose", second_width, gap_ns)};
    what = {what, $sformatf(", core out of reset %0.3f ns before rise 1", rise1_ns - up_ns)};

    // access at rise 5
    register_checks++;
    made = ($realtime <= rise5_ns + 0.001);
    done = 1'b0;
    slverr = 1'b0;
    rdata = '0;
    waits = 0;
    if (!made)
      fifth_miss($sformatf("%s: the access in flight ended %0.1f ns after rise 5, so no %s was set up there", what,
                           $realtime - rise5_ns, access));
    else begin
      case (at)
        AT_STATUS: apb_transfer(1'b0, REG_PLL_STATUS, '0, rdata, slverr, done);
        AT_READ:   apb_transfer(1'b0, REG_READ_RING, '0, rdata, slverr, done);
        default:   apb_transfer(1'b1, REG_WRITE_RING, wdata, rdata, slverr, done);
      endcase
      waits = apb_last_waits;
    end
    carried = 1'b0;
    if (at == AT_STATUS) begin
      fifth_status_trials++;
      if (made && done && !slverr && rdata == 32'h1 && waits == 0)
        fifth_status_right++;
      else if (made)
        fifth_miss($sformatf("%s: %s at rise 5 returned %h (apb_pslverr %0d, %0d wait states, apb_pready %0d), not 00000001 at once",
                             what, access, rdata, slverr, waits, done));
    end else begin
      fifth_access_trials++;
      if (made && !done)
        fifth_miss($sformatf("%s: %s at rise 5 got no apb_pready", what, access));
      else if (made && slverr)
        fifth_miss($sformatf("%s: %s at rise 5 ended with apb_pslverr, read %h", what, access, rdata));
      else if (made && at == AT_READ && rdata != RING_CFG_RESET)
        fifth_miss($sformatf("%s: %s at rise 5 returned %h, not the reset value %h", what, access, rdata,
                             RING_CFG_RESET));
      else if (made)
        carried = 1'b1;
    end

    // settle before the checks that follow
    if (!(at == AT_STATUS && rdata == 32'h1) && !(at != AT_STATUS && done && !slverr)) begin
      value = '0;
      for (int n = 0; n < 20; n++) begin
        reg_read(REG_PLL_STATUS, value);
        if (value[1:0] == 2'b01)
          break;
      end
      if (value[1:0] != 2'b01)
        fifth_miss($sformatf("%s: PLL_STATUS %h, LOCK 1 and CORE_RESET 0 never read", what, value));
    end

    // the write at rise 5 read back, and a refused one has no effect
    if (at == AT_WRITE && done) begin
      reg_read(REG_WRITE_RING, value);
      register_checks++;
      if (!slverr && value != wdata) begin
        fifth_miss($sformatf("%s: RING_CFG[7] read %h after the write of %h at rise 5", what, value, wdata));
        carried = 1'b0;
      end else if (slverr && value != RING_CFG_RESET)
        fifth_miss($sformatf("%s: the refused write at rise 5 left RING_CFG[7] at %h", what, value));
    end
    if (carried)
      fifth_access_done++;

    // the access that rst_n met
    if (window != 0) begin
      register_checks++;
      ended_first = (cut_pready_ns >= start_ns && cut_pready_ns <= fall_ns);
      if (ended_first)
        fifth_cut_ended++;
      if (!cut_done)
        fifth_miss($sformatf("%s: the access in flight got no apb_pready", what));
      else if (bus == BUS_PLL_READ) begin
        if (cut_slverr || cut_rdata[8:0] != PLL_CTRL_DEFAULT[8:0])
          fifth_miss($sformatf("%s: PLL_CTRL read %h (apb_pslverr %0d), not %h", what, cut_rdata, cut_slverr,
                               PLL_CTRL_DEFAULT));
      end else begin
        if (cut_slverr)
          fifth_cut_refused++;
        else
          fifth_cut_taken++;
        if ((window == 1 || window == 2) && !cut_slverr)
          fifth_miss($sformatf("%s: the access in flight ended without apb_pslverr, read %h", what, cut_rdata));
        else if (cut_slverr && !cut_write && cut_rdata != 0)
          fifth_miss($sformatf("%s: the refused read in flight returned %h, not 0", what, cut_rdata));
        else if (!cut_slverr && !cut_write && cut_rdata != RING_CFG_PROGRAMMED)
          fifth_miss($sformatf("%s: the read in flight returned %h without apb_pslverr, not the programmed %h", what,
                               cut_rdata, RING_CFG_PROGRAMMED));
      end
    end
    if (cut_write) begin
      reg_read(REG_INGRESS_CTRL, value);
      register_checks++;
      if (value != 0)
        fifth_miss($sformatf("%s: INGRESS_CTRL read %h after the reset, the write in flight must not land", what,
                             value));
    end

    register_checks++;
    if (core_resets == resets)
      fifth_miss({what, ": ingress_tready did not fall"});
    reg_read(REG_RESET_STATUS, value);
    register_checks++;
    if (value[2:0] != 3'b001)
      fifth_miss($sformatf("%s: RESET_STATUS read %h after the reset, not CORE alone", what, value));
    reg_write(REG_RESET_STATUS, 32'h7);

    if (fifth_missed) begin
      fifth_misses++;
      if (second_width > 0)
        fifth_miss_gaps.push_back(gap_ns);
    end
  endtask

  task automatic fifth_start(string group);
    fifth_group = group;
    fifth_trials = 0;
    fifth_status_trials = 0;
    fifth_status_right = 0;
    fifth_access_trials = 0;
    fifth_access_done = 0;
    fifth_misses = 0;
    fifth_cut_refused = 0;
    fifth_cut_taken = 0;
    fifth_cut_ended = 0;
    fifth_miss_gaps.delete();
  endtask

  task automatic fifth_summary();
    info($sformatf("core_reset: rise 5, %s: %0d trials, PLL_STATUS right %0d of %0d, accesses carried out %0d of %0d, %0d misses",
                   fifth_group, fifth_trials, fifth_status_right, fifth_status_trials, fifth_access_done,
                   fifth_access_trials, fifth_misses));
  endtask

  task automatic run_fifth_rise();
    int    widths[] = '{1, 2, 3, 4, 5, 6, 7, 8, 300};
    int    state_widths[] = '{1, 2, 4, 8};
    int    bus;
    int    first_width;
    real   shift;
    real   fraction;
    real   gap;
    string gaps;

    info("core_reset: accesses set up at the fifth apb_clk rise after a core reset");
    ingress_hold();
    reset_track = 1'b1;
    probe = null;
    fifth_random = mix64(64'(data_seed) ^ 64'h0000_0005_5eed_0005);
    reg_expect(REG_INGRESS_CTRL, 32'h0, 32'hffff_ffff, "INGRESS_CTRL before the accesses at rise 5");

    // reset widths, bus idle
    fifth_start("widths");
    foreach (widths[i])
      for (int j = 0; j < 2; j++)
        for (int at = AT_STATUS; at <= AT_WRITE; at++)
          fifth_trial(BUS_IDLE, widths[i], at, (real'(j) + fifth_fraction()) / 2.0);
    fifth_summary();

    // bus state at the fall of rst_n
    fifth_start("bus states");
    for (int state = BUS_READ_SETUP; state < BUS_STATES; state++)
      foreach (state_widths[i]) begin
        fifth_trial(state, state_widths[i], AT_STATUS, fifth_fraction());
        fifth_trial(state, state_widths[i], ((state + i) % 2 == 1) ? AT_WRITE : AT_READ, fifth_fraction());
      end
    fifth_summary();
    info($sformatf("core_reset: rise 5, bus states: core accesses in flight %0d refused, %0d carried out, %0d ended before rst_n fell",
                   fifth_cut_refused, fifth_cut_taken, fifth_cut_ended));

    // second pulse from 0 to 86 ns after the first rises, in 2 ns steps
    fifth_start("two pulses");
    for (int k = 0; k < 86; k++) begin
      first_width = 1 + fifth_pick(5);
      fraction = fifth_fraction();
      gap = 2.0 * (real'(k / 2) + fifth_fraction());
      if (k % 2 == 0)
        fifth_trial(BUS_IDLE, first_width, AT_STATUS, fraction, 1 + (k / 2) % 5, gap);
      else
        fifth_trial(BUS_IDLE, first_width, (k % 4 == 3) ? AT_WRITE : AT_READ, fraction, 1 + (k / 2 + 2) % 5, gap);
    end
    fifth_summary();
    gaps = "";
    foreach (fifth_miss_gaps[i])
      gaps = {gaps, $sformatf(" %0.1f", fifth_miss_gaps[i])};
    if (fifth_miss_gaps.size() == 0)
      info("core_reset: rise 5, two pulses: no miss with the second pulse from 0 to 86 ns after the first rose");
    else
      info($sformatf("core_reset: rise 5, two pulses: misses with the second pulse at (ns after the first rose):%s",
                     gaps));

    // 40 alignments 0.25 ns apart over one APB period, shared by two bus states
    fifth_start("phases");
    shift = fifth_fraction();
    for (int k = 0; k < 20; k++)
      for (int b = 0; b < 2; b++) begin
        bus = (b == 0) ? BUS_READ_SETUP : BUS_WRITE_FIRST;
        fraction = (real'(2 * k + b) + shift) / 40.0;
        fifth_trial(bus, 1, AT_STATUS, fraction);
        fifth_trial(bus, 1, (k % 2 == 1) ? AT_WRITE : AT_READ, fraction);
      end
    fifth_summary();

    reg_write(REG_WRITE_RING, RING_CFG_RESET);
    reset_track = 1'b0;
    core_resets = 0;
    reg_expect(REG_INGRESS_CTRL, 32'h0, 32'hffff_ffff, "INGRESS_CTRL after the accesses at rise 5");
    reg_expect(REG_RESET_STATUS, 32'h0, 32'h7, "RESET_STATUS after the accesses at rise 5");
    check_errors("after the accesses at rise 5");
    check_table("after the accesses at rise 5");
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  task automatic run_core_reset();
    int reset_ids[] = '{0, 2, 3, 4, 12, 20, 45, 60};
    longint release_cycle;

    data_mode = 0;
    run_cut_access();
    run_core_restart_cut();
    run_fifth_rise();
    pll_relock(pll_ctrl_changed, "PLL_CTRL away from its defaults");
    reset_setup();
    reset_traffic(0, 1);
    reset_traffic(1, 40);
    wait_segments(1, 3000);
    wait_ticks(500);
    egress_mode = 1;
    egress_ready_pct = 50;
    wait_ticks(100);

    // reset in mid-traffic: units busy, egress streaming, ingress at full rate
    info("core_reset: rst_n asserted");
    probe = egress_desc(0, 1, 0, 3, 99);
    reset_track = 1'b1;
    @(negedge core_clk_out);
    rst_n = 1'b0;
    core_reset_cycles = 0;

    // APB side while the core is in reset, once the status has crossed
    reg_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID in core reset");
    repeat (4) @(negedge apb_clk);
    reg_expect(REG_PLL_STATUS, 32'h3, 32'h3, "PLL_STATUS in core reset");
    reg_expect(REG_RESET_STATUS, 32'h1, 32'h7, "RESET_STATUS in core reset");
    reg_expect(REG_PLL_CTRL, pll_ctrl_changed, 32'h1ff, "PLL_CTRL kept over core reset");
    reg_expect_error(1'b0, REG_INGRESS_CTRL, "core register read in core reset");
    reg_expect_error(1'b1, REG_INGRESS_CTRL, "core register write in core reset");
    reg_expect_error(1'b0, REG_BUFFER_STATE + 12'h4, "BUFFER_STATE read in core reset");
    reg_expect_error(1'b1, REG_RING_CFG, "RING_CFG write in core reset");
    if (core_resets != 1 || !in_core_reset)
      fail("ingress_tready did not fall with rst_n");

    // the beat offered at release is antenna 15's, so the writer syncs on it
    while (core_reset_cycles < 400)
      @(core_tick);
    beat_valid = 1'b1;
    beat_antenna = 15;
    beat_last = 1'b1;
    beat_data = ingress_word(15, frames_sent, 15);
    pattern_pos = 15;
    @(negedge core_clk_out);
    #0.002;
    rst_n = 1'b1;
    release_cycle = core_cycle;
    wait_ticks(3);
    if (in_core_reset || first_ready_cycle != release_cycle + 3)
      fail($sformatf("rst_n rose before core cycle %0d: the first cycle out of reset must be cycle %0d, seen %0d",
                     release_cycle + 1, release_cycle + 3, in_core_reset ? -1 : first_ready_cycle));
    if (model.synced !== 1'b1)
      fail("first cycle after core reset: the tlast beat offered was not taken");
    reset_track = 1'b0;

    // everything in the core is at its defaults, the APB side is not
    ingress_hold();
    wait_sent(100);
    reg_expect(REG_RESET_STATUS, 32'h1, 32'h7, "RESET_STATUS after core reset");
    reg_write(REG_RESET_STATUS, 32'h1);
    reg_expect(REG_RESET_STATUS, 32'h0, 32'h7, "RESET_STATUS cleared");
    reg_expect(REG_PLL_STATUS, 32'h1, 32'h3, "PLL_STATUS after core reset");
    reg_expect(REG_PLL_CTRL, pll_ctrl_changed, 32'h1ff, "PLL_CTRL after core reset");
    reg_expect(REG_INGRESS_CTRL, 32'h0, 32'hffff_ffff, "INGRESS_CTRL after core reset");
    reg_expect(REG_INGRESS_APPLIED, 32'h0, 32'hffff_ffff, "INGRESS_APPLIED after core reset");
    check_counts("after core reset");
    check_errors("after core reset");
    check_table("after core reset");
    for (int u = 0; u < 8; u += 3) begin
      reg_expect(REG_UNIT_BUSY + 12'(4 * u), 32'h0, 32'hffff_ffff, "UNIT_BUSY after core reset");
      reg_expect(REG_UNIT_MACS + 12'(4 * u), 32'h0, 32'hffff_ffff, "UNIT_MACS after core reset");
    end
    foreach (reset_ids[i])
      check_buffer(reset_ids[i], "after core reset");

    // programmed again, the first-cycle descriptor runs on the new fill
    info("core_reset: traffic after reset");
    egress_mode = 0;
    reset_setup();
    reset_traffic(0, 1, 1'b1);
    wait_segments(1, 3000);
    ingress_hold();
    wait_egress(4000);
    check_counts("core_reset");
    check_errors("core_reset");
    check_table("core_reset");
  endtask

  // ==========================================================================
  // Run: apb_reset
  // ==========================================================================

  logic [31:0] pll_ctrl_changed;

  // apb_rst_n in the middle of a core register access, then the port probed
  task automatic apb_reset_pulse(int cycles, output bit pready_seen);
    pready_seen = 1'b0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = REG_SEGMENT_COUNT;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (cycles) begin
      @(negedge apb_clk);
      #1;
      if (apb_pready !== 1'b0)
        pready_seen = 1'b1;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge apb_clk);
    #1;
    if (apb_pready !== 1'b0)
      pready_seen = 1'b1;
  endtask

  // setup phase in the first cycle after the APB reset ends, no wait state
  task automatic first_cycle_read(string what);
    logic [31:0] value;
    bit slverr;
    bit done;
    apb_transfer(1'b0, REG_ID, '0, value, slverr, done);
    if (!done || slverr || value != ID_VALUE || apb_last_waits != 0)
      fail($sformatf("%s: ID read in the first cycle after APB reset: done %0d, pslverr %0d, %h, %0d wait states",
                     what, done, slverr, value, apb_last_waits));
  endtask

  // both resets low together, one released four APB cycles before the other
  task automatic overlapped_resets(bit core_first, string what);
    int resets;

    reg_write(REG_INGRESS_CTRL, 32'h0000_0f0f);
    reg_expect(REG_INGRESS_CTRL, 32'h0000_0f0f, 32'hffff_ffff, {what, ": INGRESS_CTRL written"});
    reset_track = 1'b1;
    probe = null;
    resets = core_resets;
    @(negedge apb_clk);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (6) @(negedge apb_clk);
    if (core_first)
      rst_n = 1'b1;
    else
      apb_rst_n = 1'b1;
    repeat (4) @(negedge apb_clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;

    wait_core_status(what);
    if (core_resets == resets)
      fail({what, ": ingress_tready did not fall"});
    reset_track = 1'b0;
    reg_expect(REG_RESET_STATUS, 32'h5, 32'hffff_ffff, {what, ": RESET_STATUS"});
    reg_expect(REG_INGRESS_CTRL, 32'h0, 32'hffff_ffff, {what, ": INGRESS_CTRL"});
    reg_write(REG_RESET_STATUS, 32'h7);
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    bit pready_seen;
    real start;
    int pattern_full[$];

    data_mode = 0;
    run_apb_restart_cut();
    pattern_range(pattern_full, 0, 16);
    reset_setup();
    reset_traffic(0, 1);
    reset_traffic(1, 40);
    wait_segments(1, 3000);
    wait_ticks(600);
    egress_mode = 1;
    egress_ready_pct = 60;

    // APB reset alone: the core keeps running
    info("apb_reset: apb_rst_n with the default PLL settings");
    apb_reset_pulse(20, pready_seen);
    first_cycle_read("default PLL settings");
    if (pready_seen)
      fail("apb_pready was high while the APB domain was in reset");
    reg_expect(REG_RESET_STATUS, 32'h4, 32'h7, "RESET_STATUS after APB reset");
    reg_expect(REG_PLL_CTRL, PLL_CTRL_DEFAULT, 32'h1ff, "PLL_CTRL after APB reset");
    reg_expect(REG_PLL_STATUS, 32'h1, 32'h3, "PLL_STATUS after APB reset");
    reg_expect(REG_INGRESS_CTRL, 32'hffff, 32'hffff_ffff, "INGRESS_CTRL kept over APB reset");
    reg_write(REG_RESET_STATUS, 32'h7);
    wait_segments(2, 4000);
    ingress_hold();
    egress_mode = 0;
    wait_egress(4000);
    check_counts("after APB reset");
    check_errors("after APB reset");
    check_table("after APB reset");

    // changed PLL settings, then an APB reset that returns them to their defaults
    info("apb_reset: PLL settings changed from their defaults");
    pll_relock(pll_ctrl_changed, "PLL_CTRL away from its defaults");
    model.reset_core();
    reset_setup();
    reset_traffic(0, 60);
    wait_segments(1, 3000);
    wait_ticks(300);

    info("apb_reset: apb_rst_n with changed PLL settings");
    ready_check = 1'b0;
    reset_track = 1'b1;
    core_resets = 0;
    probe = egress_desc(0, 1, 0, 3, 99);
    apb_reset_pulse(8, pready_seen);
    first_cycle_read("changed PLL settings");
    if (pready_seen)
      fail("apb_pready was high while the APB domain was in reset");
    reg_expect(REG_PLL_CTRL, PLL_CTRL_DEFAULT, 32'h1ff, "PLL_CTRL back at its defaults after APB reset");

    // the core follows the lock
    start = $realtime;
    while ((core_resets == 0 || in_core_reset) && $realtime - start < 5000.0)
      reg_read(REG_PLL_STATUS, value);
    if (core_resets == 0)
      fail("the core never entered reset after APB reset returned the PLL settings to their defaults");
    else if (in_core_reset)
      fail("the core was still in reset 5 us after the APB reset");
    reset_track = 1'b0;
    ready_check = 1'b1;
    ingress_hold();
    wait_sent(100);
    reg_expect(REG_RESET_STATUS, 32'h5, 32'h5, "RESET_STATUS after APB reset and relock");
    reg_expect(REG_PLL_STATUS, 32'h1, 32'h3, "PLL_STATUS after relock");
    reg_expect(REG_INGRESS_CTRL, 32'h0, 32'hffff_ffff, "INGRESS_CTRL after the relock reset");
    check_counts("after the relock reset");
    check_table("after the relock reset");

    reset_setup();
    reset_traffic(0, 1, 1'b1);
    wait_segments(1, 3000);
    ingress_hold();
    wait_egress(4000);
    check_counts("after the relock");
    check_errors("after the relock");

    // PLL disabled: the core stays in reset with its clock stopped
    info("apb_reset: PLL disabled, core held in reset");
    reset_traffic(2, 80);
    ingress_start(pattern_full);
    wait_ticks(200);
    ready_check = 1'b0;
    reset_track = 1'b1;
    core_resets = 0;
    probe = egress_desc(0, 1, 0, 3, 98);
    reg_write(REG_PLL_CTRL, PLL_CTRL_DEFAULT & ~32'h1);
    reg_expect(REG_PLL_STATUS, 32'h2, 32'h3, "PLL_STATUS with the PLL disabled");
    reg_expect(REG_PLL_CTRL, PLL_CTRL_DEFAULT & ~32'h1, 32'h1ff, "PLL_CTRL with the PLL disabled");
    reg_expect(REG_RESET_STATUS, 32'h3, 32'h3, "RESET_STATUS with the PLL disabled");
    reg_expect_error(1'b0, REG_SEGMENT_COUNT, "core register read with the core held in reset");
    reg_expect_error(1'b1, REG_INGRESS_CTRL, "core register write with the core held in reset");
    reg_expect_error(1'b0, REG_BUFFER_STATE + 12'h10, "BUFFER_STATE read with the core held in reset");
    reg_expect_error(1'b1, REG_UNIT_MACS, "UNIT_MACS write with the core held in reset");
    reg_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID with the core held in reset");

    // APB reset brings back the defaults, the PLL and then the core
    apb_reset_pulse(6, pready_seen);
    first_cycle_read("PLL disabled");
    if (pready_seen)
      fail("apb_pready was high while the APB domain was in reset");
    start = $realtime;
    while ((core_resets == 0 || in_core_reset) && $realtime - start < 5000.0)
      reg_read(REG_PLL_STATUS, value);
    if (core_resets == 0 || in_core_reset)
      fail("the core did not come out of reset after APB reset re-enabled the PLL");
    reset_track = 1'b0;
    ready_check = 1'b1;
    ingress_hold();
    wait_sent(100);
    reg_expect(REG_PLL_CTRL, PLL_CTRL_DEFAULT, 32'h1ff, "PLL_CTRL after APB reset re-enabled the PLL");
    reg_expect(REG_RESET_STATUS, 32'h5, 32'h5, "RESET_STATUS after APB reset re-enabled the PLL");
    reg_expect(REG_INGRESS_CTRL, 32'h0, 32'hffff_ffff, "INGRESS_CTRL after the PLL restart");
    check_table("after the PLL restart");
    reset_setup();
    reset_traffic(0, 1, 1'b1);
    wait_segments(1, 3000);
    ingress_hold();
    wait_egress(4000);
    check_counts("apb_reset");
    check_errors("apb_reset");
    check_table("apb_reset");

    // rst_n and apb_rst_n overlapping, in either release order
    info("apb_reset: both resets, rst_n released first");
    overlapped_resets(1'b1, "rst_n released before apb_rst_n");
    info("apb_reset: both resets, apb_rst_n released first");
    overlapped_resets(1'b0, "apb_rst_n released before rst_n");
    check_errors("after both resets");
    check_table("after both resets");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    failures = 0;
    core_cycle = 0;
    ingress_run = 1'b0;
    ingress_pause = 1'b0;
    pattern_pos = 0;
    beat_valid = 1'b0;
    beat_data = '0;
    beat_antenna = 0;
    beat_last = 1'b0;
    frames_sent = 0;
    beats_sent = 0;
    desc_current = null;
    desc_beat = 0;
    burst_at = -1;
    burst_delay = 0;
    submitted_taken = 0;
    submitted_invalid = 0;
    submitted_stale = 0;
    egress_mode = 0;
    egress_ready_pct = 100;
    egress_current = null;
    egress_index = 0;
    egress_stray = 1'b0;
    egress_task_bad = 1'b0;
    egress_random = 64'h1234_5678_9abc_def1;
    egress_parked = 0;
    egress_words = 0;
    egress_tasks = 0;
    register_checks = 0;
    started = 1'b0;
    ready_check = 1'b0;
    ready_fault = 1'b0;
    low_check = 1'b0;
    low_fault = 1'b0;
    core_reset_cycles = 0;
    first_ready_cycle = -1;
    reset_track = 1'b0;
    in_core_reset = 1'b0;
    core_resets = 0;
    probe = null;
    ingress_taken = 1'b0;
    p_e_valid = 1'b0;
    p_e_ready = 1'b0;
    p_e_last = 1'b0;
    p_e_user = '0;
    p_e_data = '0;
    p_in_ready = 1'b0;
    apb_wait_limit = 200;
    apb_abort = 1'b0;
    apb_last_waits = 0;
    reserved_reads = 0;
    data_mode = 0;
    data_seed = 1;
    pll_ctrl_changed = 32'h0000_0111;

    // Both resets fall just after time zero, so that a netlist that starts
    // from random register values sees the asynchronous reset at once.
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #1ps;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    ingress_tdata = '0;
    ingress_tvalid = 1'b0;
    ingress_tlast = 1'b0;
    ingress_tuser = '0;
    egress_tready = 1'b0;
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

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", data_seed));
    model = new();
    model.trace = $test$plusargs("trace");

    // The workload reads the map under traffic instead, so that idle reads
    // do not dilute the activity that its run gives for power.
    bring_up();
    if (test_name != "workload")
      read_map("bring-up");
    case (test_name)
      "workload":        run_workload();
      "kernels":         run_kernels();
      "reuse":           run_reuse();
      "coef_order":      run_coef_order();
      "generations":     run_generations();
      "overflow":        run_overflow();
      "bank_conflict":   run_bank_conflict();
      "completion_race": run_completion_race();
      "bad_desc":        run_bad_desc();
      "random":          run_random();
      "core_reset":      run_core_reset();
      "apb_reset":       run_apb_reset();
      default:           fail($sformatf("unknown test '%s'", test_name));
    endcase

    // reserved bits of every listed register seen at least once
    for (int index = 0; index < 1024; index++)
      if (register_fields(12'(4 * index)) != 0 && !map_read[index])
        fail($sformatf("%s (0x%03h) was never read without apb_pslverr, so its reserved bits went unchecked",
                       register_name(12'(4 * index)), 12'(4 * index)));

    info($sformatf("checked %0d egress words in %0d tasks, %0d descriptors, %0d register checks", egress_words,
                   egress_tasks, submitted_taken + submitted_invalid + submitted_stale, register_checks));
    info($sformatf("checked the reserved bits of %0d register reads", reserved_reads));
    $display("FIGURE cycles %0d", core_cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
