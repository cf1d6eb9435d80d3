-- ============================================================================
-- sched_messages.m  Scheduler protocol as message-passing processes
-- ============================================================================

-- ============================================================================
-- Constants
-- ============================================================================

const
  -- 0 is the design, the others break it on purpose:
  -- 1 dispatch on a free output buffer without the generation rule
  -- 2 input reference counts released at dispatch
  -- 3 completion matched on the buffer id alone
  -- 4 later descriptors pass a waiting coef_load
  -- 5 ready entries served in the order they became ready
  -- 6 buffer marked complete at done, before its bus cycle
  VARIANT       : 0;

  -- 0 correct host, 1 one consumer too many, 2 consumer of an overwritten
  -- fill, 3 next fill submitted before the last fill's consumers
  HOST_MODE     : 0;
  BAD_HOST      : HOST_MODE = 1 | HOST_MODE = 2;

  NUM_BUFFERS   : 3;
  RING_BUFFER   : 0;
  NUM_UNITS     : 2;
  EGRESS        : 2;
  ANY_UNIT      : 3;
  NUM_ENTRIES   : 3;
  UNIT_SLOTS    : 2;
  EGRESS_SLOTS  : 1;
  QUEUE_DEPTH   : 3;

  -- hardware generation modulo and the forward window it decodes
  GEN_MOD       : 8;
  GEN_WINDOW    : 4;

  MAX_DESC      : BAD_HOST ? 4 : 5;
  MAX_FILLS     : 2;
  RING_COUNT    : 2;
  MAX_COUNT     : 2;
  MAX_COEF      : 1;
  GEN_LIMIT     : 9;

-- ============================================================================
-- Types
-- ============================================================================

type
  BufferId   : 0..NUM_BUFFERS-1;
  UnitId     : 0..NUM_UNITS-1;
  Place      : 0..NUM_UNITS;
  TargetId   : 0..NUM_UNITS+1;
  EntryId    : 0..NUM_ENTRIES-1;
  SlotIndex  : 0..UNIT_SLOTS-1;
  AbsGen     : 0..GEN_LIMIT;
  HwGen      : 0..GEN_MOD-1;
  RefCount   : 0..15;
  Consumers  : 1..MAX_COUNT;
  TaskBuffer : 1..NUM_BUFFERS-1;
  Owed       : 0..MAX_COUNT;

  Kind       : enum { MAC, COMBINE, EGRESS_TASK, COEF_LOAD };
  BufState   : enum { FREE, FILLING, COMPLETE };
  InputClass : enum { INPUT_COMPLETE, INPUT_PENDING, INPUT_STALE };
  ErrorKind  : enum { NO_ERROR, DECREMENT_AT_ZERO, STALE_GENERATION };

  -- generations are carried as absolute numbers for the checks; every
  -- hardware comparison goes through hw_gen
  BufferRef : record
    id  : BufferId;
    gen : AbsGen;
  end;

  Descriptor : record
    kind   : Kind;
    target : TargetId;
    inputs : 0..2;
    input  : array [0..1] of BufferRef;
    output : BufferRef;
    count  : Consumers;
    epoch  : 0..MAX_COEF;
  end;

  Slot : record
    full : boolean;
    desc : Descriptor;
  end;

  PathSlot : record
    full    : boolean;
    payload : boolean;
    desc    : Descriptor;
  end;

  TaskQueue : record
    count   : 0..UNIT_SLOTS;
    running : boolean;
    task    : array [SlotIndex] of Descriptor;
  end;

  Entry : record
    valid   : boolean;
    desc    : Descriptor;
    pending : 0..2;
    rank    : 0..NUM_ENTRIES-1;
  end;

  Buffer : record
    state : BufState;
    gen   : HwGen;
    refs  : RefCount;
    fill  : AbsGen;
  end;

  BufferData : record
    gen   : AbsGen;
    whole : boolean;
  end;

  CompletionQueue : record
    count : 0..QUEUE_DEPTH;
    item  : array [0..QUEUE_DEPTH-1] of BufferRef;
  end;

  Host : record
    gen      : array [BufferId] of AbsGen;
    owed     : array [BufferId] of Owed;
    lagging  : array [BufferId] of Owed;
    sent     : 0..MAX_DESC;
    coefs    : 0..MAX_COEF;
    coefUnit : array [0..MAX_COEF-1] of UnitId;
    bad      : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  host   : Host;
  port   : Slot;
  parked : Slot;
  table  : array [EntryId] of Entry;
  alloc  : array [BufferId] of Buffer;
  data   : array [BufferId] of BufferData;
  cq     : CompletionQueue;
  path   : array [Place] of PathSlot;
  queue  : array [Place] of TaskQueue;
  done   : array [Place] of Slot;
  credit : array [Place] of 0..UNIT_SLOTS;
  coef   : array [UnitId] of 0..MAX_COEF;
  ringFilling : boolean;
  ringFills   : 0..MAX_FILLS;
  sticky : ErrorKind;

-- ============================================================================
-- Generations
-- ============================================================================

-- Buffers start near the wrap of the hardware generation, so that the
-- checked runs cross it.
function initial_gen(b : BufferId) : AbsGen;
begin
  if b = 0 then
    return 0;
  elsif b = 1 then
    return 6;
  else
    return 7;
  end;
end;

function hw_gen(g : AbsGen) : HwGen;
begin
  return g % GEN_MOD;
end;

-- Hardware comparison of two generations; equal low bits must mean the
-- same fill, or the modulo is too small for the table
function same_gen(a : AbsGen; b : AbsGen) : boolean;
begin
  if hw_gen(a) = hw_gen(b) then
    assert a = b "generation window: two fills alias";
    return true;
  end;
  return false;
end;

function distance(r : BufferRef) : HwGen;
begin
  return (hw_gen(r.gen) + GEN_MOD - alloc[r.id].gen) % GEN_MOD;
end;

function classify_input(r : BufferRef) : InputClass;
var
  d      : HwGen;
  result : InputClass;
begin
  d := distance(r);
  if d = 0 then
    if alloc[r.id].state = COMPLETE then
      result := INPUT_COMPLETE;
    elsif alloc[r.id].state = FILLING then
      result := INPUT_PENDING;
    else
      result := INPUT_STALE;
    end;
  elsif d < GEN_WINDOW then
    result := INPUT_PENDING;
  else
    result := INPUT_STALE;
  end;

  -- window check against the absolute generation
  assert (d = 0) = (r.gen = alloc[r.id].fill)
    "generation window: current generation decoded wrongly";
  assert (d != 0 & d < GEN_WINDOW) = (r.gen > alloc[r.id].fill)
    "generation window: future and stale generations confused";
  return result;
end;

function output_stale(r : BufferRef) : boolean;
var
  d : HwGen;
begin
  d := distance(r);
  return d = 0 | d >= GEN_WINDOW;
end;

function has_output(d : Descriptor) : boolean;
begin
  return d.kind = MAC | d.kind = COMBINE;
end;

function output_ready(d : Descriptor) : boolean;
begin
  if !has_output(d) then
    return true;
  end;
  if VARIANT = 1 then
    return alloc[d.output.id].state = FREE;
  end;
  return alloc[d.output.id].state = FREE & distance(d.output) = 1;
end;

-- ============================================================================
-- Ownership and coefficient checks
-- ============================================================================

function reads_earlier(d : Descriptor; b : BufferId; g : AbsGen) : boolean;
begin
  for k : 0..1 do
    if k < d.inputs then
      if d.input[k].id = b & d.input[k].gen < g then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Every place a descriptor can wait or run before its reads end
function earlier_reader_live(b : BufferId; g : AbsGen) : boolean;
begin
  if port.full & port.desc.kind != COEF_LOAD then
    if reads_earlier(port.desc, b, g) then return true; end;
  end;
  if parked.full & parked.desc.kind != COEF_LOAD then
    if reads_earlier(parked.desc, b, g) then return true; end;
  end;
  for e : EntryId do
    if table[e].valid then
      if reads_earlier(table[e].desc, b, g) then return true; end;
    end;
  end;
  for p : Place do
    if path[p].full & !path[p].payload then
      if reads_earlier(path[p].desc, b, g) then return true; end;
    end;
    for s : SlotIndex do
      if s < queue[p].count then
        if reads_earlier(queue[p].task[s], b, g) then return true; end;
      end;
    end;
  end;
  return false;
end;

function expected_coef(u : UnitId; epoch : 0..MAX_COEF) : 0..MAX_COEF;
var
  n : 0..MAX_COEF;
begin
  n := 0;
  for k : 0..MAX_COEF-1 do
    if k < epoch then
      if host.coefUnit[k] = u then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure check_inputs(d : Descriptor);
begin
  for k : 0..1 do
    if k < d.inputs & !BAD_HOST then
      assert data[d.input[k].id].gen = d.input[k].gen
        "data: consumer reads another fill than the one it named";
      assert data[d.input[k].id].whole
        "data: consumer reads a fill that is not complete";
    end;
  end;
end;

procedure start_write(r : BufferRef);
begin
  if !BAD_HOST then
    assert !earlier_reader_live(r.id, r.gen)
      "ownership: buffer written while a consumer of an earlier fill may read it";
    assert r.gen = data[r.id].gen + 1
      "order: buffer filled out of generation order";
  end;
  data[r.id].gen := r.gen;
  data[r.id].whole := false;
end;

-- ============================================================================
-- Table and allocator steps
-- ============================================================================

function first_free_entry() : 0..NUM_ENTRIES;
begin
  for e : EntryId do
    if !table[e].valid then
      return e;
    end;
  end;
  return NUM_ENTRIES;
end;

-- Broken variant 5 replaces the age order by a first-in first-out
-- ready queue, kept as a rank per ready entry
function ready_count() : 0..NUM_ENTRIES;
var
  n : 0..NUM_ENTRIES;
begin
  n := 0;
  for e : EntryId do
    if table[e].valid & table[e].pending = 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Entries are kept in age order, oldest at index 0
procedure remove_entry(e : EntryId);
begin
  if VARIANT = 5 then
    for k : EntryId do
      if k != e & table[k].valid & table[k].pending = 0 then
        if table[k].rank > table[e].rank then
          table[k].rank := table[k].rank - 1;
        end;
      end;
    end;
  end;
  for k : EntryId do
    if k >= e & k < NUM_ENTRIES-1 then
      table[k] := table[k+1];
    end;
  end;
  table[NUM_ENTRIES-1].valid := false;
  undefine table[NUM_ENTRIES-1].desc;
  undefine table[NUM_ENTRIES-1].pending;
  undefine table[NUM_ENTRIES-1].rank;
end;

function target_ready(t : TargetId) : boolean;
begin
  if t = ANY_UNIT then
    return exists u : UnitId do credit[u] > 0 & !path[u].full end;
  end;
  return credit[t] > 0 & !path[t].full;
end;

function eligible(e : EntryId) : boolean;
begin
  return table[e].valid & table[e].pending = 0
       & output_ready(table[e].desc) & target_ready(table[e].desc.target);
end;

function oldest_eligible() : 0..NUM_ENTRIES;
begin
  for e : EntryId do
    if VARIANT = 5 then
      if table[e].valid & table[e].pending = 0 then
        if table[e].rank = 0 then
          return eligible(e) ? e : NUM_ENTRIES;
        end;
      end;
    elsif eligible(e) then
      return e;
    end;
  end;
  return NUM_ENTRIES;
end;

procedure set_error(kind : ErrorKind);
begin
  if sticky = NO_ERROR then
    sticky := kind;
  end;
end;

procedure decrement(r : BufferRef);
begin
  alias buffer : alloc[r.id] do
    if buffer.state = COMPLETE & same_gen(buffer.fill, r.gen) then
      buffer.refs := buffer.refs - 1;
      if buffer.refs = 0 then
        buffer.state := FREE;
      end;
    elsif buffer.state = FREE & same_gen(buffer.fill, r.gen) then
      set_error(DECREMENT_AT_ZERO);
    else
      set_error(STALE_GENERATION);
    end;
  end;
end;

procedure push_completion(r : BufferRef);
begin
  assert cq.count < QUEUE_DEPTH "completion queue overflow";
  cq.item[cq.count] := r;
  cq.count := cq.count + 1;
end;

function barrier_open(u : UnitId) : boolean;
begin
  return credit[u] = UNIT_SLOTS & !path[u].full
       & forall e : EntryId do
           table[e].valid -> (table[e].desc.target != u & table[e].desc.target != ANY_UNIT)
         end;
end;

-- ============================================================================
-- Host bookkeeping
-- ============================================================================

function can_read(b : BufferId) : boolean;
begin
  if host.owed[b] > 0 then
    return true;
  end;
  return b = RING_BUFFER & host.gen[b] < initial_gen(b) + MAX_FILLS;
end;

function can_write(b : BufferId) : boolean;
begin
  if b = RING_BUFFER | host.gen[b] >= initial_gen(b) + MAX_FILLS then
    return false;
  end;
  if HOST_MODE = 3 then
    return host.lagging[b] = 0;
  end;
  return host.owed[b] = 0;
end;

function owed_total() : 0..NUM_BUFFERS * 2 * MAX_COUNT;
var
  n : 0..NUM_BUFFERS * 2 * MAX_COUNT;
begin
  n := 0;
  for b : BufferId do
    n := n + host.owed[b] + host.lagging[b];
  end;
  return n;
end;

-- consumers owed after a read of b, relative to now
function read_cost(b : BufferId) : 0..RING_COUNT;
begin
  return host.owed[b] = 0 ? RING_COUNT - 1 : 0;
end;

function read_gain(b : BufferId) : 0..1;
begin
  return host.owed[b] = 0 ? 0 : 1;
end;

procedure take_read(b : BufferId; var r : BufferRef);
begin
  if host.owed[b] = 0 then
    host.gen[b] := host.gen[b] + 1;
    host.owed[b] := RING_COUNT;
  end;
  host.owed[b] := host.owed[b] - 1;
  r.id := b;
  r.gen := host.gen[b];
end;

procedure announce_fill(b : BufferId; c : Consumers; var r : BufferRef);
begin
  host.lagging[b] := host.owed[b];
  host.gen[b] := host.gen[b] + 1;
  host.owed[b] := c;
  r.id := b;
  r.gen := host.gen[b];
end;

-- ============================================================================
-- Host
-- ============================================================================

-- A task reads a alone, or a and b (combine), and a target of NUM_UNITS
-- stands for any unit
ruleset o : TaskBuffer; a : BufferId; b : BufferId; t : 0..NUM_UNITS; c : Consumers do
  rule "host submits a task"
    sticky = NO_ERROR & !port.full & host.sent < MAX_DESC
    & can_write(o) & a <= b & a != o & b != o & can_read(a) & can_read(b)
    & host.sent + 1 + owed_total() + c + read_cost(a)
      + (a != b ? read_cost(b) : 0)
      <= MAX_DESC + read_gain(a) + (a != b ? read_gain(b) : 0)
  ==>
  var
    d       : Descriptor;
    combine : boolean;
  begin
    combine := a != b;
    undefine d;
    d.kind := combine ? COMBINE : MAC;
    d.target := t = NUM_UNITS ? ANY_UNIT : t;
    d.count := c;
    d.epoch := host.coefs;
    take_read(a, d.input[0]);
    d.inputs := 1;
    if combine then
      take_read(b, d.input[1]);
      d.inputs := 2;
    end;
    announce_fill(o, c, d.output);
    host.sent := host.sent + 1;
    port.full := true;
    port.desc := d;
  end;
end;

ruleset a : BufferId do
  rule "host submits an egress task"
    sticky = NO_ERROR & !port.full & host.sent < MAX_DESC & can_read(a)
    & host.sent + 1 + owed_total() + read_cost(a) <= MAX_DESC + read_gain(a)
  ==>
  var
    d : Descriptor;
  begin
    undefine d;
    d.kind := EGRESS_TASK;
    d.target := EGRESS;
    d.count := 1;
    d.epoch := host.coefs;
    take_read(a, d.input[0]);
    d.inputs := 1;
    host.sent := host.sent + 1;
    port.full := true;
    port.desc := d;
  end;
end;

-- The lagging consumers of a buffer's previous fill (loose host only)
ruleset a : BufferId do
  rule "host submits a lagging egress task"
    HOST_MODE = 3 & sticky = NO_ERROR & !port.full & host.sent < MAX_DESC
    & host.lagging[a] > 0
  ==>
  var
    d : Descriptor;
  begin
    undefine d;
    d.kind := EGRESS_TASK;
    d.target := EGRESS;
    d.count := 1;
    d.epoch := host.coefs;
    d.inputs := 1;
    d.input[0].id := a;
    d.input[0].gen := host.gen[a] - 1;
    host.lagging[a] := host.lagging[a] - 1;
    host.sent := host.sent + 1;
    port.full := true;
    port.desc := d;
  end;
end;

ruleset u : UnitId do
  rule "host submits a coefficient load"
    sticky = NO_ERROR & !port.full & host.coefs < MAX_COEF
  ==>
  var
    d : Descriptor;
  begin
    undefine d;
    d.kind := COEF_LOAD;
    d.target := u;
    d.inputs := 0;
    d.count := 1;
    d.epoch := host.coefs;
    host.coefUnit[host.coefs] := u;
    host.coefs := host.coefs + 1;
    port.full := true;
    port.desc := d;
  end;
end;

-- Bad hosts: one extra consumer of the newest fill, or one consumer of the
-- fill before it
ruleset a : BufferId do
  rule "host submits a consumer the count does not allow"
    BAD_HOST & !host.bad & sticky = NO_ERROR & !port.full
    & (HOST_MODE = 1 -> (host.owed[a] = 0 & host.gen[a] > initial_gen(a)))
    & (HOST_MODE = 2 -> host.gen[a] > initial_gen(a) + 1)
  ==>
  var
    d : Descriptor;
  begin
    undefine d;
    d.kind := EGRESS_TASK;
    d.target := EGRESS;
    d.count := 1;
    d.epoch := host.coefs;
    d.inputs := 1;
    d.input[0].id := a;
    d.input[0].gen := HOST_MODE = 1 ? host.gen[a] : host.gen[a] - 1;
    host.bad := true;
    port.full := true;
    port.desc := d;
  end;
end;

-- ============================================================================
-- Descriptor loader
-- ============================================================================

rule "loader inserts a descriptor into the table"
  sticky = NO_ERROR & port.full & port.desc.kind != COEF_LOAD
  & first_free_entry() < NUM_ENTRIES
==>
var
  e       : EntryId;
  pending : 0..2;
  stale   : boolean;
  class   : InputClass;
begin
  pending := 0;
  stale := false;
  for k : 0..1 do
    if k < port.desc.inputs then
      class := classify_input(port.desc.input[k]);
      if class = INPUT_STALE then
        stale := true;
      elsif class = INPUT_PENDING then
        pending := pending + 1;
      end;
    end;
  end;
  if has_output(port.desc) then
    if output_stale(port.desc.output) then
      stale := true;
    end;
  end;

  if stale then
    set_error(STALE_GENERATION);
  else
    e := first_free_entry();
    if VARIANT = 5 & pending = 0 then
      table[e].rank := ready_count();
    end;
    table[e].valid := true;
    table[e].desc := port.desc;
    table[e].pending := pending;
  end;
  port.full := false;
  undefine port.desc;
end;

rule "loader sends a coefficient payload"
  sticky = NO_ERROR & port.full & port.desc.kind = COEF_LOAD & VARIANT != 4
  & barrier_open(port.desc.target)
==>
begin
  path[port.desc.target].full := true;
  path[port.desc.target].payload := true;
  path[port.desc.target].desc := port.desc;
  port.full := false;
  undefine port.desc;
end;

-- Broken variant 4 sets a coefficient load aside and lets later
-- descriptors pass it
rule "loader parks a coefficient load"
  sticky = NO_ERROR & VARIANT = 4 & port.full & port.desc.kind = COEF_LOAD
  & !parked.full
==>
begin
  parked := port;
  port.full := false;
  undefine port.desc;
end;

rule "loader sends a parked coefficient payload"
  sticky = NO_ERROR & VARIANT = 4 & parked.full & barrier_open(parked.desc.target)
==>
begin
  path[parked.desc.target].full := true;
  path[parked.desc.target].payload := true;
  path[parked.desc.target].desc := parked.desc;
  parked.full := false;
  undefine parked.desc;
end;

-- ============================================================================
-- Dispatch
-- ============================================================================

ruleset choice : UnitId do
  rule "table dispatches the oldest ready entry"
    sticky = NO_ERROR & oldest_eligible() < NUM_ENTRIES
    & (table[oldest_eligible()].desc.target = ANY_UNIT
         -> (credit[choice] > 0 & !path[choice].full))
    & (table[oldest_eligible()].desc.target != ANY_UNIT -> choice = 0)
  ==>
  var
    e     : EntryId;
    d     : Descriptor;
    place : Place;
  begin
    e := oldest_eligible();
    d := table[e].desc;
    place := d.target = ANY_UNIT ? choice : d.target;

    if has_output(d) then
      alias buffer : alloc[d.output.id] do
        buffer.state := FILLING;
        buffer.gen := (buffer.gen + 1) % GEN_MOD;
        buffer.fill := buffer.fill + 1;
        buffer.refs := d.count;
        if VARIANT != 1 then
          assert buffer.fill = d.output.gen "allocator generation differs from the descriptor";
        end;
      end;
    end;

    if VARIANT = 2 then
      for k : 0..1 do
        if k < d.inputs then
          decrement(d.input[k]);
        end;
      end;
    end;

    credit[place] := credit[place] - 1;
    path[place].full := true;
    path[place].payload := false;
    path[place].desc := d;
    remove_entry(e);
  end;
end;

-- ============================================================================
-- Units and egress reader
-- ============================================================================

ruleset p : Place do
  rule "unit takes a message from its dispatch path"
    sticky = NO_ERROR & path[p].full
  ==>
  begin
    if path[p].payload then
      if queue[p].count != 0 then
        error "order: coefficient payload reached a unit that holds a task";
      end;
      coef[p] := coef[p] + 1;
    else
      if queue[p].count = UNIT_SLOTS | (p = EGRESS & queue[p].count = EGRESS_SLOTS) then
        error "task reached a full unit queue";
      end;
      queue[p].task[queue[p].count] := path[p].desc;
      queue[p].count := queue[p].count + 1;
    end;
    path[p].full := false;
    undefine path[p].payload;
    undefine path[p].desc;
  end;

  rule "unit starts its oldest task"
    sticky = NO_ERROR & queue[p].count > 0 & !queue[p].running
  ==>
  begin
    alias d : queue[p].task[0] do
      check_inputs(d);
      if p != EGRESS then
        assert coef[p] = expected_coef(p, d.epoch)
          "order: task runs with coefficients of another load";
      end;
      if has_output(d) then
        start_write(d.output);
      end;
    end;
    queue[p].running := true;
  end;

  rule "unit finishes its task"
    sticky = NO_ERROR & queue[p].running & !done[p].full
  ==>
  begin
    alias d : queue[p].task[0] do
      check_inputs(d);
      if p != EGRESS then
        assert coef[p] = expected_coef(p, d.epoch)
          "order: coefficients changed under a running task";
      end;
      if has_output(d) then
        data[d.output.id].whole := true;
      end;
      done[p].full := true;
      done[p].desc := d;
    end;
    for s : SlotIndex do
      if s < UNIT_SLOTS-1 then
        queue[p].task[s] := queue[p].task[s+1];
      end;
    end;
    undefine queue[p].task[UNIT_SLOTS-1];
    queue[p].count := queue[p].count - 1;
    queue[p].running := false;
  end;

  rule "scheduler takes a done report"
    sticky = NO_ERROR & done[p].full
  ==>
  begin
    alias d : done[p].desc do
      if VARIANT != 2 then
        for k : 0..1 do
          if k < d.inputs then
            decrement(d.input[k]);
          end;
        end;
      end;
      if has_output(d) then
        push_completion(d.output);
        if VARIANT = 6 then
          alloc[d.output.id].state := COMPLETE;
        end;
      end;
    end;
    credit[p] := credit[p] + 1;
    done[p].full := false;
    undefine done[p].desc;
  end;
end;

-- ============================================================================
-- Completion bus
-- ============================================================================

rule "completion bus carries the oldest completion"
  sticky = NO_ERROR & cq.count > 0
==>
var
  head : BufferRef;
begin
  head := cq.item[0];
  for k : 0..QUEUE_DEPTH-2 do
    cq.item[k] := cq.item[k+1];
  end;
  undefine cq.item[QUEUE_DEPTH-1];
  cq.count := cq.count - 1;

  alias buffer : alloc[head.id] do
    if buffer.state = FILLING & same_gen(buffer.fill, head.gen) then
      buffer.state := COMPLETE;
    elsif !(VARIANT = 6 & buffer.state = COMPLETE) then
      error "completion for a buffer that is not filling in that generation";
    end;
  end;

  for e : EntryId do
    if table[e].valid then
      for k : 0..1 do
        if k < table[e].desc.inputs then
          if table[e].desc.input[k].id = head.id
             & (VARIANT = 3 | same_gen(table[e].desc.input[k].gen, head.gen)) then
            if table[e].pending = 0 then
              error "completion matched an entry with no input pending";
            end;
            if VARIANT = 5 & table[e].pending = 1 then
              table[e].rank := ready_count();
            end;
            table[e].pending := table[e].pending - 1;
          end;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Ring-buffer writer
-- ============================================================================

-- A segment that finds the buffer busy is dropped and changes no state here
rule "ring writer starts a segment"
  sticky = NO_ERROR & !ringFilling & ringFills < MAX_FILLS
  & alloc[RING_BUFFER].state = FREE
==>
var
  r : BufferRef;
begin
  alias buffer : alloc[RING_BUFFER] do
    buffer.state := FILLING;
    buffer.gen := (buffer.gen + 1) % GEN_MOD;
    buffer.fill := buffer.fill + 1;
    buffer.refs := RING_COUNT;
    r.id := RING_BUFFER;
    r.gen := buffer.fill;
  end;
  start_write(r);
  ringFilling := true;
end;

rule "ring writer ends a segment"
  sticky = NO_ERROR & ringFilling
==>
var
  r : BufferRef;
begin
  r.id := RING_BUFFER;
  r.gen := alloc[RING_BUFFER].fill;
  data[RING_BUFFER].whole := true;
  push_completion(r);
  ringFilling := false;
  ringFills := ringFills + 1;
end;

-- ============================================================================
-- End states
-- ============================================================================

function drained() : boolean;
begin
  return !port.full & !parked.full & owed_total() = 0 & cq.count = 0 & !ringFilling
       & (forall e : EntryId do !table[e].valid end)
       & (forall p : Place do !path[p].full & queue[p].count = 0 & !done[p].full end);
end;

rule "stopped"
  drained() | sticky != NO_ERROR
==>
begin
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  undefine host;
  for b : BufferId do
    host.gen[b] := initial_gen(b);
    host.owed[b] := 0;
    host.lagging[b] := 0;
    alloc[b].state := FREE;
    alloc[b].gen := hw_gen(initial_gen(b));
    alloc[b].refs := 0;
    alloc[b].fill := initial_gen(b);
    data[b].gen := initial_gen(b);
    data[b].whole := true;
  end;
  host.sent := 0;
  host.coefs := 0;
  host.bad := false;

  port.full := false;
  undefine port.desc;
  parked.full := false;
  undefine parked.desc;
  for e : EntryId do
    table[e].valid := false;
    undefine table[e].desc;
    undefine table[e].pending;
    undefine table[e].rank;
  end;
  cq.count := 0;
  undefine cq.item;
  for p : Place do
    path[p].full := false;
    undefine path[p].payload;
    undefine path[p].desc;
    queue[p].count := 0;
    queue[p].running := false;
    undefine queue[p].task;
    done[p].full := false;
    undefine done[p].desc;
    credit[p] := p = EGRESS ? EGRESS_SLOTS : UNIT_SLOTS;
  end;
  for u : UnitId do
    coef[u] := 0;
  end;
  ringFilling := false;
  ringFills := 0;
  sticky := NO_ERROR;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Every step but "stopped" advances a finite measure, so the deadlock
-- check of the verifier (a state without successor) finds every run that
-- cannot drain.

invariant "correct host never sets the sticky error"
  BAD_HOST | sticky = NO_ERROR;

invariant "bad host reaches the sticky error"
  !(host.bad & drained() & sticky = NO_ERROR);

invariant "allocator reference counts stay within the consumer count"
  forall b : BufferId do alloc[b].refs <= MAX_COUNT end;

-- Reached cases
cover "a bad host sets the sticky error"
  !BAD_HOST | sticky != NO_ERROR;

cover "a combine waits in the table"
  HOST_MODE != 0 | exists e : EntryId do table[e].valid & table[e].desc.kind = COMBINE & table[e].pending > 0 end;

cover "a coefficient payload is applied"
  HOST_MODE != 0 | exists u : UnitId do coef[u] > 0 end;

cover "a task buffer crosses the generation wrap"
  HOST_MODE != 0 | alloc[1].fill = 8 & alloc[2].fill = 9;

cover "the ring buffer is filled twice"
  HOST_MODE != 0 | ringFills = MAX_FILLS;

cover "three entries wait in the table"
  HOST_MODE != 0 | table[NUM_ENTRIES-1].valid;

-- A producer waits for an input, a consumer of its fill waits behind it,
-- and the producer of the next fill of the same buffer is ready
cover "two fills of one buffer are queued ahead"
  HOST_MODE != 0 | exists e : EntryId do exists f : EntryId do exists g : EntryId do
    e < f & f < g
    & table[e].valid & table[f].valid & table[g].valid
    & has_output(table[e].desc) & table[e].pending > 0
    & has_output(table[g].desc) & table[g].pending = 0
    & table[g].desc.output.id = table[e].desc.output.id
    & table[g].desc.output.gen = table[e].desc.output.gen + 1
    & table[f].desc.input[0].id = table[e].desc.output.id
    & table[f].desc.input[0].gen = table[e].desc.output.gen
  end end end;
