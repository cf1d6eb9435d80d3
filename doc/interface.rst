.. ============================================================================
.. interface.rst  Ports, registers and behaviour of the tile
.. ============================================================================

==========================================
Baseband Accelerator Tile: Interface
==========================================

1 Overview
==========

The tile takes antenna samples on a 64-bit AXI4-Stream ingress port, stores them in
ring buffers, runs kernels on eight streaming units as the host submits descriptors,
and sends results out on a 64-bit AXI4-Stream egress port. An APB port reaches the
configuration and status registers and the PLL settings. This document gives every
figure and rule that is seen at the ports and registers, and is the reference for the
testbench and the reference model.

All sample words hold two complex samples. Bits 15:0 are I0, 31:16 Q0, 47:32 I1 and
63:48 Q1, each a signed 16-bit value. Lane 0 of a unit works on sample 0 of a word and
lane 1 on sample 1.

2 Clocks and Resets
===================

2.1 Clocks
----------

Table 2.1 lists the clocks.

=============  ==========================  ===========  =====================================
Clock          Source                      Period       Use
=============  ==========================  ===========  =====================================
core_clk       PLL output, 8 x ref_clk     1.01725 ns   all data ports, units, scheduler
ref_clk        port ref_clk, 122.88 MHz    8.138 ns     PLL reference and PLL settings
apb_clk        port apb_clk, 100 MHz       10 ns        APB port and its registers
test_clk       port test_clk, 100 MHz      10 ns        scan shift (test_mode = 1)
=============  ==========================  ===========  =====================================

The three functional clocks are asynchronous to each other. With test_mode = 1 every
domain is clocked from test_clk. The tile forwards core_clk on core_clk_out, so that
the logic on the other side of the ingress, egress and descriptor ports can be clocked
in phase with them (section 3.2).

2.2 Resets
----------

There are two reset inputs, both active low and asserted asynchronously. Each domain
releases its reset through a synchronizer of its own clock, two clock cycles after the
input rises. Table 2.2 gives what each reset does.

==========  =============================================  =============================================
Reset       Resets                                         Leaves alone
==========  =============================================  =============================================
rst_n       core domain: units, table, allocator,          APB registers, PLL settings, PLL lock,
            ring-buffer writer, egress reader, core        RESET_STATUS (which records the reset),
            registers (every ring disabled), counters      the words of the buffer and coefficient
                                                           SRAMs (a write cut by the reset may or
                                                           may not land)
apb_rst_n   APB domain (bridge, RESET_STATUS, PLL_STATUS)  core domain, unless the PLL loses lock
            and reference domain (PLL_CTRL to defaults)
==========  =============================================  =============================================

The core domain is also held in reset while the PLL is not locked. An APB reset that
returns changed PLL settings to their defaults therefore holds the core in reset until
the PLL locks again. The default settings lock the PLL without software.

No port accepts or offers a transfer while the logic behind it is in reset:
ingress_tready, egress_tvalid and desc_ready are low while the core domain is in reset,
and apb_pready is low while the APB domain is in reset. A core register access while
the core domain is in reset ends with apb_pslverr = 1 and has no effect
(section 8.2). In the first cycle after a reset ends, every port behaves as after
power-up: a transfer offered in that cycle is accepted by the ordinary rules.

After a core reset every buffer is free at generation 0, the task table and every queue
are empty, INGRESS_CTRL is 0, and the ring-buffer writer waits for the next
ingress_tlast before it writes (section 4.1). Software reads RESET_STATUS.CORE to learn
that the core registers must be programmed again.

3 Ports
=======

3.1 Tile ports
--------------

Table 3.1 lists the ports of bba_tile. Directions are as seen from the tile.

======================  ===  =====  ==========  =============================================
Port                    Dir  Width  Clock       Function
======================  ===  =====  ==========  =============================================
ref_clk                 in   1      (clock)     PLL reference, 122.88 MHz
rst_n                   in   1      async       core-domain reset, active low
core_clk_out            out  1      (clock)     forwarded core clock
ingress_tdata           in   64     core_clk    one word, two complex samples
ingress_tvalid          in   1      core_clk    word valid
ingress_tready          out  1      core_clk    high except in core reset
ingress_tlast           in   1      core_clk    last beat of a frame
ingress_tuser           in   4      core_clk    antenna index 0 to 15
egress_tdata            out  64     core_clk    result word
egress_tvalid           out  1      core_clk    word valid
egress_tready           in   1      core_clk    decoder ready
egress_tlast            out  1      core_clk    last word of an egress task
egress_tuser            out  8      core_clk    tag of the egress task
desc_data               in   64     core_clk    descriptor or payload beat
desc_valid              in   1      core_clk    beat valid
desc_ready              out  1      core_clk    beat accepted
apb_clk                 in   1      (clock)     APB clock, 100 MHz
apb_rst_n               in   1      async       APB and reference domain reset
apb_paddr               in   12     apb_clk     byte address
apb_psel                in   1      apb_clk
apb_penable             in   1      apb_clk
apb_pwrite              in   1      apb_clk
apb_pwdata              in   32     apb_clk
apb_prdata              out  32     apb_clk
apb_pready              out  1      apb_clk
apb_pslverr             out  1      apb_clk
test_clk                in   1      (clock)     scan clock, 100 MHz
test_mode               in   1      static      1 selects test_clk in every domain
scan_en                 in   1      test_clk    shift enable
scan_in                 in   8      test_clk    chain inputs
scan_out                out  8      test_clk    chain outputs
======================  ===  =====  ==========  =============================================

The supplies are VDD, VSS and VDD_PLL. They are not RTL ports.

3.2 Forwarded clock
-------------------

core_clk_out is core_clk taken after the test bypass mux. The ingress, egress and
descriptor budgets count from the mean arrival of core_clk at the tile's port
registers. The offset of core_clk_out from that mean arrival is measured after the
clock tree is built and is given in the integration notes, so that chip integration can
balance the neighbouring logic to it.

4 Sample Ingress
================

4.1 Frames and segments
-----------------------

The front end sends one word per cycle at full rate. Each beat carries the antenna index
in ingress_tuser. A frame is the run of beats up to and including a beat with
ingress_tlast = 1. A segment is 128 consecutive frames, and fills one buffer in the
ring of every enabled antenna. The beat of antenna a in frame f of a segment is written
to word f of antenna a's current buffer. A second beat of the same antenna in one frame
overwrites the first.

After a core reset the writer discards beats until it has seen a beat with
ingress_tlast = 1; the next beat starts frame 0. INGRESS_CTRL holds one enable bit per
antenna. A write to it is applied at the next segment boundary, which is the start of a
frame whose index in the segment is 0. While no antenna is enabled every frame start is
a segment boundary. Every enabled antenna therefore starts and ends each segment on the
same frames, and a change of enables never leaves one antenna a frame behind another.
Beats of antennas that are not enabled are discarded.

4.2 Rings
---------

RING_CFG[a] gives antenna a's ring as a first buffer id, a length of 1 to 8 buffers and
a consumer count. The ring holds buffers first, first + 1, and so on, modulo 64. The position in the ring is reset to 0 when the antenna's enable changes from 0 to 1 at
a boundary. The first id and the consumer count are taken at each segment boundary, and
the length when the position advances, so RING_CFG of an enabled antenna can be changed
for its next segment. The position advances by one, or to 0 when it is at the last
buffer of the length or beyond. The rings of enabled antennas must not share a buffer.

At each segment boundary with at least one antenna enabled the writer checks the buffer
at the ring position of every enabled antenna. If all of them are free, each starts a
fill: its generation advances by one, it becomes filling, and it records the segment
number. The ring positions then advance by one. If any of them is not free, the whole
segment is dropped for every antenna: no buffer changes, the positions stay,
DROP_COUNT increments, and every beat of the segment is discarded. SEGMENT_COUNT
increments at every segment boundary with an antenna enabled, dropped or not, and its
value before the increment is the segment number, so the first segment is 0.

After the last beat of a written segment, each of its buffers completes once every ring
write issued up to that beat has reached the SRAM. It goes to the completion queue (section 6.4) with the
consumer count that RING_CFG held at the segment boundary. ingress_tready is high except
in core reset, because full-rate ingress leaves the writer no spare cycle to catch up.

5 Descriptor Port
=================

5.1 Beats
---------

A descriptor is two beats on desc_data, beat 0 first. A coef_load descriptor is followed
by its payload beats, one coefficient word each. desc_ready is low in core reset, while
the table is full (when beat 1 of a descriptor would be accepted), while a coef_load
waits for its unit (section 6.6), and while a payload beat waits for the unit to take
it. A descriptor is taken in only when both of its beats have been accepted.

5.2 Format
----------

A buffer reference is 13 bits: the buffer id in bits 5:0 and the generation in bits
12:6. A buffer id is {bank[2:0], slot[2:0]}. Table 5.1 gives beat 0.

=======  ===========  ====================================================================
Bits     Field        Meaning
=======  ===========  ====================================================================
1:0      kernel       0 mac, 1 combine, 2 coef_load, 3 egress
3:2      inputs_m1    number of inputs minus one
7:4      target       0 to 7 a unit, 8 any unit (mac and combine only)
11:8     consumers    consumer count of the output, 1 to 15 (mac and combine)
15:12    reserved     written as 0, ignored
28:16    out_ref      output buffer (mac and combine)
41:29    in0_ref      first input (mac, combine, egress)
54:42    in1_ref      second input (combine)
62:55    tag          egress_tuser of an egress task
63       reserved     written as 0, ignored
=======  ===========  ====================================================================

Table 5.2 gives beat 1. Bits 63:27 depend on the kernel.

=======  ================  =============================================================
Bits     Field             Meaning
=======  ================  =============================================================
4:0      shift             right shift of the accumulators (mac, combine)
11:5     base              first word: mac input base, combine and egress first word
18:12    count_m1          mac outputs, combine words or egress words, minus one
26:19    coef_base         coefficient SRAM address (mac, combine, coef_load)
39:27    in2_ref           combine: third input
52:40    in3_ref           combine: fourth input
33:27    inner_count_m1    mac: products per output, minus one
40:34    inner_stride      mac: input step between products
47:41    outer_stride      mac: input step between outputs
55:48    coef_stride       mac: coefficient step between products
63:56    coef_modulo       mac: coefficient index modulo, 0 means 256
34:27    payload_m1        coef_load: payload beats minus one (1 to 256 words)
=======  ================  =============================================================

5.3 Checks
----------

The descriptor loader checks every descriptor before it is taken in. A descriptor that
fails a check is discarded, together with the payload of a coef_load, the reason is set
in DESC_ERROR and its discard count increments. Table 5.3 lists the checks.

====  ===============================================================================
Bit   Check that fails
====  ===============================================================================
0     inputs_m1 does not fit the kernel (mac 0, combine 1 to 3, egress 0, coef_load 0)
1     two inputs name the same buffer id (mac, combine, egress)
2     the output names the same buffer id as an input (mac, combine)
3     consumer count is 0 (mac, combine)
4     target above 8 (any kernel), or above 7 for coef_load
====  ===============================================================================

Checks 1 and 2 compare the inputs that inputs_m1 names, even when check 0 fails. A
descriptor that passes these checks but names a stale generation (section 6.2) is
discarded too, sets SCHED_ERROR.STALE and counts in the discard count of DESC_ERROR.

6 Scheduling
============

6.1 Buffers
-----------

The tile has 64 buffers of 128 words, eight in each unit's bank. Buffer id
{bank, slot} holds bank words slot x 128 to slot x 128 + 127. Each buffer has a state
(free, filling or complete), a 7-bit generation and a reference count of 0 to 15. A fill
(by a task's output or by a ring segment) starts only on a free buffer, and advances
its generation by one, modulo 128. When the fill ends the buffer goes to the completion
queue. It becomes complete with the reference count set to the consumer count in the
cycle in which it is on the completion bus. Each consumer decrements the count when its
task is done, and the buffer is free when the count reaches zero.

6.2 Generations
---------------

A descriptor names each buffer with the generation of the fill that it means. For a
buffer at generation g, a named generation n is current if n = g, ahead if
(n - g) mod 128 is 1 to 63, and stale otherwise. An input is also stale if it is current
while the buffer is free (that fill has been consumed). An output is stale unless it is
ahead. A stale input or output at insertion discards the descriptor and sets
SCHED_ERROR.STALE. Seven bits cover every fill that 32 table entries can name ahead of
time, so a wrap can never bind a consumer to the wrong fill.

6.3 Firing and dispatch
-----------------------

When a descriptor is taken in, its entry holds a counter of the inputs that are not yet
complete in their named generation. An input that is complete in its named generation
at insertion, or whose completion is on the completion bus in the insertion cycle,
counts as complete. Each cycle the completion bus carries one {id, generation}, is
compared with every input of every entry, and decrements the counter of each match.
An entry is ready when its counter is zero. A single-input entry needs no counter:
the match, or its input being complete at insertion, sets it ready.

Each cycle the scheduler dispatches the oldest ready entry that can go:

- mac and combine: the output buffer is free and the named output generation is its
  generation plus one, and the target has a free queue slot. For target 8 the lowest
  numbered unit with both slots free is chosen, else the lowest numbered unit with one
  free slot.
- egress: the egress reader has a free queue slot.

A blocked entry never holds back a younger one. An entry leaves the table when it is
dispatched. At dispatch the output buffer starts its fill, and UNIT_MACS of the unit
grows by the task's complex multiply-accumulates: outputs x products x 2 for mac,
words x inputs x 2 for combine.

6.4 Completion
--------------

Every unit and the egress reader have two queue slots. A task is done when its last
output word has reached the SRAM (mac, combine) or its last word has left on the egress
port (egress). Then each of its inputs has its reference count decremented, and the
output goes to the completion queue. A decrement at zero sets SCHED_ERROR.UNDERFLOW
and leaves the count at zero. The completion queue holds 16 entries. It takes done outputs and the ring writer's
completed buffers, and sends one to the completion bus per cycle in the order received.
done_ready is low while the queue could not take a unit's done.

6.5 Ordering outcomes
---------------------

Table 6.1 gives the outcome wherever two requests meet on one buffer or resource.

===============================================  ==============================================
Case                                             Outcome
===============================================  ==============================================
Insertion and completion of one buffer in one    the input counts as complete; it is not
cycle                                            counted again by a later match
Two ready entries writing one buffer             the one whose named generation is next goes;
                                                 the other waits for the buffer to be free
                                                 again at its own generation minus one
Two ready entries for one unit, one free slot    the older goes
Completion of a buffer and its last consumer's   the decrement applies to the current fill;
done in one cycle                                both are applied
Ring segment start on a buffer still in use      the whole segment is dropped (section 4.2)
Two units' done in one cycle                     taken one per cycle, round-robin
A segment start and a dispatch on one free       the segment takes the buffer; the task waits
buffer in one cycle                              for its next free generation
===============================================  ==============================================

6.6 Coefficient loads
---------------------

A coef_load is not put into the table. It waits in the descriptor loader, holding the
descriptor port, until no entry in the table has its unit or target 8 as its target,
and its unit has no task queued or running. Then its payload beats are passed to the
unit, which writes them to coefficient addresses coef_base, coef_base + 1 and so on,
modulo 256. A later task for that unit is inserted only after the payload, so it reads
the new coefficients, and every earlier task that could run on that unit has finished
with the old ones. A coef_load reports no completion.

6.7 Host rules
--------------

The scheduler is free of deadlock and binds every consumer to the fill that it names
as long as the host keeps four rules, which the model checks of the scheduler protocol
showed to be needed:

- A fill is named as an input only in or after the descriptor of its producer.
- A fill gets exactly as many consumers as its consumer count.
- The descriptors that name one buffer are submitted in the order of its generations.
- Every consumer of a ring segment, for every antenna, is submitted before any
  consumer of the next segment.

A host that breaks them can hang the table, since a later producer, a coef_load or a
full table can wait on an entry that only a later descriptor would release. The sticky
errors of section 6.4 detect an extra consumer or a stale generation, but do not
protect the data of a buffer that a host has let be reused. Ring buffers are never
named as task outputs. A dropped segment does not advance a generation, so consumers
queued for a ring buffer take the next segment that fills it, and the segment number
in BUFFER_STATE tells which.

7 Kernels
=========

7.1 Arithmetic
--------------

Each lane multiplies a complex sample (xi, xq) by a complex coefficient (ci, cq), all
signed 16-bit, and adds the product to its 40-bit accumulators::

    acc_i = acc_i + xi * ci - xq * cq
    acc_q = acc_q + xi * cq + xq * ci

Accumulators start at zero for each output and wrap modulo 2^40. An output is rounded
and saturated from each accumulator a, with shift s from 0 to 31::

    r = (a + (s > 0 ? 2^(s-1) : 0)) >>> s      (41-bit signed arithmetic)
    y = min(max(r, -32768), 32767)

The output word holds lane 0's (y_i, y_q) in bits 31:0 and lane 1's in bits 63:32.

7.2 mac
-------

For output k from 0 to count_m1, with L = inner_count_m1 + 1 products::

    input word   (base + k * outer_stride + j * inner_stride) mod 128 of in0, j = 0 .. L-1
    coefficient  (coef_base + c_j) mod 256, with c_0 = 0 and
                 t = (c_j + coef_stride) mod 512
                 c_(j+1) = t - coef_modulo when t >= coef_modulo, else t
    result       word k of the output buffer

c_j is a 9-bit unsigned value, and coef_modulo 0 stands for 256. When coef_stride is
below coef_modulo, c_j stays below coef_modulo. The coefficient word's lane 0 and lane 1
halves multiply the input word's lane 0 and lane 1 samples.

7.3 combine
-----------

For word w from 0 to count_m1 with inputs 0 to n-1, each lane accumulates input i's
word (base + w) mod 128 times coefficient word (coef_base + i) mod 256, in input order.
The result goes to word w of the output buffer.

7.4 egress
----------

The egress reader sends words (base + w) mod 128 of in0, for w from 0 to count_m1, on
egress_tdata, with egress_tuser = tag and egress_tlast on the last word. Tasks leave in
dispatch order. egress_tdata, egress_tlast and egress_tuser hold while egress_tvalid is
high and egress_tready is low.

8 APB Registers
===============

8.1 Map
-------

Registers are 32 bits wide at word addresses. Table 8.1 lists them. RO is read-only,
RW read-write, W1C sticky with write-one-to-clear, and WC a counter that any write
clears. Reserved bits read 0, writes to RO registers are ignored, counters wrap, and an
event in the cycle of a clearing write keeps its bit set. Values in parentheses are the
reset values.

=========  ================  ======  =========  =========================================
Address    Register          Access  Domain     Fields
=========  ================  ======  =========  =========================================
0x000      ID                RO      apb        0xBBA70001
0x004      RESET_STATUS      W1C     apb        0 CORE: core domain was in reset (after
                                                apb_rst_n, 1 if it was in reset during the APB reset);
                                                1 UNLOCK: lock fell while the APB domain was out of reset;
                                                2 APB: APB reset (1 after apb_rst_n)
0x008      PLL_STATUS        RO      apb        0 LOCK (synchronized);
                                                1 CORE_RESET: core domain in reset now
0x010      PLL_CTRL          RW      ref        0 ENABLE (1); 6:1 MULT (8, the only rated
                                                value); 8:7 BW (1, the only rated value).
                                                A write that changes a field drops LOCK,
                                                and the core is held in reset until the
                                                PLL locks again
0x100      INGRESS_CTRL      RW      core       15:0 antenna enables (0)
0x104      INGRESS_APPLIED   RO      core       15:0 enables applied at the last boundary
0x108      SEGMENT_COUNT     RO      core       segment boundaries with an antenna enabled
0x10C      DROP_COUNT        RO      core       dropped segments
0x110      SCHED_ERROR       W1C     core       0 UNDERFLOW; 1 STALE
0x114      DESC_ERROR        W1C     core       4:0 check bits (Table 5.3);
                                                31:16 discarded descriptors (clears with
                                                any write)
0x118      TABLE_STATUS      RO      core       5:0 valid entries
0x140+4a   RING_CFG[a]       RW      core       5:0 first id (0); 8:6 length minus one (0);
                                                15:12 consumers (1; 0 is stored as 1)
0x180+4u   UNIT_BUSY[u]      WC      core       cycles in which at least one task of
                                                unit u is between its dispatch and the
                                                taking of its done
0x1A0+4u   UNIT_MACS[u]      WC      core       complex multiply-accumulates dispatched
                                                to unit u
0x200+4b   BUFFER_STATE[b]   RO      core       1:0 state (0 free, 1 filling, 2 complete);
                                                8:2 generation; 12:9 reference count;
                                                31:16 segment number of its last ring
                                                fill, low 16 bits (0 before any)
=========  ================  ======  =========  =========================================

The workload figure mac_rate_pct of a unit is 100 x UNIT_MACS / (UNIT_BUSY x 2).

8.2 Access
----------

The bridge answers APB-domain registers with no wait state. A core or reference
register is reached through a request and acknowledge handshake across the domains, so
apb_pready stays low for several cycles of both clocks. A core register access while
the core domain is in reset, or an access to an address that Table 8.1 does not list,
ends with apb_pslverr = 1, reads 0 and has no effect. The APB domain sees the end of a
core reset up to five APB cycles after the core domain leaves it, and PLL_STATUS.CORE_RESET
falls then. A core reset of any width that begins between the setup phase of a core
register access and the cycle in which the core domain carries the access out ends the
access with apb_pslverr = 1, and the access is never carried out. The request reaches the
core domain after the first cycle of the access phase, so this holds for every core reset
that begins before the end of that cycle. A core reset that begins after the access was
carried out and before apb_pready may end it either way. A write in flight at a core reset
is therefore never seen in its register after the reset. A write cut by apb_rst_n may or
may not reach its register. A PLL_CTRL access needs ref_clk running. PLL_CTRL drives the PLL's setting
pins from the reference domain, where the PLL samples them.

9 Streaming Unit Boundary
=========================

9.1 Ports
---------

Table 9.1 lists the ports of stream_unit. Every output is driven by a flop and every
input feeds flops directly. The ready inputs also enable the output register whose
transfer they acknowledge, and nothing else.

==================  ===  =====  ===================================================
Port                Dir  Width  Function
==================  ===  =====  ===================================================
clk                 in   1      core_clk (test_clk in shift)
rst_n               in   1      synchronous reset from the top, active low
test_mode           in   1      static test select
scan_en             in   1      shift enable
scan_in             in   4      chain inputs
scan_out            out  4      chain outputs
task_valid          in   1      task word or payload beat valid
task_ready          out  1      task word or payload beat taken
task_data           in   129    task word (Table 9.2) or payload word in bits 63:0
done_valid          out  1      a task is done
done_ready          in   1      done taken
done_task           out  1      queue slot of the done task
rd_req_valid        out  1      read request
rd_req_ready        in   1      read request taken
rd_req_bank         out  3      bank
rd_req_addr         out  10     word in the bank
rd_rsp_valid        in   1      read data, in request order
rd_rsp_data         in   64
wr_req_valid        out  1      write request
wr_req_ready        in   1      write request taken
wr_req_bank         out  3
wr_req_addr         out  10
wr_req_data         out  64
wr_req_slot         out  1      queue slot of the writing task
wr_ack              in   2      one pulse per write that reached the SRAM, by slot
bank_rd_valid       in   1      granted read of this unit's bank
bank_rd_addr        in   10
bank_rd_rsp_valid   out  1      read data, fixed latency
bank_rd_rsp_data    out  64
bank_wr_valid       in   1      granted write of this unit's bank
bank_wr_addr        in   10
bank_wr_data        in   64
==================  ===  =====  ===================================================

Table 9.2 gives the task word. Bits 127:0 are the descriptor's beats 1 and 0 as the
host wrote them, and bit 128 is the queue slot chosen by the scheduler. The unit reads
the buffer ids of the references and ignores their generations. After a coef_load task
word, the next payload_m1 + 1 transfers are payload words in bits 63:0.

9.2 Bank
--------

A bank holds 1,024 words in four SRAMs of 256 x 64, interleaved by word: address bits
1:0 select the SRAM and bits 9:2 the row. The bank does not arbitrate. It performs every
granted read and write with a fixed latency: bank_rd_rsp_valid rises three cycles after
bank_rd_valid, and a write reaches its SRAM at the same pipeline depth as a read, so a
read granted after a write to the same word returns the new data. The top never grants a
read and a write on the same SRAM in one cycle.

9.3 Masters
-----------

Read responses return in request order, at most one per cycle, with no back-pressure.
Without contention a read takes eight cycles from the unit's request register to its
data register, and at most ten. Writes are acknowledged on wr_ack at the bit of their
slot, once each, when they reach the SRAM. A unit reports a task done only when every
write of that task has been acknowledged. The two slots can finish in either order, and
when both finish in one cycle slot 0 is reported first.

10 Bank Arbitration
===================

Each bank has a slice of the read and write crossbars in the top. Each cycle it grants
at most one read and one write, on different SRAMs. Read requesters are the eight units
and the egress reader, write requesters the eight units and the ring-buffer writer.

The ring writer's writes enter a three-entry queue in the bank slice. A full queue
always writes its head in that cycle, so the queue always has room for the next ring
write. Each cycle the slice chooses:

1. The write: the queue head if the queue is full (forced); else a unit write that has
   waited two cycles or more; else the queue head; else a unit write. Unit writes are
   chosen round-robin, and a unit write has waited two cycles from the third cycle in
   which it is presented.
2. The read, round-robin among the requesters. It waits if its SRAM is that of a forced
   queue write or of a unit write that has waited two cycles.
3. A write that is not forced, and has not waited two cycles, waits if its SRAM is that
   of the granted read.

Round-robin is the same rule for reads and for unit writes. The slice keeps the number
of the requester that it granted last, and picks the lowest-numbered requester above it,
or, when none is above, the lowest-numbered requester. For unit writes the requesters
are the waited unit writes when there is one, else every unit write. Reads and writes keep one record
each. After reset the record is cleared, so that the lowest-numbered requester goes
first. Waited unit writes and the other unit writes share the one write record, and a
pick that waits for a read or a queue write leaves the record unchanged.

The grant order is seen at the tile's ports only in the timing of the units' writes,
acknowledges and task completions. Apart from the bounds in this section and the read
latency of section 9, the cycle of each grant is free. The order shows in the units'
busy times: units that write one bank with equal tasks dispatched together take its
write port in turn, also when a bank's ring writes leave a unit write only one cycle in
a few, so their UNIT_BUSY values lie close together. The testbench checks this in the
run test=bank_conflict, allowing 1/8 of the lowest value, and the round-robin rule
itself is proved on the picker (make check-survivors).

Because of this order, a read or unit write waits a bounded time as long as ingress
into the bank stays below one write per cycle. Acknowledges of ring writes go to the
ring writer, one bit per bank.
