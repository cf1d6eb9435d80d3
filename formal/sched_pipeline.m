-- ============================================================================
-- sched_pipeline.m  Match and dispatch pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Constants
-- ============================================================================

const
  -- 0 is the design, the others break it on purpose:
  -- 1 dispatch on a free output buffer without the generation rule
  -- 2 buffer marked complete at done or segment end, before its bus cycle
  -- 3 no bypass for an insertion in the bus cycle
  -- 4 buffer marked complete a cycle after its bus cycle
  -- 5 ready entries served in the order they became ready
  VARIANT       : 0;

  -- 0 correct host, 1 one consumer too many, 2 consumer of an overwritten fill
  HOST_MODE     : 0;

  -- buffers 0 and 1 form one segment of a two-antenna ring
  NUM_BUFFERS   : 4;
  NUM_ANTENNAS  : 2;
  NUM_UNITS     : 2;
  EGRESS        : 2;
  ANY_UNIT      : 3;
  NUM_PLACES    : 3;
  NUM_ENTRIES   : 3;
  UNIT_SLOTS    : 2;
  EGRESS_SLOTS  : 1;
  QUEUE_DEPTH   : 4;

  GEN_MOD       : 8;
  GEN_WINDOW    : 4;

  MAX_DESC      : HOST_MODE = 0 ? 6 : 5;
  MAX_FILLS     : 2;
  RING_COUNT    : 1;
  MAX_COUNT     : 2;
  GEN_LIMIT     : 9;

-- ============================================================================
-- Types
-- ============================================================================

type
  BufferId   : 0..NUM_BUFFERS-1;
  UnitId     : 0..NUM_UNITS-1;
  Place      : 0..NUM_PLACES-1;
  TargetId   : 0..NUM_UNITS+1;
  EntryId    : 0..NUM_ENTRIES-1;
  SlotIndex  : 0..UNIT_SLOTS-1;
  AbsGen     : 0..GEN_LIMIT;
  HwGen      : 0..GEN_MOD-1;
  RefCount   : 0..15;
  Consumers  : 1..MAX_COUNT;
  TaskBuffer : NUM_ANTENNAS..NUM_BUFFERS-1;
  Owed       : 0..MAX_COUNT;

  Kind       : enum { MAC, COMBINE, EGRESS_TASK };
  BufState   : enum { FREE, FILLING, COMPLETE };
  InputClass : enum { INPUT_COMPLETE, INPUT_PENDING, INPUT_STALE };
  ErrorKind  : enum { NO_ERROR, DECREMENT_AT_ZERO, STALE_GENERATION };

  BufferRef : record
    id  : BufferId;
    gen : AbsGen;
  end;

  Descriptor : record
    kind   : Kind;
    target : TargetId;
    inputs : 1..2;
    input  : array [0..1] of BufferRef;
    output : BufferRef;
    count  : Consumers;
  end;

  -- counter is kept for multi-input kernels only
  Entry : record
    valid   : boolean;
    desc    : Descriptor;
    counter : 0..2;
    ready   : boolean;
    rank    : 0..NUM_ENTRIES-1;
  end;

  Buffer : record
    state : BufState;
    gen   : HwGen;
    refs  : RefCount;
    fill  : AbsGen;
  end;

  TaskQueue : record
    count : 0..UNIT_SLOTS;
    task  : array [SlotIndex] of Descriptor;
  end;

  Host : record
    gen  : array [BufferId] of AbsGen;
    owed : array [BufferId] of Owed;
    sent : 0..MAX_DESC;
    bad  : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  host        : Host;
  port        : record full : boolean; desc : Descriptor; end;
  table       : array [EntryId] of Entry;
  alloc       : array [BufferId] of Buffer;
  cqCount     : 0..QUEUE_DEPTH;
  cq          : array [0..QUEUE_DEPTH-1] of BufferRef;
  queue       : array [Place] of TaskQueue;
  credit      : array [Place] of 0..UNIT_SLOTS;
  ringFilling : boolean;
  ringFills   : 0..MAX_FILLS;
  sticky      : ErrorKind;
  lateMark    : record full : boolean; id : BufferId; end;
  written     : array [BufferId] of AbsGen;
  idle        : boolean;

-- ============================================================================
-- Generations
-- ============================================================================

function is_ring(b : BufferId) : boolean;
begin
  return b < NUM_ANTENNAS;
end;

function initial_gen(b : BufferId) : AbsGen;
begin
  if is_ring(b) then
    return 0;
  elsif b = 2 then
    return 6;
  else
    return 7;
  end;
end;

function hw_gen(g : AbsGen) : HwGen;
begin
  return g % GEN_MOD;
end;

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

function has_output(d : Descriptor) : boolean;
begin
  return d.kind != EGRESS_TASK;
end;

function complete_in(r : BufferRef) : boolean;
begin
  return alloc[r.id].state = COMPLETE & alloc[r.id].fill = r.gen;
end;

-- Registered allocator state, with the buffer on the completion bus in
-- this cycle counted as complete
function classify_input(r : BufferRef; busValid : boolean; bus : BufferRef) : InputClass;
var
  d      : HwGen;
  result : InputClass;
begin
  d := distance(r);
  if busValid & VARIANT != 3 & bus.id = r.id & same_gen(bus.gen, r.gen) then
    cover "insertion counts the buffer on the bus as complete" true;
    result := INPUT_COMPLETE;
  elsif d = 0 then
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

-- ============================================================================
-- Dispatch selection
-- ============================================================================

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

function target_ready(t : TargetId) : boolean;
begin
  if t = ANY_UNIT then
    return exists u : UnitId do credit[u] > 0 end;
  end;
  return credit[t] > 0;
end;

function eligible(e : EntryId) : boolean;
begin
  return table[e].valid & table[e].ready
       & output_ready(table[e].desc) & target_ready(table[e].desc.target);
end;

-- Broken variant 5 replaces the age order by a first-in first-out ready
-- queue, kept as a rank per ready entry
function oldest_eligible() : 0..NUM_ENTRIES;
begin
  for e : EntryId do
    if VARIANT = 5 then
      if table[e].valid & table[e].ready then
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

function ready_count() : 0..NUM_ENTRIES;
var
  n : 0..NUM_ENTRIES;
begin
  n := 0;
  for e : EntryId do
    if table[e].valid & table[e].ready then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure set_ready(e : EntryId);
begin
  if VARIANT = 5 & !table[e].ready then
    table[e].rank := ready_count();
  end;
  table[e].ready := true;
end;

-- ============================================================================
-- Checks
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

function earlier_reader_live(b : BufferId; g : AbsGen) : boolean;
begin
  if port.full then
    if reads_earlier(port.desc, b, g) then return true; end;
  end;
  for e : EntryId do
    if table[e].valid then
      if reads_earlier(table[e].desc, b, g) then return true; end;
    end;
  end;
  for p : Place do
    for s : SlotIndex do
      if s < queue[p].count then
        if reads_earlier(queue[p].task[s], b, g) then return true; end;
      end;
    end;
  end;
  return false;
end;

procedure check_inputs(d : Descriptor);
begin
  for k : 0..1 do
    if k < d.inputs & HOST_MODE = 0 then
      assert complete_in(d.input[k])
        "data: consumer reads a fill other than the complete one it named";
    end;
  end;
end;

procedure check_write(r : BufferRef);
begin
  if HOST_MODE = 0 then
    assert !earlier_reader_live(r.id, r.gen)
      "ownership: buffer written while a consumer of an earlier fill may read it";
    assert r.gen = alloc[r.id].fill + 1
      "order: buffer filled out of generation order";
  end;
end;

function pending_inputs(d : Descriptor) : 0..2;
var
  n : 0..2;
begin
  n := 0;
  for k : 0..1 do
    if k < d.inputs then
      if written[d.input[k].id] != d.input[k].gen then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- ============================================================================
-- Allocator and queue steps
-- ============================================================================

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
  assert cqCount < QUEUE_DEPTH "completion queue overflow";
  cq[cqCount] := r;
  cqCount := cqCount + 1;
end;

procedure claim(b : BufferId; count : RefCount);
begin
  alias buffer : alloc[b] do
    buffer.state := FILLING;
    buffer.gen := (buffer.gen + 1) % GEN_MOD;
    buffer.fill := buffer.fill + 1;
    buffer.refs := count;
  end;
end;

-- ============================================================================
-- Host bookkeeping
-- ============================================================================

-- The next segment is announced once every antenna's buffer of the
-- current one has all its consumers
function next_segment_open() : boolean;
begin
  return host.gen[0] < MAX_FILLS
       & forall a : BufferId do is_ring(a) -> host.owed[a] = 0 end;
end;

function can_read(b : BufferId) : boolean;
begin
  if host.owed[b] > 0 then
    return true;
  end;
  return is_ring(b) & next_segment_open();
end;

function can_write(b : BufferId) : boolean;
begin
  return !is_ring(b) & host.gen[b] < initial_gen(b) + MAX_FILLS
       & host.owed[b] = 0;
end;

function owed_total() : 0..NUM_BUFFERS * MAX_COUNT;
var
  n : 0..NUM_BUFFERS * MAX_COUNT;
begin
  n := 0;
  for b : BufferId do
    n := n + host.owed[b];
  end;
  return n;
end;

-- consumers added by announcing a segment for a read of a or b
function segment_cost(a : BufferId; b : BufferId) : 0..NUM_ANTENNAS * RING_COUNT;
begin
  return host.owed[a] = 0 | host.owed[b] = 0 ? NUM_ANTENNAS * RING_COUNT : 0;
end;

procedure take_read(b : BufferId; var r : BufferRef);
begin
  if host.owed[b] = 0 then
    for a : BufferId do
      if is_ring(a) then
        host.gen[a] := host.gen[a] + 1;
        host.owed[a] := RING_COUNT;
      end;
    end;
  end;
  host.owed[b] := host.owed[b] - 1;
  r.id := b;
  r.gen := host.gen[b];
end;

-- ============================================================================
-- Host
-- ============================================================================

-- A task reads a alone, or a and b (combine), and a target of NUM_UNITS
-- stands for any unit
ruleset o : TaskBuffer; a : BufferId; b : BufferId; t : 0..NUM_UNITS; c : Consumers do
  rule "host presents a task"
    sticky = NO_ERROR & !port.full & host.sent < MAX_DESC
    & can_write(o) & a <= b & a != o & b != o & can_read(a) & can_read(b)
    & host.sent + 1 + owed_total() + c + segment_cost(a, b)
      <= MAX_DESC + (a != b ? 2 : 1)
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
    take_read(a, d.input[0]);
    d.inputs := 1;
    if combine then
      take_read(b, d.input[1]);
      d.inputs := 2;
    end;
    host.gen[o] := host.gen[o] + 1;
    host.owed[o] := c;
    d.output.id := o;
    d.output.gen := host.gen[o];
    host.sent := host.sent + 1;
    port.full := true;
    port.desc := d;
  end;
end;

ruleset a : BufferId do
  rule "host presents an egress task"
    sticky = NO_ERROR & !port.full & host.sent < MAX_DESC & can_read(a)
    & host.sent + 1 + owed_total() + segment_cost(a, a) <= MAX_DESC + 1
  ==>
  var
    d : Descriptor;
  begin
    undefine d;
    d.kind := EGRESS_TASK;
    d.target := EGRESS;
    d.count := 1;
    take_read(a, d.input[0]);
    d.inputs := 1;
    host.sent := host.sent + 1;
    port.full := true;
    port.desc := d;
  end;
end;

ruleset a : BufferId do
  rule "host presents a consumer the count does not allow"
    HOST_MODE != 0 & !host.bad & sticky = NO_ERROR & !port.full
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
    d.inputs := 1;
    d.input[0].id := a;
    d.input[0].gen := HOST_MODE = 1 ? host.gen[a] : host.gen[a] - 1;
    host.bad := true;
    port.full := true;
    port.desc := d;
  end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Per cycle the environment chooses which unit reports a task done (pick,
-- NUM_PLACES for none), where a task for any unit goes (choice), and
-- whether the ring writer reaches a segment start or end.
ruleset pick : 0..NUM_PLACES; choice : UnitId; ringStart : boolean; ringEnd : boolean do
  rule "clock"
    sticky = NO_ERROR
    & (pick < NUM_PLACES -> queue[pick].count > 0)
    & (ringStart -> (!ringFilling & ringFills < MAX_FILLS))
    & (ringEnd -> ringFilling)
    & (choice != 0 -> (oldest_eligible() < NUM_ENTRIES
                       & table[oldest_eligible()].desc.target = ANY_UNIT))
  ==>
  var
    busValid  : boolean;
    bus       : BufferRef;
    dispatch  : 0..NUM_ENTRIES;
    task      : Descriptor;
    place     : Place;
    finished  : Descriptor;
    insert    : boolean;
    stale     : boolean;
    counter   : 0..2;
    class     : InputClass;
    startFill : boolean;
    e         : EntryId;
    r         : BufferRef;
  begin
    undefine bus;
    undefine task;
    undefine finished;
    undefine place;

    -- decisions on registered state
    busValid := cqCount > 0;
    if busValid then
      bus := cq[0];
    end;

    dispatch := oldest_eligible();
    if dispatch < NUM_ENTRIES then
      task := table[dispatch].desc;
      if task.target = ANY_UNIT then
        -- the other unit of the two when the chosen one is full
        if credit[choice] > 0 then
          place := choice;
        else
          place := 1 - choice;
        end;
      else
        place := task.target;
      end;
    end;

    insert := port.full & !table[NUM_ENTRIES-1].valid;
    stale := false;
    counter := 0;
    if insert then
      for k : 0..1 do
        if k < port.desc.inputs then
          class := classify_input(port.desc.input[k], busValid, bus);
          if class = INPUT_STALE then
            stale := true;
          elsif class = INPUT_PENDING then
            counter := counter + 1;
          end;
        end;
      end;
      if has_output(port.desc) then
        if output_stale(port.desc.output) then
          stale := true;
        end;
      end;
    end;

    -- a segment that finds any buffer busy is dropped for every antenna
    startFill := ringStart & forall a : BufferId do is_ring(a) -> alloc[a].state = FREE end;

    if pick < NUM_PLACES then
      finished := queue[pick].task[0];
      check_inputs(finished);
    end;

    -- one allocator update per buffer in a cycle
    if HOST_MODE = 0 then
      if busValid & dispatch < NUM_ENTRIES & has_output(task) then
        assert bus.id != task.output.id "bus and dispatch update one buffer";
      end;
      if busValid & startFill then
        assert !is_ring(bus.id) "bus and ring writer update one buffer";
      end;
      if dispatch < NUM_ENTRIES & has_output(task) & startFill then
        assert !is_ring(task.output.id) "dispatch and ring writer claim one buffer";
      end;
      if pick < NUM_PLACES then
        for k : 0..1 do
          if k < finished.inputs then
            if busValid then
              assert finished.input[k].id != bus.id "bus and release update one buffer";
            end;
            if dispatch < NUM_ENTRIES & has_output(task) then
              assert finished.input[k].id != task.output.id "dispatch and release update one buffer";
            end;
            if startFill then
              assert !is_ring(finished.input[k].id) "ring writer and release update one buffer";
            end;
          end;
        end;
      end;
    end;

    -- broken variant 4 marks a buffer complete a cycle after its bus cycle
    if VARIANT = 4 & lateMark.full then
      alloc[lateMark.id].state := COMPLETE;
      lateMark.full := false;
      undefine lateMark.id;
    end;

    -- completion bus: match every entry, mark the buffer complete
    if busValid then
      for k : 0..QUEUE_DEPTH-2 do
        cq[k] := cq[k+1];
      end;
      undefine cq[QUEUE_DEPTH-1];
      cqCount := cqCount - 1;

      if VARIANT = 4 then
        lateMark.full := true;
        lateMark.id := bus.id;
      else
        alias buffer : alloc[bus.id] do
          if buffer.state = FILLING & same_gen(buffer.fill, bus.gen) then
            buffer.state := COMPLETE;
          elsif !(VARIANT = 2 & buffer.state = COMPLETE) then
            error "completion for a buffer that is not filling in that generation";
          end;
        end;
      end;

      for x : EntryId do
        if table[x].valid then
          for k : 0..1 do
            if k < table[x].desc.inputs then
              if table[x].desc.input[k].id = bus.id
                 & same_gen(table[x].desc.input[k].gen, bus.gen) then
                if table[x].desc.inputs = 1 then
                  set_ready(x);
                else
                  if table[x].counter = 0 then
                    error "completion matched an entry with no input pending";
                  end;
                  table[x].counter := table[x].counter - 1;
                  if table[x].counter = 0 then
                    set_ready(x);
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- dispatch the oldest ready entry
    if dispatch < NUM_ENTRIES then
      for k : 0..1 do
        if k < task.inputs then
          assert (complete_in(task.input[k]) & written[task.input[k].id] = task.input[k].gen)
                 | HOST_MODE != 0
            "data: task dispatched before its input is complete";
        end;
      end;
      if has_output(task) then
        check_write(task.output);
        claim(task.output.id, task.count);
        if VARIANT != 1 then
          assert alloc[task.output.id].fill = task.output.gen
            "allocator generation differs from the descriptor";
        end;
      end;
      credit[place] := credit[place] - 1;
      queue[place].task[queue[place].count] := task;
      queue[place].count := queue[place].count + 1;
      if VARIANT = 5 then
        for x : EntryId do
          if table[x].valid & table[x].ready & table[x].rank > table[dispatch].rank then
            table[x].rank := table[x].rank - 1;
          end;
        end;
      end;
      for x : EntryId do
        if x >= dispatch & x < NUM_ENTRIES-1 then
          table[x] := table[x+1];
        end;
      end;
      table[NUM_ENTRIES-1].valid := false;
      undefine table[NUM_ENTRIES-1].desc;
      undefine table[NUM_ENTRIES-1].counter;
      undefine table[NUM_ENTRIES-1].ready;
      undefine table[NUM_ENTRIES-1].rank;
    end;

    -- done report: release inputs, queue the output completion
    if pick < NUM_PLACES then
      for k : 0..1 do
        if k < finished.inputs then
          decrement(finished.input[k]);
        end;
      end;
      if has_output(finished) then
        written[finished.output.id] := finished.output.gen;
        push_completion(finished.output);
        if VARIANT = 2 then
          alloc[finished.output.id].state := COMPLETE;
        end;
      end;
      for s : SlotIndex do
        if s < UNIT_SLOTS-1 then
          queue[pick].task[s] := queue[pick].task[s+1];
        end;
      end;
      undefine queue[pick].task[UNIT_SLOTS-1];
      queue[pick].count := queue[pick].count - 1;
      credit[pick] := credit[pick] + 1;
    end;

    if dispatch < NUM_ENTRIES & pick < NUM_PLACES then
      if place = pick then
        cover "a unit takes a task in the cycle it reports one done" true;
      end;
    end;

    -- ring-buffer writer
    if startFill then
      for a : BufferId do
        if is_ring(a) then
          r.id := a;
          r.gen := alloc[a].fill + 1;
          check_write(r);
          claim(a, RING_COUNT);
        end;
      end;
      ringFilling := true;
    end;

    -- the segment's completions enter the queue together, in antenna order
    if ringEnd then
      for a : BufferId do
        if is_ring(a) then
          r.id := a;
          r.gen := alloc[a].fill;
          written[a] := r.gen;
          push_completion(r);
          if VARIANT = 2 then
            alloc[a].state := COMPLETE;
          end;
        end;
      end;
      ringFilling := false;
      ringFills := ringFills + 1;
    end;

    -- insertion, after the entry freed by this cycle's dispatch closes up
    if insert then
      if stale then
        set_error(STALE_GENERATION);
      else
        e := 0;
        while table[e].valid do
          e := e + 1;
        end;
        table[e].valid := true;
        table[e].desc := port.desc;
        table[e].ready := false;
        if port.desc.inputs = 2 then
          table[e].counter := counter;
        end;
        if counter = 0 then
          set_ready(e);
        end;
      end;
      port.full := false;
      undefine port.desc;
    end;
  end;
end;

-- ============================================================================
-- End states
-- ============================================================================

function drained() : boolean;
begin
  return !port.full & owed_total() = 0 & cqCount = 0 & !ringFilling & !lateMark.full
       & (forall e : EntryId do !table[e].valid end)
       & (forall p : Place do queue[p].count = 0 end);
end;

-- Keeps the end state from looking like a stall to the deadlock check
rule "stopped"
  drained() | sticky != NO_ERROR
==>
begin
  idle := !idle;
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
    alloc[b].state := FREE;
    alloc[b].gen := hw_gen(initial_gen(b));
    alloc[b].refs := 0;
    alloc[b].fill := initial_gen(b);
    written[b] := initial_gen(b);
  end;
  host.sent := 0;
  host.bad := false;
  port.full := false;
  undefine port.desc;
  for e : EntryId do
    table[e].valid := false;
    undefine table[e].desc;
    undefine table[e].counter;
    undefine table[e].ready;
    undefine table[e].rank;
  end;
  cqCount := 0;
  undefine cq;
  for p : Place do
    queue[p].count := 0;
    undefine queue[p].task;
    credit[p] := p = EGRESS ? EGRESS_SLOTS : UNIT_SLOTS;
  end;
  ringFilling := false;
  ringFills := 0;
  sticky := NO_ERROR;
  lateMark.full := false;
  undefine lateMark.id;
  idle := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- A stall is a state whose every step returns to it (the deadlock check
-- of the verifier in stuttering mode).

invariant "correct host never sets the sticky error"
  HOST_MODE != 0 | sticky = NO_ERROR;

invariant "bad host reaches the sticky error"
  !(host.bad & drained() & sticky = NO_ERROR);

-- A counter may run ahead of the data while a completion waits in the
-- queue, never behind it
invariant "data: no entry is ready or counted down before its inputs are written"
  HOST_MODE != 0 | forall e : EntryId do
    table[e].valid ->
      ((table[e].ready -> pending_inputs(table[e].desc) = 0)
       & (table[e].desc.inputs = 2 -> table[e].counter >= pending_inputs(table[e].desc)))
  end;

cover "a bad host sets the sticky error"
  HOST_MODE = 0 | sticky != NO_ERROR;

cover "a combine waits for one input"
  HOST_MODE != 0 | exists e : EntryId do
    table[e].valid & table[e].desc.inputs = 2 & table[e].counter = 1
  end;

cover "a task buffer crosses the generation wrap"
  HOST_MODE != 0 | alloc[2].fill = 8 & alloc[3].fill = 9;

cover "the completion queue holds two entries"
  HOST_MODE != 0 | cqCount >= 2;

cover "two fills of one buffer are queued ahead"
  HOST_MODE != 0 | exists e : EntryId do exists f : EntryId do exists g : EntryId do
    e < f & f < g
    & table[e].valid & table[f].valid & table[g].valid
    & has_output(table[e].desc) & !table[e].ready
    & has_output(table[g].desc) & table[g].ready
    & table[g].desc.output.id = table[e].desc.output.id
    & table[g].desc.output.gen = table[e].desc.output.gen + 1
    & table[f].desc.input[0].id = table[e].desc.output.id
    & table[f].desc.input[0].gen = table[e].desc.output.gen
  end end end;
