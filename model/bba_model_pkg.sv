// ============================================================================
// bba_model_pkg.sv  Reference model of kernels and scheduling
// ============================================================================

package bba_model_pkg;

  typedef logic [63:0] word_t;

  // ==========================================================================
  // Encodings
  // ==========================================================================

  localparam int KERNEL_MAC       = 0;
  localparam int KERNEL_COMBINE   = 1;
  localparam int KERNEL_COEF_LOAD = 2;
  localparam int KERNEL_EGRESS    = 3;

  localparam int STATE_FREE     = 0;
  localparam int STATE_FILLING  = 1;
  localparam int STATE_COMPLETE = 2;

  localparam int SUBMIT_TAKEN   = 0;
  localparam int SUBMIT_INVALID = 1;
  localparam int SUBMIT_STALE   = 2;

  localparam int ERROR_INPUT_COUNT = 0;
  localparam int ERROR_SAME_INPUT  = 1;
  localparam int ERROR_OUT_IS_IN   = 2;
  localparam int ERROR_CONSUMERS   = 3;
  localparam int ERROR_TARGET      = 4;

  // ==========================================================================
  // Descriptor fields
  // ==========================================================================

  function automatic int f_kernel(logic [63:0] b0);     return int'(b0[1:0]);   endfunction
  function automatic int f_inputs(logic [63:0] b0);     return int'(b0[3:2]) + 1; endfunction
  function automatic int f_target(logic [63:0] b0);     return int'(b0[7:4]);   endfunction
  function automatic int f_consumers(logic [63:0] b0);  return int'(b0[11:8]);  endfunction
  function automatic int f_out_ref(logic [63:0] b0);    return int'(b0[28:16]); endfunction
  function automatic int f_tag(logic [63:0] b0);        return int'(b0[62:55]); endfunction

  function automatic int f_shift(logic [63:0] b1);          return int'(b1[4:0]);   endfunction
  function automatic int f_base(logic [63:0] b1);           return int'(b1[11:5]);  endfunction
  function automatic int f_count_m1(logic [63:0] b1);       return int'(b1[18:12]); endfunction
  function automatic int f_coef_base(logic [63:0] b1);      return int'(b1[26:19]); endfunction
  function automatic int f_inner_count_m1(logic [63:0] b1); return int'(b1[33:27]); endfunction
  function automatic int f_inner_stride(logic [63:0] b1);   return int'(b1[40:34]); endfunction
  function automatic int f_outer_stride(logic [63:0] b1);   return int'(b1[47:41]); endfunction
  function automatic int f_coef_stride(logic [63:0] b1);    return int'(b1[55:48]); endfunction
  function automatic int f_coef_modulo(logic [63:0] b1);    return int'(b1[63:56]); endfunction
  function automatic int f_payload_m1(logic [63:0] b1);     return int'(b1[34:27]); endfunction

  // input i as a 13-bit reference
  function automatic int f_in_ref(logic [63:0] b0, logic [63:0] b1, int i);
    case (i)
      0:       return int'(b0[41:29]);
      1:       return int'(b0[54:42]);
      2:       return int'(b1[39:27]);
      default: return int'(b1[52:40]);
    endcase
  endfunction

  function automatic int ref_id(int named);  return named & 63;       endfunction
  function automatic int ref_gen(int named); return (named >> 6) & 127; endfunction
  function automatic int make_ref(int id, int generation);
    return ((generation & 127) << 6) | (id & 63);
  endfunction

  function automatic int input_count_of(logic [63:0] b0);
    case (f_kernel(b0))
      KERNEL_COMBINE:   return f_inputs(b0);
      KERNEL_COEF_LOAD: return 0;
      default:          return 1;
    endcase
  endfunction

  // ==========================================================================
  // Descriptor builders
  // ==========================================================================

  class bba_desc;
    logic [63:0] beat0;
    logic [63:0] beat1;
    word_t       payload[$];
    longint      accept_cycle;
    int          result;

    function new();
      beat0 = '0;
      beat1 = '0;
      accept_cycle = -1;
      result = -1;
    endfunction

    function int beats();
      return 2 + payload.size();
    endfunction

    function logic [63:0] beat(int index);
      if (index == 0)
        return beat0;
      if (index == 1)
        return beat1;
      return payload[index - 2];
    endfunction
  endclass

  function automatic logic [63:0] head_beat(int kernel, int inputs_m1, int target, int consumers,
                                            int out_ref, int in0_ref, int in1_ref, int tag);
    logic [63:0] b;
    b = '0;
    b[1:0]   = 2'(kernel);
    b[3:2]   = 2'(inputs_m1);
    b[7:4]   = 4'(target);
    b[11:8]  = 4'(consumers);
    b[28:16] = 13'(out_ref);
    b[41:29] = 13'(in0_ref);
    b[54:42] = 13'(in1_ref);
    b[62:55] = 8'(tag);
    return b;
  endfunction

  function automatic logic [63:0] common_beat(int shift, int base, int count_m1, int coef_base);
    logic [63:0] b;
    b = '0;
    b[4:0]   = 5'(shift);
    b[11:5]  = 7'(base);
    b[18:12] = 7'(count_m1);
    b[26:19] = 8'(coef_base);
    return b;
  endfunction

  function automatic bba_desc mac_desc(int target, int consumers, int out_id, int out_gen,
                                       int in_id, int in_gen, int shift, int base, int count_m1,
                                       int coef_base, int inner_count_m1, int inner_stride,
                                       int outer_stride, int coef_stride, int coef_modulo);
    bba_desc d = new();
    d.beat0 = head_beat(KERNEL_MAC, 0, target, consumers, make_ref(out_id, out_gen),
                        make_ref(in_id, in_gen), 0, 0);
    d.beat1 = common_beat(shift, base, count_m1, coef_base);
    d.beat1[33:27] = 7'(inner_count_m1);
    d.beat1[40:34] = 7'(inner_stride);
    d.beat1[47:41] = 7'(outer_stride);
    d.beat1[55:48] = 8'(coef_stride);
    d.beat1[63:56] = 8'(coef_modulo);
    return d;
  endfunction

  // unused inputs carry id 63 - i at generation 0
  function automatic bba_desc combine_desc(int target, int consumers, int out_id, int out_gen,
                                           int inputs, int id0, int gen0, int id1, int gen1,
                                           int id2, int gen2, int id3, int gen3,
                                           int shift, int base, int count_m1, int coef_base);
    bba_desc d = new();
    d.beat0 = head_beat(KERNEL_COMBINE, inputs - 1, target, consumers, make_ref(out_id, out_gen),
                        make_ref(id0, gen0), make_ref(id1, gen1), 0);
    d.beat1 = common_beat(shift, base, count_m1, coef_base);
    d.beat1[39:27] = 13'(make_ref(id2, gen2));
    d.beat1[52:40] = 13'(make_ref(id3, gen3));
    return d;
  endfunction

  function automatic bba_desc egress_desc(int in_id, int in_gen, int base, int count_m1, int tag);
    bba_desc d = new();
    d.beat0 = head_beat(KERNEL_EGRESS, 0, 0, 0, 0, make_ref(in_id, in_gen), 0, tag);
    d.beat1 = common_beat(0, base, count_m1, 0);
    return d;
  endfunction

  function automatic bba_desc coef_load_desc(int target, int coef_base, word_t words[$]);
    bba_desc d = new();
    d.beat0 = head_beat(KERNEL_COEF_LOAD, 0, target, 0, 0, 0, 0, 0);
    d.beat1 = common_beat(0, 0, 0, coef_base);
    d.beat1[34:27] = 8'(words.size() - 1);
    d.payload = words;
    return d;
  endfunction

  // ==========================================================================
  // Loader checks
  // ==========================================================================

  function automatic logic [4:0] desc_check(logic [63:0] b0, logic [63:0] b1);
    logic [4:0] bits;
    int kernel;
    int inputs;
    int ids[4];
    bits = '0;
    kernel = f_kernel(b0);
    inputs = f_inputs(b0);
    for (int i = 0; i < 4; i++)
      ids[i] = ref_id(f_in_ref(b0, b1, i));

    // input count; coef_load takes the field at 0
    case (kernel)
      KERNEL_MAC:       bits[ERROR_INPUT_COUNT] = (inputs != 1);
      KERNEL_COMBINE:   bits[ERROR_INPUT_COUNT] = (inputs < 2);
      KERNEL_EGRESS:    bits[ERROR_INPUT_COUNT] = (inputs != 1);
      default:          bits[ERROR_INPUT_COUNT] = (b0[3:2] != 2'd0);
    endcase

    if (kernel == KERNEL_COMBINE && !bits[ERROR_INPUT_COUNT])
      for (int i = 0; i < inputs; i++)
        for (int j = i + 1; j < inputs; j++)
          if (ids[i] == ids[j])
            bits[ERROR_SAME_INPUT] = 1'b1;

    if (kernel == KERNEL_MAC || kernel == KERNEL_COMBINE) begin
      for (int i = 0; i < (kernel == KERNEL_MAC ? 1 : inputs); i++)
        if (ref_id(f_out_ref(b0)) == ids[i])
          bits[ERROR_OUT_IS_IN] = 1'b1;
      bits[ERROR_CONSUMERS] = (f_consumers(b0) == 0);
    end

    if (kernel == KERNEL_COEF_LOAD)
      bits[ERROR_TARGET] = (f_target(b0) > 7);
    else
      bits[ERROR_TARGET] = (f_target(b0) > 8);
    return bits;
  endfunction

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic longint wrap40(longint value);
    return (value <<< 24) >>> 24;
  endfunction

  function automatic logic [15:0] round_saturate(longint acc, int shift);
    longint a;
    a = wrap40(acc);
    if (shift > 0)
      a = a + (64'sd1 <<< (shift - 1));
    a = a >>> shift;
    if (a > 32767)
      return 16'h7fff;
    if (a < -32768)
      return 16'h8000;
    return 16'(a);
  endfunction

  function automatic longint s16(logic [15:0] v);
    return longint'($signed(v));
  endfunction

  // one complex product added to lane accumulators
  function automatic void lane_mac(ref longint acc_i, ref longint acc_q,
                                   input logic [31:0] x, input logic [31:0] c);
    longint xi = s16(x[15:0]);
    longint xq = s16(x[31:16]);
    longint ci = s16(c[15:0]);
    longint cq = s16(c[31:16]);
    acc_i = wrap40(acc_i + xi * ci - xq * cq);
    acc_q = wrap40(acc_q + xi * cq + xq * ci);
  endfunction

  function automatic word_t pack_result(longint acc[4], int shift);
    word_t w;
    w[15:0]  = round_saturate(acc[0], shift);
    w[31:16] = round_saturate(acc[1], shift);
    w[47:32] = round_saturate(acc[2], shift);
    w[63:48] = round_saturate(acc[3], shift);
    return w;
  endfunction

  function automatic void word_mac(ref longint acc[4], input word_t x, input word_t c);
    longint ai, aq;
    ai = acc[0];
    aq = acc[1];
    lane_mac(ai, aq, x[31:0], c[31:0]);
    acc[0] = ai;
    acc[1] = aq;
    ai = acc[2];
    aq = acc[3];
    lane_mac(ai, aq, x[63:32], c[63:32]);
    acc[2] = ai;
    acc[3] = aq;
  endfunction

  // coefficient offsets c_j of a mac, 9-bit
  function automatic int next_coef_offset(int c, int stride, int modulo);
    int limit;
    int s;
    limit = (modulo == 0) ? 256 : modulo;
    s = (c + stride) & 511;
    if (s >= limit)
      s = (s - limit) & 511;
    return s;
  endfunction

  // ==========================================================================
  // Egress expectation
  // ==========================================================================

  class bba_egress_expect;
    int     tag;
    int     in_id;
    int     in_gen;
    int     seq;
    word_t  words[$];
    bit     known[$];
    longint first_cycle;
    longint last_cycle;
  endclass

  // ==========================================================================
  // Table entry
  // ==========================================================================

  class bba_entry;
    logic [63:0] beat0;
    logic [63:0] beat1;
    int          seq;
  endclass

  // ==========================================================================
  // Tile model
  // ==========================================================================
  //
  // Tasks run as soon as the dataflow rules allow, with no timing. Egress
  // tasks hold their input until the bench reports their last word, so
  // buffer lifetimes that depend on the egress port follow the port. A
  // buffer the bench marks as held counts as busy at a segment boundary,
  // for tasks that the bench knows are still reading it.

  class bba_model;

    // buffers
    word_t data[64][128];
    bit    known[64][128];
    int    state[64];
    int    generation[64];
    int    refs[64];
    int    segment[64];
    bit    ring_filled[64];
    bit    held[64];

    // coefficients
    word_t coef[8][256];
    bit    coef_known[8][256];

    // table and egress
    bba_entry         table_entries[$];
    bba_egress_expect egress_active[$];
    int               seq_counter;

    // registers
    bit         underflow;
    bit         stale;
    logic [4:0] desc_error;
    int         desc_discards;
    int         stale_discards;
    longint     unit_macs[8];
    longint     any_unit_macs;
    int         segment_count;
    int         drop_count;

    // ring-buffer writer
    logic [15:0] ingress_ctrl;
    logic [15:0] applied;
    logic [15:0] ring_cfg[16];
    int          ring_pos[16];
    bit          synced;
    bit          frame_open;
    int          frame_index;
    bit          segment_written;
    int          segment_buffer[16];
    int          segment_consumers[16];
    int          segments_completed;
    int          boundaries;
    int          last_boundary_segment;
    bit          last_boundary_dropped;

    // messages for the bench
    string       notes[$];
    bit          trace;

    function new();
      for (int b = 0; b < 64; b++)
        for (int w = 0; w < 128; w++) begin
          data[b][w] = '0;
          known[b][w] = 1'b0;
        end
      for (int u = 0; u < 8; u++)
        for (int a = 0; a < 256; a++) begin
          coef[u][a] = '0;
          coef_known[u][a] = 1'b0;
        end
      reset_core();
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // SRAM contents survive a core reset, but nothing promises them
    function void reset_core();
      for (int b = 0; b < 64; b++) begin
        state[b] = STATE_FREE;
        generation[b] = 0;
        refs[b] = 0;
        segment[b] = 0;
        ring_filled[b] = 1'b0;
        held[b] = 1'b0;
        for (int w = 0; w < 128; w++)
          known[b][w] = 1'b0;
      end
      for (int u = 0; u < 8; u++) begin
        unit_macs[u] = 0;
        for (int a = 0; a < 256; a++)
          coef_known[u][a] = 1'b0;
      end
      table_entries.delete();
      egress_active.delete();
      seq_counter = 0;
      underflow = 1'b0;
      stale = 1'b0;
      desc_error = '0;
      desc_discards = 0;
      stale_discards = 0;
      any_unit_macs = 0;
      segment_count = 0;
      drop_count = 0;
      ingress_ctrl = '0;
      applied = '0;
      for (int a = 0; a < 16; a++) begin
        ring_cfg[a] = 16'h1000;
        ring_pos[a] = 0;
        segment_buffer[a] = -1;
        segment_consumers[a] = 1;
      end
      synced = 1'b0;
      frame_open = 1'b0;
      frame_index = 0;
      segment_written = 1'b0;
      segments_completed = 0;
      boundaries = 0;
      last_boundary_segment = -1;
      last_boundary_dropped = 1'b0;
    endfunction

    function void note(string text);
      notes.push_back(text);
    endfunction

    // ------------------------------------------------------------------------
    // Register views
    // ------------------------------------------------------------------------

    function logic [31:0] buffer_state_word(int id);
      logic [31:0] v;
      v = '0;
      v[1:0]   = 2'(state[id]);
      v[8:2]   = 7'(generation[id]);
      v[12:9]  = 4'(refs[id]);
      v[31:16] = 16'(segment[id]);
      return v;
    endfunction

    // the segment field is defined for ring fills only
    function logic [31:0] buffer_state_mask(int id);
      return ring_filled[id] ? 32'hffff_1fff : 32'h0000_1fff;
    endfunction

    function logic [31:0] ring_cfg_word(int antenna);
      logic [31:0] v;
      v = {16'h0, ring_cfg[antenna] & 16'hf1ff};
      if (v[15:12] == 4'd0)
        v[15:12] = 4'd1;
      return v;
    endfunction

    function int pending_entries();
      return table_entries.size();
    endfunction

    function int egress_waiting();
      int n;
      n = egress_active.size();
      foreach (table_entries[i])
        if (f_kernel(table_entries[i].beat0) == KERNEL_EGRESS)
          n++;
      return n;
    endfunction

    // ------------------------------------------------------------------------
    // Generation rule
    // ------------------------------------------------------------------------

    function bit input_stale(int named);
      int id;
      int distance;
      id = ref_id(named);
      distance = (ref_gen(named) - generation[id]) & 127;
      if (distance >= 64)
        return 1'b1;
      return (distance == 0) && (state[id] == STATE_FREE);
    endfunction

    function bit output_stale(int named);
      int distance;
      distance = (ref_gen(named) - generation[ref_id(named)]) & 127;
      return !(distance >= 1 && distance <= 63);
    endfunction

    // ------------------------------------------------------------------------
    // Descriptor port
    // ------------------------------------------------------------------------

    function int submit(bba_desc d);
      logic [4:0] bits;
      int kernel;
      int target;
      kernel = f_kernel(d.beat0);
      target = f_target(d.beat0);
      bits = desc_check(d.beat0, d.beat1);
      if (bits != 0) begin
        desc_error |= bits;
        desc_discards++;
        return SUBMIT_INVALID;
      end

      // coefficient load
      if (kernel == KERNEL_COEF_LOAD) begin
        foreach (table_entries[i])
          if (f_kernel(table_entries[i].beat0) inside {KERNEL_MAC, KERNEL_COMBINE} &&
              f_target(table_entries[i].beat0) inside {target, 8})
            note($sformatf("coef_load for unit %0d taken while an entry for it could still run", target));
        for (int i = 0; i <= f_payload_m1(d.beat1); i++) begin
          int address;
          address = (f_coef_base(d.beat1) + i) & 255;
          coef[target][address] = (i < d.payload.size()) ? d.payload[i] : '0;
          coef_known[target][address] = (i < d.payload.size());
        end
        return SUBMIT_TAKEN;
      end

      // generations
      for (int i = 0; i < input_count_of(d.beat0); i++)
        if (input_stale(f_in_ref(d.beat0, d.beat1, i))) begin
          stale = 1'b1;
          stale_discards++;
          return SUBMIT_STALE;
        end
      if (kernel != KERNEL_EGRESS && output_stale(f_out_ref(d.beat0))) begin
        stale = 1'b1;
        stale_discards++;
        return SUBMIT_STALE;
      end

      begin
        bba_entry e = new();
        e.beat0 = d.beat0;
        e.beat1 = d.beat1;
        e.seq = seq_counter++;
        table_entries.push_back(e);
      end
      run();
      return SUBMIT_TAKEN;
    endfunction

    // ------------------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------------------

    function bit can_run(bba_entry e);
      int kernel;
      kernel = f_kernel(e.beat0);
      for (int i = 0; i < input_count_of(e.beat0); i++) begin
        int named;
        named = f_in_ref(e.beat0, e.beat1, i);
        if (state[ref_id(named)] != STATE_COMPLETE || generation[ref_id(named)] != ref_gen(named))
          return 1'b0;
      end
      if (kernel == KERNEL_EGRESS)
        return 1'b1;
      begin
        int named;
        named = f_out_ref(e.beat0);
        return state[ref_id(named)] == STATE_FREE &&
               ((ref_gen(named) - generation[ref_id(named)]) & 127) == 1;
      end
    endfunction

    function void run();
      bit progress;
      do begin
        progress = 1'b0;
        foreach (table_entries[i])
          if (can_run(table_entries[i])) begin
            bba_entry e;
            e = table_entries[i];
            table_entries.delete(i);
            execute(e);
            progress = 1'b1;
            break;
          end
      end while (progress);
    endfunction

    function void release_input(int id);
      if (refs[id] == 0) begin
        underflow = 1'b1;
        return;
      end
      refs[id]--;
      if (refs[id] == 0)
        state[id] = STATE_FREE;
    endfunction

    // coefficient set that a unit task reads, all units for target 8
    function bit coef_value(int target, int address, output word_t value);
      value = coef[target == 8 ? 0 : target][address];
      if (target == 8) begin
        for (int u = 0; u < 8; u++)
          if (!coef_known[u][address] || coef[u][address] != value)
            return 1'b0;
        return 1'b1;
      end
      return coef_known[target][address];
    endfunction

    function void execute(bba_entry e);
      int kernel;
      int target;
      int out_id;
      int count;
      kernel = f_kernel(e.beat0);
      target = f_target(e.beat0);
      count = f_count_m1(e.beat1) + 1;

      // egress holds its input until the port reports it
      if (kernel == KERNEL_EGRESS) begin
        bba_egress_expect x = new();
        int id;
        id = ref_id(f_in_ref(e.beat0, e.beat1, 0));
        x.tag = f_tag(e.beat0);
        x.in_id = id;
        x.in_gen = ref_gen(f_in_ref(e.beat0, e.beat1, 0));
        x.seq = e.seq;
        x.first_cycle = -1;
        x.last_cycle = -1;
        for (int w = 0; w < count; w++) begin
          int address;
          address = (f_base(e.beat1) + w) & 127;
          x.words.push_back(data[id][address]);
          x.known.push_back(known[id][address]);
        end
        foreach (egress_active[i])
          if (egress_active[i].tag == x.tag)
            note($sformatf("two egress tasks with tag %0d at once", x.tag));
        egress_active.push_back(x);
        return;
      end

      out_id = ref_id(f_out_ref(e.beat0));
      generation[out_id] = ref_gen(f_out_ref(e.beat0));
      state[out_id] = STATE_FILLING;
      ring_filled[out_id] = 1'b0;

      if (kernel == KERNEL_MAC) begin
        int in_id;
        int length;
        longint macs;
        in_id = ref_id(f_in_ref(e.beat0, e.beat1, 0));
        length = f_inner_count_m1(e.beat1) + 1;
        macs = longint'(count) * length * 2;
        if (target == 8) any_unit_macs += macs; else unit_macs[target] += macs;
        for (int k = 0; k < count; k++) begin
          longint acc[4];
          bit ok;
          int c;
          ok = 1'b1;
          c = 0;
          acc = '{0, 0, 0, 0};
          for (int j = 0; j < length; j++) begin
            int address;
            int coef_address;
            word_t cw;
            address = (f_base(e.beat1) + k * f_outer_stride(e.beat1) + j * f_inner_stride(e.beat1)) & 127;
            coef_address = (f_coef_base(e.beat1) + c) & 255;
            if (!coef_value(target, coef_address, cw) || !known[in_id][address])
              ok = 1'b0;
            word_mac(acc, data[in_id][address], cw);
            c = next_coef_offset(c, f_coef_stride(e.beat1), f_coef_modulo(e.beat1));
          end
          data[out_id][k] = pack_result(acc, f_shift(e.beat1));
          known[out_id][k] = ok;
        end
      end else begin
        int inputs;
        longint macs;
        inputs = f_inputs(e.beat0);
        macs = longint'(count) * inputs * 2;
        if (target == 8) any_unit_macs += macs; else unit_macs[target] += macs;
        for (int w = 0; w < count; w++) begin
          longint acc[4];
          bit ok;
          ok = 1'b1;
          acc = '{0, 0, 0, 0};
          for (int i = 0; i < inputs; i++) begin
            int in_id;
            int address;
            word_t cw;
            in_id = ref_id(f_in_ref(e.beat0, e.beat1, i));
            address = (f_base(e.beat1) + w) & 127;
            if (!coef_value(target, (f_coef_base(e.beat1) + i) & 255, cw) || !known[in_id][address])
              ok = 1'b0;
            word_mac(acc, data[in_id][address], cw);
          end
          data[out_id][w] = pack_result(acc, f_shift(e.beat1));
          known[out_id][w] = ok;
        end
      end

      for (int i = 0; i < input_count_of(e.beat0); i++)
        release_input(ref_id(f_in_ref(e.beat0, e.beat1, i)));
      state[out_id] = STATE_COMPLETE;
      refs[out_id] = f_consumers(e.beat0);
    endfunction

    // ------------------------------------------------------------------------
    // Egress port
    // ------------------------------------------------------------------------

    function bba_egress_expect egress_find(int tag);
      foreach (egress_active[i])
        if (egress_active[i].tag == tag)
          return egress_active[i];
      return null;
    endfunction

    function void egress_done(bba_egress_expect x);
      foreach (egress_active[i])
        if (egress_active[i] == x) begin
          egress_active.delete(i);
          break;
        end
      release_input(x.in_id);
      run();
    endfunction

    // ------------------------------------------------------------------------
    // Registers written by the host
    // ------------------------------------------------------------------------

    function void write_ingress_ctrl(logic [15:0] value);
      ingress_ctrl = value;
    endfunction

    function void write_ring_cfg(int antenna, logic [15:0] value);
      ring_cfg[antenna] = value;
    endfunction

    function int ring_first(int antenna);     return int'(ring_cfg[antenna][5:0]);      endfunction
    function int ring_length(int antenna);    return int'(ring_cfg[antenna][8:6]) + 1;  endfunction
    function int ring_consumers(int antenna);
      return (ring_cfg[antenna][15:12] == 0) ? 1 : int'(ring_cfg[antenna][15:12]);
    endfunction

    function int ring_buffer(int antenna);
      return (ring_first(antenna) + ring_pos[antenna]) & 63;
    endfunction

    // ------------------------------------------------------------------------
    // Ring-buffer writer
    // ------------------------------------------------------------------------

    function void boundary();
      logic [15:0] previous;
      bit all_free;
      previous = applied;
      applied = ingress_ctrl;
      frame_index = 0;
      segment_written = 1'b0;
      for (int a = 0; a < 16; a++)
        if (applied[a] && !previous[a])
          ring_pos[a] = 0;
      if (applied == 0)
        return;

      boundaries++;
      last_boundary_segment = segment_count;
      all_free = 1'b1;
      for (int a = 0; a < 16; a++)
        if (applied[a] && (state[ring_buffer(a)] != STATE_FREE || held[ring_buffer(a)]))
          all_free = 1'b0;
      if (all_free) begin
        for (int a = 0; a < 16; a++) begin
          segment_buffer[a] = -1;
          if (applied[a]) begin
            int id;
            id = ring_buffer(a);
            generation[id] = (generation[id] + 1) & 127;
            state[id] = STATE_FILLING;
            segment[id] = segment_count & 16'hffff;
            ring_filled[id] = 1'b1;
            segment_buffer[a] = id;
            segment_consumers[a] = ring_consumers(a);
            ring_pos[a] = (ring_pos[a] + 1) % ring_length(a);
          end
        end
        segment_written = 1'b1;
      end else
        drop_count++;
      last_boundary_dropped = !all_free;
      if (trace)
        $display("TRACE %0.3f ns segment %0d starts, enables %h, %s", $realtime, segment_count, applied,
                 all_free ? "written" : "dropped");
      segment_count++;
    endfunction

    function void ingress_beat(int antenna, bit last, word_t value);
      if (!synced) begin
        synced = last;
        return;
      end

      // frame start
      if (!frame_open) begin
        frame_open = 1'b1;
        if (applied == 0)
          boundary();
        else begin
          frame_index++;
          if (frame_index == 128)
            boundary();
        end
      end

      if (segment_written && applied[antenna] && segment_buffer[antenna] >= 0) begin
        data[segment_buffer[antenna]][frame_index] = value;
        known[segment_buffer[antenna]][frame_index] = 1'b1;
      end

      if (last) begin
        frame_open = 1'b0;
        if (frame_index == 127 && segment_written) begin
          for (int a = 0; a < 16; a++)
            if (segment_buffer[a] >= 0) begin
              state[segment_buffer[a]] = STATE_COMPLETE;
              refs[segment_buffer[a]] = segment_consumers[a];
              segment_buffer[a] = -1;
            end
          segment_written = 1'b0;
          segments_completed++;
          if (trace)
            $display("TRACE %0.3f ns segment %0d ends", $realtime, last_boundary_segment);
          run();
        end
      end
    endfunction

  endclass

endpackage
