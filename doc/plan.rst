=================
Malanga-TOF plan
=================

Design
======

Malanga-TOF stamps each neutron event with its time of flight (TOF) and
wavelength. Four detector links deliver 64-bit events on their own clocks. The
block merges them in time order with the source-pulse markers from the timing
receiver, finds the pulse that each event belongs to, reads the pixel's
calibration entry and sends one 64-bit result word per core cycle to the output
framer. It is one flat level, ``malanga_tof``, on IHP SG13G2 with the kit's
SRAMs, and runs at 117.5 MHz (8.51 ns).

The data flow is a single pipeline:

* Each link writes its events into a 512-entry buffer of two 2-port SRAMs on
  the link clock. The core reads the buffer head, checks it against the newest
  pulse time and places it in a five-entry head queue at the merge.
* The merge chooses the oldest of the four heads each cycle and takes pending
  markers in the same cycle. A taken marker is written into the pulse history.
* The pulse history returns the newest pulse not after the event and the pulse
  before it. In parallel the calibration table returns the pixel's entry.
* The compute stages resolve the frame, apply the mask, form TOF and
  wavelength and write the word into a 16-entry output FIFO.
* A register ring on its own clock gives access to the table, the counters,
  the newest pulse and the memory BIST.

The units, one module each, are:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Module
     - Instance
     - Job
   * - ``tof_link_ingress``
     - ``u_link0`` to ``u_link3``
     - Link-side input register, buffer write, overflow, drop count. Core-side
       read, capture, window check, head queue.
   * - ``tof_merge``
     - ``u_merge``
     - Marker port register and queue, oldest-head choice, credit counter
   * - ``tof_pulse_history``
     - ``u_history``
     - ``PULSE_DEPTH`` pulse times, the one-cycle lookup and the window
       bounds
   * - ``tof_calibration``
     - ``u_table``
     - Four table banks, ring access and bubble request
   * - ``tof_compute``
     - ``u_compute``
     - Frame, drops, multiply, rounding, saturation
   * - ``tof_output_fifo``
     - ``u_fifo``
     - 16-entry FIFO and the output register
   * - ``tof_counters``
     - ``u_counters``
     - Event and drop counters
   * - ``tof_ring_node``, ``tof_registers``
     - ``u_ring``, ``u_registers``
     - Ring node on ``ring_clk``, core registers behind the handshake
   * - ``tof_mbist``
     - ``u_mbist``
     - March C- through the SRAM BIST ports
   * - Wrappers
     -
     - ``tof_sram_2p``, ``tof_sram_1p``, ``tof_clock_gate``, ``tof_sync``,
       ``tof_reset_sync``, ``tof_core_reset_sync``

The ports and registers are specified in Malanga-TOF interface. This note
gives the behaviour behind them, the derivations and the physical plan.

Word formats and arithmetic
===========================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Word
     - Fields (MSB first)
   * - Link event
     - ``pixel_id[15:0]``, ``timestamp[47:0]`` in 8 ns ticks
   * - Calibration entry
     - ``coefficient[23:0]`` (bits 63:40), ``min_tof[23:0]`` (bits 39:16),
       ``mask[15:0]`` (bits 15:0)
   * - Output word
     - ``pixel_id[15:0]``, ``tof[23:0]``, ``wavelength[23:0]``

Time compare is modular on 48 bits. Time ``a`` is not after time ``b`` when
``(b - a) mod 2^48 < 2^47``. Every ordering decision in the block (merge,
marker take, pulse lookup) uses this rule.

For an event at time ``t`` the history gives the pulse ``p`` and, when it
exists, the previous pulse ``q``. The compute stages then work as follows:

1. ``d0 = (t - p) mod 2^48`` and ``d1 = (t - q) mod 2^48``.
2. If ``d0`` is below the zero-extended ``min_tof`` (a 48-bit unsigned
   compare), the event belongs to the older frame and ``d = d1``. Otherwise
   ``d = d0``. The older frame is taken without a second check against
   ``min_tof``.
3. ``tof = min(d, 2^24 - 1)``.
4. ``wavelength = min(2^24 - 1, (tof * coefficient + 2^19) >> 20)``. The
   coefficient therefore has 20 fractional bits, and halves round up. For
   example ``tof`` 3 with coefficient ``2^19`` gives 2.

An event that leaves no output word is counted in exactly one counter. The
checks are made in this order:

1. Range: ``pixel_id`` is 2048 or above. No bank is enabled for it.
2. Masked: ``mask[0]`` is 1. Bits 15:1 of the mask are stored and read back but
   do not affect processing.
3. Unresolved: no valid history entry is not after the event, or the older
   frame is needed and there is no valid previous pulse.

The window drop at transport (see Link ingress) happens before the merge and
is counted separately.

Pipeline
========

An event on link *i* is sampled by the input register at link edge L0. It is
written into the buffer, and the write pointer advances, at link edge L1. It
becomes visible in the core at V, the second core edge after L1, through the
two-flop synchroniser of the Gray write pointer. Without contention (no older
head at the merge, credit available, no table bubble, empty output FIFO and
``out_ready`` high) the event then moves as follows:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - V+1
     - Port B samples the read address (``B_MEN``, ``B_REN``)
   * - V+2
     - Capture register beside the SRAM takes ``B_DOUT``. The slow-corner
       clock-to-output of 6.62 ns leaves no room for logic before it.
   * - V+3
     - Window check, head-queue write into the first free entry at the merge.
   * - V+4
     - Merge choice registered (``ev_valid``, ``ev_pixel``, ``ev_time``,
       ``ev_link``). A marker taken in this cycle is in the history from
       this edge. The addressed bank samples the table address.
   * - V+5
     - Pulse lookup registered
   * - V+6
     - Table read data captured beside the bank
   * - V+7
     - Carried to the centre and bank-muxed
   * - V+8
     - Frame resolved, mask applied, drops and their credits registered
   * - V+9
     - Multiply, first stage
   * - V+10
     - Multiply, second stage, rounding and saturation
   * - V+11
     - FIFO write
   * - V+12
     - ``out_valid`` and ``out_data`` at the port

The latency from V to the edge after which ``out_valid`` shows the word is 12
core cycles, against the limit of 13. The latency run measures it and prints
``latency_cycles``. An event that meets an older head waits one cycle for
each head chosen before it, so four heads that arrive together leave on four
consecutive cycles.

Only the merge waits. Every stage after it always advances, because the
merge's credit covers every item between the merge and the FIFO.

Link ingress
============

Link side
---------

* The input register samples ``link<i>_valid`` at every link edge and
  ``link<i>_data`` at each edge at which the valid is high.
* The buffer holds 512 events in two ``RM_IHPSG13_2P_512x32_c2_bm_bist``
  macros. The low one holds ``timestamp[31:0]``, the high one
  ``{pixel_id, timestamp[47:32]}``. Port A writes on the link clock, port B
  reads on the core clock.
* Pointers are 10-bit binary with Gray copies for the crossings. The buffer is
  full when ``(wptr - rptr_sync) mod 1024 == 512``. The link side sees the core's
  reads through a two-flop synchroniser, so its view of the fill level trails
  the core by up to three link clock edges. After the link clock stops, the
  events sampled at the last edge before the stop and at the first edge after
  it can therefore still be lost.
* An event that finds the buffer full is lost. ``link<i>_overflow`` is high
  for one link cycle, from edge L1 for the event sampled at L0, and the
  link's 4-bit Gray drop count advances by one.
* The drop count is cleared only by the core reset. The core synchronises it,
  together with a parity flag that toggles with every drop, and adds
  ``(new - old) mod 16`` to ``LINK_DROPS[i]`` every core cycle. The count can
  advance at most once per 16 ns link cycle, so it cannot wrap between two
  core samples.

The 2P macro has no collision handling. Port B therefore reads an entry only
after its write pointer has crossed to the core, which is always at least two
core edges after the write.

Core side
---------

* A read is started whenever the buffer is not empty (``wptr_sync != rptr``)
  and a head-queue credit is free.
* At transport the event is checked against the newest pulse time ``p``.
  Once a marker has been taken since the core reset, an event with
  ``min((t - p) mod 2^48, (p - t) mod 2^48) >= 2^WINDOW_LOG2`` is dropped,
  counted in ``WINDOW_COUNT`` and not written into the head queue.
  ``WINDOW_LOG2`` resets to 30 (about 8.6 s) and is at most 45. This keeps
  every head at the merge well inside half the timestamp range, so the modular
  compare there is meaningful.
* ``LINK_EVENTS[i]`` counts every event read out at transport, window drops
  included.
* The head queue holds five entries: a first and a second register at the
  merge and three behind them. A pop is recorded at its edge, and the entries
  move up one edge later. Until then the merge reads the second entry through
  a 2:1 select, so the pop, which is settled late in the merge's cycle, drives
  no data select. The select is a flop of its own (``show_second``), set with
  the pop when the second entry will hold the next event. After a lone event
  leaves, the first entry therefore stays in view while ``head_valid`` is low,
  which keeps the merge's compares still. The entry count must not feed the
  select, because the select starts the merge's one-cycle compare across the
  links. Entries load from flops alone, and a capture that the window check
  drops is written unmarked into the free entry.
* A window drop returns its head-queue credit one edge after transport, which
  keeps the window compare off the credit path.

Five entries keep one link poppable on consecutive cycles. A pop at merge edge
M returns the credit, the next read is sampled by port B at M+1, captured at
M+2, transported at M+3 and can be chosen at M+4. That loop holds four events
in flight, and the fifth entry holds the popped event until the entries move
up at M+1.

Window bounds
-------------

The pulse history registers the window bounds for all four links, so the check
at transport does no arithmetic on the captured word. With ``k = WINDOW_LOG2``
the bounds are ``base = p - (2^k - 1)``, ``mask = 2^(k+1) - 1`` and
``end = p + 2^k``, which is ``base + mask`` modulo 2^48. An event is kept when
``offset = (t - base) mod 2^48`` is at most ``2^(k+1) - 2``, the same rule as
the distance above. It holds at k = 0 (only ``t = p`` is kept) and at k = 45.

The offset itself is not formed, because its carry chain followed by a
48-bit reduction was the longest path out of the capture register. Split at
bit k into an upper part U (bits 47 to k+1) and a lower part L (bits k to 0):

* the upper part of the offset is zero when ``t`` equals ``base`` in U and the
  lower part does not borrow, or ``t`` equals ``end`` in U and it does. A borrow
  needs ``base`` non-zero in L, and then ``end`` is ``base`` plus one in U.
* the lower part of the offset is all ones exactly when ``t`` equals ``end`` in
  L.

.. code-block:: text

   borrow = t[L] < base[L]
   inside = (borrow ? t[U] == end[U] : t[U] == base[U]) & (t[L] != end[L])

Each equality is an XOR and a reduction tree, and the borrow is one magnitude
compare, so the three run side by side. After a core reset the mask is zero
and ``inside`` is low, which does not matter because no check is made until
a marker has been taken. ``make formal-window-check`` proves that this equals
the subtract form for every captured word and every base, with the mask ones
from bit 0 up (or zero) and ``end = base + mask``. It also proves by
induction that the history's register holds only such values, which the
history asserts in simulation too.

The bounds are written one edge after a marker take or a change of
``WINDOW_LOG2``. The check at transport edge X therefore uses ``p``,
``WINDOW_LOG2`` and whether a marker had been taken, all as held after edge
X-2.

* A marker taken at edge T applies to events transported from T+2. Before
  the first marker after a core reset, events transported up to T+1 are not
  checked.
* A ``CONTROL`` write executed at edge W applies from transport edge W+2.
* The window is far wider than a source frame, so the lag changes the
  outcome only for an event within a frame of a window edge. The testbench
  must model the lag exactly.

Merge and markers
=================

Event choice
------------

The merge picks the oldest present head by a tournament of pairwise modular
compares. Heads 0 and 1 play first, heads 2 and 3 second, and the two winners
play last. A tie goes to the lower link number and an absent head always
loses, so exactly one present head wins for any inputs, even for heads
``2^47`` apart. For heads exactly ``2^47`` apart the choice is free. One
link's events keep their order because each link has one queue.

The chosen event is issued when some head is present, the credit count is
above zero and the table does not request a bubble in that cycle.

Marker queue
------------

``pulse_valid`` high at a core edge is one marker. It is sampled by the port
register at that edge (P), written into a four-entry queue at P+1, and can
first be taken at P+2. Markers must arrive in time order and at least four
core cycles apart. A marker waits in the queue only while older events are
issued or markers ahead of it are taken.

The queue counts as full before the edge. A marker that reaches a queue
holding four markers is lost and counted in ``MARKER_LOST``, even if the front
is taken at the same edge. The model checking leaves marker loss to the
testbench (Malanga-TOF model checking, section Decisions).

A take is recorded in one flop (``marker_taken``) at its edge, and the queue
shifts one edge later. The take is settled late in the merge's cycle, so it
drives that flop alone and no entry select. While a take is recorded, the
physical entry 0 still holds the taken marker, and the merge reads entries 1
and 2 as M1 and M2 below. Entries 0 to 2 are each compared with the four heads
and the results are picked by ``marker_taken``, so no select sits ahead of the
compares. The fill slot, the full condition and the loss all follow the number
of markers held, which is the physical count less ``marker_taken``. Four
physical entries suffice: a recorded take implies at least one entry, a write
needs fewer than four held, and held markers plus a write never exceed four.

Marker take
-----------

Let M1 be the queue front and M2 the entry behind it. In each cycle:

* If an event would issue and M1 is not after it, and M2 is present and also
  not after it, M1 is taken alone and the event is held for one cycle.
* If an event would issue and M1 is not after it, and M2 is absent or after
  it, M1 is taken and the event is issued at the same edge.
* If M1 is after the chosen event, the event is issued and M1 stays.
* If no event would issue (no head, no credit, or a bubble), M1 is taken if
  present.

A marker whose time equals the event's time counts as not after it, so the
event is stamped against it. A marker taken at an edge is in the history from
that edge, and the event issued at the same edge looks it up one stage later,
so it sees the marker. With any number of queued markers not after the event,
the rule takes them one per cycle and issues the event with the last of them.
Markers take no event slot and produce no output word.

The model checking found the shortest failure without the compare of M2.
Two markers queue up behind a backlog event, and the next event has the time
of M2 and wins a tie with an event of another link. It is issued with M1 and
stamped against M1 (Malanga-TOF model checking, section Counterexamples).
With the compare, M1 is taken alone and the event is issued with M2 one cycle
later, still ahead of the tied event.

Marker lead time
----------------

An event stamped at or after a pulse's time must not be issued before that
pulse's marker is taken, or it is resolved against the older pulse. In core
edges, the marker must be written into the marker queue no later than the
edge at which the event is written into its head queue. The same edge is
safe, and one edge later fails, so the rule has no margin in edges
(Malanga-TOF model checking, sections Decisions and Counterexamples). At the
minimum latency the head queue is written at V+3, so the condition is P+1 <=
V+3, that is P <= V+2. We derive the time budget from the fastest event path.

* L1 follows L0 by one link period, 16.0 ns.
* V follows L1 by more than one core period, because the first core edge after
  L1 can follow it arbitrarily closely and V is one period later. So V is more
  than 24.51 ns after L0.
* The condition P <= V+2 therefore holds whenever P is at most 16.0 +
  3 x 8.51 = 41.53 ns after L0.

The rule for senders is that the marker must be sampled at the pulse port no
later than 40 ns after the link edge that samples the first event stamped at
or after its pulse time. The 1.5 ns below the derived bound covers clock
tolerance. A marker sent before that event always meets the rule. A later
head-queue write, behind a busy link or a full head queue, only relaxes it.

An event that arrives late, stamped before a pulse already taken, is still
resolved correctly as long as its pulse is one of the ``PULSE_DEPTH`` newest.

Pulse history
=============

The history holds ``PULSE_DEPTH`` entries of ``{valid, time[47:0]}`` as a
shift register with entry 0 the newest, plus the newest pulse ID for the ring.
``PULSE_DEPTH`` is 8 (see Size), and 8 to 32 are allowed. The entries shift
one edge after the take, on the merge's ``marker_taken``, and entry 0 loads
the queue front, which still holds the taken marker. Until then the lookup and
the newest pulse (``newest_valid``, ``newest_time``, ``newest_id``) take that
front as the newest entry, so both behave as if the marker had shifted in at
the merge edge.

For the event in the merge register the lookup finds the lowest index *j*
whose entry is valid and not after the event, in one cycle, and registers
``found``, ``pulse = time[j]``, ``prev_found = valid[j+1]`` and
``prev = time[j+1]`` at V+5. At *j* = ``PULSE_DEPTH`` - 1 there is no previous
pulse. Because markers arrive in time order, the lowest such index is the
newest pulse not after the event. An event older than every valid entry is
unresolved. The core reset clears every valid bit.

While a take is recorded, the lookup compares the event with the queue front
as well and gives the front priority over entry 0. The oldest entry stays in
the compare although the shift drops it. It is never chosen, because the event
issued with a take is never older than the taken marker (see Marker take), so
the front is always a candidate then. An assertion in the history checks this.

The lookup and the merge choice are the two decisions that must stay in one
cycle, since the next event depends on them. The history also holds the
window bounds of the links, described under Link ingress.

Calibration table
=================

The table holds 2,048 entries of 64 bits in four
``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks. The bank is ``pixel_id[10:9]``
and the address ``pixel_id[8:0]``.

* The merge register drives the addressed bank's ``MEN``, ``REN`` and address,
  and only that bank is enabled. No bank is enabled for a pixel of 2048 or
  above, or in a cycle without an event.
* Read data is captured beside the bank at V+6 and bank-muxed into a register
  at the centre at V+7.
* A ring access (one entry, read or write) waits for a cycle in which its bank
  is not read by an event. After 16 such waiting cycles the table asks the
  merge for one bubble, so no event is issued in that cycle and the bank is
  free in the next one. A ring access therefore reaches its bank within 18
  core cycles of its request, and costs at most one event slot.
* A ring access completes after the SRAM edge for a write, and after the data
  is captured for a read.
* While BIST runs, ring table accesses are refused.

The table keeps its contents through a core reset. BIST overwrites it, so it
must be reloaded after every BIST run.

Output FIFO and credit
======================

The output FIFO holds 16 words of 64 bits in flops and is written at V+11.
The output register at the port loads from it when it is empty or
``out_ready`` is high, and holds ``out_valid`` and ``out_data`` until a
transfer (``out_valid`` and ``out_ready`` high at a core edge).

The merge's credit counter starts at 16, the FIFO depth. An issued event takes
one credit at its issue edge. Credits come back through two registered pulses,
which the merge adds at the following edge:

* ``credit_pop``, for each word loaded into the output register, including a
  word that passes an empty FIFO. It rises with the word at the port, so the
  credit is counted one edge after the load.
* ``credit_drop``, for each event dropped in the pipeline (range, masked,
  unresolved). It is registered at V+8 with the drop pulses and counted at
  V+9.

Up to two credits can return in one cycle (``credit_return`` is the sum of the
two pulses). The events between the merge and the FIFO, the FIFO entries and
a word loaded into the output register at the last edge together never exceed
16, so the FIFO cannot overflow and no stage after the merge stalls.

The credit loop is ten cycles long. An event issued at V+4 reaches the output
register at V+12, its credit is counted at V+13, and it can be used for an
issue at V+14. Sixteen credits therefore sustain one event per cycle while
``out_ready`` stays high.

Counters
========

Every counter is 32 bits wide, wraps, and is cleared only by the core reset.
A ring read returns the value of one core edge and does not clear it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Counter
     - Counts
   * - ``LINK_EVENTS[i]``
     - Events read out of link *i*'s buffer at transport, window drops included
   * - ``LINK_DROPS[i]``
     - Events lost at link *i*'s full buffer
   * - ``MASKED_COUNT``
     - Events dropped for ``mask[0]``
   * - ``RANGE_COUNT``
     - Events dropped for ``pixel_id`` of 2048 or above
   * - ``UNRESOLVED_COUNT``
     - Events with no pulse, or with no previous pulse when one was needed
   * - ``WINDOW_COUNT``
     - Events dropped by the window check at transport
   * - ``MARKER_LOST``
     - Markers lost at a full marker queue

When the pipeline is empty, the sum of ``LINK_EVENTS`` equals the output
words plus ``MASKED_COUNT``, ``RANGE_COUNT``, ``UNRESOLVED_COUNT`` and
``WINDOW_COUNT``, less the events that a link reset or BIST flushed from a
head queue after they were counted at transport.

The increments are registered ahead of the adders, which keeps the window check
clear of a 32-bit carry chain. Every count therefore lands one core cycle after
its event. The core edge at which a ring read samples a counter already
depends on the request synchroniser, so the lag is not visible at the ring,
and the totals are unchanged.

Memory BIST
===========

``tof_mbist`` runs March C- on the core clock through the SRAMs' BIST ports.
It is started by writing 1 to ``CONTROL`` bit 8 while it is idle. The sequence
is:

1. At the edge after the write is executed, set ``BIST_BUSY``, clear
   ``BIST_DONE`` and the fail bits, and assert ``bist_hold``, which holds every
   link buffer on both sides. On the link side the hold is asserted
   asynchronously, so port A is disabled even with a link clock stopped.
2. Wait 8 core cycles, after which every functional enable is low. Raise
   ``BIST_EN`` on the four banks and run March C- on them in parallel.
3. Drop ``BIST_EN`` and wait 8 cycles. Raise ``BIST_EN`` on the eight link
   SRAMs, write through port A's BIST pins and read through port B's, all in
   parallel.
4. Drop ``BIST_EN``, wait 8 cycles, release ``bist_hold``, and set
   ``BIST_BUSY`` to 0 and ``BIST_DONE`` to 1.

March C- is up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0),
with all-zero and all-one words. Each operation is an access cycle followed by
an idle cycle. A mismatch sets that SRAM's fail bit, which stays set until the
next start. The table holds zeros after a run.

Read data is not compared at the SRAM outputs. The capture register beside
each SRAM (beside each bank, and in each link's core side) takes it at the
edge after the SRAM edge, and the engine compares the captured words one edge
later. No path from an SRAM output to the engine spans two cycles, so the
``bist`` mode needs no multicycle exception.

The datasheet allows no access in the cycle before or after a ``BIST_EN``
change. Every change has at least two cycles without access on each side, and
``BIST_EN`` falls only once the last read has been compared.

A pass is 8 cycles of wait, 2 idle, 5,120 operations of 2 cycles, 4 to drain
and 2 idle, 10,256 cycles in all. ``BIST_BUSY`` is therefore high for 2 x
10,256 + 8 = 20,520 core cycles (174.6 us), which a simulation of
``tof_mbist`` alone reproduces. The figure at the ports is to be measured in
the ``bist`` run. Two passes keep the BIST power (about 40 mW a pass) below
the full-load case that the grid is sized for.

The engine's outputs do not drive the SRAMs directly. Each table bank and
each link's SRAM pair has its own copy of the BIST port registers (``BIST_EN``,
``MEN``, ``WEN``, ``REN``, the address and the write data), loaded from the
engine one cycle earlier and placed beside its SRAMs, so that no single
register drives twelve SRAMs across the die (run R04 showed the write data
missing setup by 1.75 ns through a chain of buffers). The SRAM pins therefore
see the March sequence one core cycle after the engine's own registers, and the
capture and compare stages are one edge later to match. ``BIST_BUSY`` stays at
20,520 cycles, and the idle cycles around each ``BIST_EN`` change are kept. The
copies clear with the core reset, so ``BIST_EN`` falls as a reset starts.

The BIST clock pins of each bank and each link pair get ``core_clk`` through a
``tof_clock_gate`` beside the SRAMs that is open while ``BIST_BUSY`` is high,
waits included, and during a core reset. The BIST port registers of each bank
and link pair have a gate of their own on ``core_clk``. Events offered during BIST are lost and counted nowhere, and the link
buffers restart empty.

Clocks and crossings
====================

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Clock
     - Period
     - Serves
   * - ``core_clk``
     - 8.51 ns
     - Everything from port B of the link buffers to the output, the
       registers, BIST and the SRAM BIST clocks
   * - ``link0_clk`` to ``link3_clk``
     - 16.0 ns or longer
     - Input register, port A, write pointer, overflow and drop count of their
       own link
   * - ``ring_clk``
     - 50 ns or longer
     - Ring node

All six clocks are asynchronous to each other. In shift mode every clock port
runs at 40 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Crossing
     - Scheme
   * - Write pointer, link to core
     - Gray code, two-flop ``tof_sync``
   * - Read pointer, core to link
     - Gray code, two-flop ``tof_sync``
   * - Drop count, link to core
     - 4-bit Gray count, two-flop ``tof_sync``
   * - Drop parity flag, link to core
     - Two-flop ``tof_sync`` on the ungated ``core_clk``
   * - ``link<i>_rst_n`` to core
     - Two-flop ``tof_sync``, used as a synchronous clear
   * - Ring request to core, acknowledge to ring
     - Four-phase handshake with held data (qualified), two-flop ``tof_sync``
       each way
   * - Core reset to ring
     - Two-flop ``tof_sync``
   * - Core reset and ``bist_hold`` to the link domains
     - ``tof_reset_sync``, asynchronous assertion, three-flop release (two
       flops for the read-pointer synchroniser)

Crossing paths are bounded with ``set_max_delay -ignore_clock_latency`` of at
most 8.51 ns and released from hold with ``set_false_path -hold``. The bound is
the shortest source period among the Gray crossings, so that two successive
Gray codes never overlap at a destination flop. No clock groups and no blanket
false paths are used.

Resets
======

Every domain has its own active-low reset. No port accepts a transfer while
the logic behind it is in reset. Edge counts after a reset rises start with
the first rising edge strictly after the change.

Core reset
----------

``core_rst_n`` is synchronised to ``core_clk`` on assertion and on release by
two flops without an asynchronous clear. The synchronised reset drives the
core flops' reset pins and is timed as recovery and removal. An asynchronous
assertion would let the table's address, enable and write-enable flops change
inside the SRAM's setup window and corrupt an entry, and the table is only
reloaded after BIST.

A core reset alone has these effects.

* The pipeline, head queues, marker queue, history, output FIFO and register,
  counters and registers are cleared, and BIST stops.
* Every link side is held through its hold synchroniser, which also clears
  the read-pointer synchroniser. The write pointer and the drop count are
  cleared through a reset synchroniser of their own that only the core reset
  drives. All four buffers restart empty.
* The ring node sees the reset and ends an access in flight with status 0x02.
* The calibration table keeps its contents, unless BIST was running.

``core_clk`` must run while ``core_rst_n`` is low. The first marker accepted
is the one sampled at the third core edge after ``core_rst_n`` rises. The
link sides are released through their three-flop synchronisers after the
synchronised core reset ends at the second core edge, and the first event
accepted is the one sampled at the fourth link edge after that.

The synchroniser flops power up in any state, so after power-up the core can
run for up to two edges with its registers in any state before the reset
reaches them. The assertions in the RTL are therefore checked only at edges
after one that has sampled the synchronised reset low, and not while it is
low. The SRAM wrappers take that reset on a port of their own for the checks
of their BIST pins, which come straight from registers.

Link reset
----------

``link<i>_rst_n`` holds the link side asynchronously and reaches the core
side only through a two-flop synchroniser on ``core_clk``, as a synchronous
clear. An asynchronous clear there would change the merge's inputs in
mid-cycle and corrupt another link's event.

A link reset alone has these effects.

* Writes stop and the link's input is ignored, without overflow or counting.
* The buffer is flushed. While the core-side clear is active, the read
  pointer is set to the synchronised write pointer every cycle, the head queue
  is emptied and reads in flight are discarded. The merge sees no head from
  the same edge.
* The write pointer and the drop count are kept, so no false drops appear.
* The other links, the merge and everything after it keep running. Events of
  this link already issued by the merge are delivered.

The first event accepted is the one sampled at the fourth link edge after
``link<i>_rst_n`` rises. The read-pointer synchroniser is released one link
edge before the input register, so the first full check after the release
already sees the flushed read pointer. ``core_clk`` must run during a link
reset.

Ring reset
----------

``ring_rst_n`` is asserted asynchronously and released by two flops on
``ring_clk``. It clears the node's frame state, its buffers and the request
flop, but not the held address and data, which the core may be sampling.
These have no reset and are cleared at a ring edge at which the synchronised
core reset is high and the request is low, unless a frame that moves to the
output buffer for execution at that edge loads them. A core access in flight
completes in the core and may take effect, but no answer is sent. Frames are
accepted from the third ring edge after ``ring_rst_n`` rises.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Reset
     - Minimum low time
     - Clocks that must run
   * - ``core_rst_n``
     - 200 ns and at least 4 ring periods
     - ``core_clk`` and ``ring_clk``. Link clocks are needed only for the
       release.
   * - ``link<i>_rst_n``
     - 64 ns
     - ``core_clk``. ``link<i>_clk`` is needed only for the release.
   * - ``ring_rst_n``
     - 150 ns and at least 3 ring periods
     - ``core_clk``. ``ring_clk`` is needed only for the release.

The synchronised core reset can be up to one core period shorter than the
pulse at the port, and within it three things must happen.

* The core flops clear at the first edge, which needs one core period.
* The ring node must see the reset through its two-flop synchroniser, or an
  access in flight would wait for an acknowledge that never comes, since the
  core ignores a request until it has seen it low once. Two whole ring periods
  inside the pulse guarantee one clean sample, so the port needs 2 x 50 + 8.51
  = 108.5 ns.
* After a reset during BIST, no functional enable may rise within 8 core
  cycles of ``BIST_EN`` falling. ``BIST_EN`` falls as the reset starts, and
  the first functional enable can only follow the reset's end, so 8 core
  cycles of pulse (68.1 ns) cover the rule on their own.

The largest of these is 108.5 ns. We specify 200 ns, which puts at least three
ring edges inside the pulse.

The link reset must be seen by the core-side synchroniser at a clean edge,
which needs two core periods (17.0 ns). The core-side clear must then last
until the last write before the reset has crossed. That write is at or before
the fall, and its pointer is final at the core at most three core edges later
(25.5 ns), while the clear lasts until the second core edge after the rise. So
17.0 ns of low time suffices. The link-side release takes three link edges
(more than 32 ns), by which time the core's read pointer has reached its final
value. We specify 64 ns, whatever the link clock's period.

The ring reset clears the request flop at once, and the request stays low
after the release until a new frame has been received, so the core always
sees it fall. The reset must span one ring edge so that the release
synchroniser starts from reset. We specify three ring periods, 150 ns, which
leaves two periods of margin.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 28 35 25

   * - Mode
     - Clocks
     - Held by case analysis
     - Timed
   * - ``func``
     - core 8.51 ns, links 16.0 ns, ring 50 ns
     - ``test_mode`` 0, ``scan_en`` 0, SRAM ``BIST_EN`` 0
     - Every functional path
   * - ``bist``
     - as ``func``
     - ``test_mode`` 0, ``scan_en`` 0, SRAM ``BIST_EN`` 1
     - BIST engine to the SRAM BIST pins, and capture registers to the
       engine, at speed
   * - ``shift``
     - every clock port 40 ns
     - ``test_mode`` 1, ``scan_en`` 1, resets inactive
     - Scan chains

``test_mode`` opens every clock gate through its ``SCE`` pin, bypasses the
reset synchronisers (their output follows the reset port) and forces every
SRAM's ``MEN`` low. It also keeps ``bist_hold`` out of the link-side resets,
so that in scan every reset comes from a pin.

Scan
====

Every flop is a scan flop. Chains never cross a clock domain, so there are no
lockup latches, and no chain ends on the first stage of a synchroniser.

.. list-table::
   :header-rows: 1
   :widths: 24 26 20 30

   * - ``scan_in`` and ``scan_out`` bits
     - Domain
     - Chains
     - Flops per chain, as stitched
   * - 0 to 10
     - ``core_clk``
     - Eleven
     - 502
   * - 11 to 14
     - ``link0_clk`` to ``link3_clk``
     - One each
     - 106
   * - 15
     - ``ring_clk``
     - One
     - 216

Each chain holds at most 700 flops. At a ``PULSE_DEPTH`` of 8 the chains hold
all 6,162 flops, 5,522 of them on ``core_clk``. Each history entry adds 49
flops (run R01, first synthesis and pulse depth), so at a depth of 32 the core
domain would hold 5,522 + 24 x 49 = 6,698 flops, 609 per chain.

The flops are swapped for their scan versions at the floorplan, and their scan
enables are tied to ``scan_en``. The clock gates keep ``test_mode`` on their
``SCE`` pins. The chains are stitched after global placement. Each domain's
flops are shared evenly among its chains in west-to-east order and snake
through 50 um columns. A flop that drives only the ``D`` pin of another flop of
its domain (a synchroniser stage or a shift register) is followed by that flop
in the chain. In the RTL ``scan_out`` is tied low and ``scan_en`` and
``scan_in`` are read by nothing.

Clock gating
============

At least 90% of flops sit behind a ``tof_clock_gate`` (``sg13g2_slgcp_1``).
Every gate takes its clock straight from the clock port of its domain
(``core_clk``, ``link<i>_clk`` or ``ring_clk``), so a register never has more
than one gate on its clock path. A register group inside a unit has a gate of
its own, whose enable is the group's enable when that implies the unit's
activity, or the two combined otherwise.

Of the 6,343 flops of the final netlist of run R49, 128 stay outside every gate.
Most are synchronisers whose source can change at a time that their domain
cannot know: on the core side of each link the write pointer and the link
reset (22 flops), and the drop parity flag of each link, the core reset and
the ring request (2 flops each). The ring node keeps its 28 flops on
``ring_clk`` ungated, because that clock runs at 20 MHz. The other
synchronisers sit behind gates that open whenever their source may move.

* The read-pointer synchroniser of each link, its three link-side reset
  synchronisers and the input valid flag share ``u_pointer_gate`` on the link
  clock. The read pointer never passes the write pointer, and both
  synchroniser stages hold earlier values of it, so once the last stage
  equals the write pointer the read pointer equals it too and cannot move
  before the next write. The gate is open while a reset synchroniser has not
  released (through the gate's ``rst_n``), and while ``link_valid`` or the
  input valid flag is high.
* The drop-count synchroniser of each link, its previous value and a settle
  flag share ``u_drop_gate``. The link toggles a parity flag with every drop,
  and its synchroniser (``u_drop_parity_sync``) runs on the ungated clock. The
  gate is open while the synchronised flag differs from the parity of the
  counted value, for one edge after that, and while the drop-count
  synchroniser's output differs from the counted value. A flag level lasts at
  least one link period (16.0 ns or longer), longer than a core period
  (8.51 ns), so every toggle is seen and the gate never closes while the count
  is behind. A stopped link clock therefore leaves no drop uncounted.
* The register file's handshake state and ``CONTROL`` register sit behind
  ``u_control_gate``. Once armed and idle they change only after a request
  has been seen.

A closed gate holds its clock low, which leaves the master latch of every flop
behind it open, so data that changes at a flop's input still switches inside
it. The link input registers and the marker port register therefore take
their data ANDed with the valid flag, and the data that the ports carry between
events and markers stops at those gates.

An enable is built from flops, or from a shallow function of flops and input
ports (a valid flag, a pointer compare, an address decode). It never waits for
a decision made late in the cycle, such as the merge's issue and marker take,
a head-queue pop or write, the window check or the pulse lookup. A register
that loads on such a decision keeps its load condition and sits behind a
coarser gate, opened by the flops that allow the decision. The merge's event
register, for example, loads on ``issue`` behind a gate opened by
``can_issue``. The head-queue entries need no load condition, because the
entry at the write pointer is free (the link's credits leave no capture in
flight while all four are full). It can therefore take a capture that the
window check drops or a pop moves to the front.

The registers of one gate are placed together. The core side of each link
therefore has two gates: one for the read pointer and the SRAM read port at
the SRAM pins in the link band, and one for the queue control in the core
band. The head-queue data registers have gates of their own and sit in the
core band beside the merge that reads them.

Each link pair and each bank has its own gate for the SRAM BIST clock pins,
beside the SRAMs, open while ``BIST_BUSY`` is high. One gate in the engine
would give a subtree across the whole die. The BIST port
registers of the banks and link pairs run on ``core_clk``. Their gates open on
``BIST_EN`` and its registered copy, which are high only while ``BIST_BUSY`` is.

The gates are listed below. A gate runs on ``core_clk`` unless another clock
is given.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Gate
     - Enable
     - Registers behind it
   * - ``u_link<i>.u_input_gate`` (``link<i>_clk``)
     - ``link_valid``
     - Input data
   * - ``u_link<i>.u_link_gate`` (``link<i>_clk``)
     - Input valid or overflow flag
     - Write pointer, drop count and parity flag, overflow flag, SRAM write
       ports
   * - ``u_link<i>.u_pointer_gate`` (``link<i>_clk``)
     - ``link_valid``, input valid, write pointer unequal to the synchronised
       read pointer, or a link-side reset synchroniser not released
     - Input valid, read-pointer synchroniser, link-side reset synchronisers
   * - ``u_link<i>.u_read_gate``
     - Buffer not empty or read pending
     - Read pointer, read pending, SRAM read ports
   * - ``u_link<i>.u_capture_gate``
     - Read pending or BIST capture
     - Capture registers
   * - ``u_link<i>.u_bist_port_gate``
     - ``BIST_EN`` or its copy
     - BIST port registers of the pair
   * - ``u_link<i>.u_core_gate``
     - Buffer not empty, read or capture pending, credit refund, queue not empty,
       BIST capture
     - Capture valid, credit refund, queue pointers, credits, entry count, pop
   * - ``u_link<i>.u_drop_gate``
     - Synchronised drop parity differs from the counted value's, for one edge
       after, or the drop-count synchroniser differs from the counted value
     - Drop-count synchroniser, its previous value and the settle flag
   * - ``u_link<i>.u_head_gate``
     - A load of the first or second entry (from ``show_second``,
       ``popped``, the entry count and capture valid)
     - First and second entries, loaded as the entries move up or on a write
   * - ``u_link<i>.gen_entry[k].u_entry_gate``
     - Capture valid, first two entries full and write pointer at *k*
     - Entry *k*, loaded on every edge
   * - ``u_merge.u_unit_gate``
     - Any input or internal activity
     - Port valid, queue count, credit, event valid
   * - ``u_merge.u_port_gate``
     - ``pulse_valid``
     - Marker port register
   * - ``u_merge.g_queue[k].u_entry_gate``
     - Port valid or a take recorded
     - Marker queue entry *k*, loaded on a fill or a recorded take
   * - ``u_merge.u_event_gate``
     - ``can_issue``
     - Event register, loaded on every edge (``ev_valid`` follows ``issue``)
   * - ``u_history.g_entry[j].u_entry_gate``
     - A take recorded in the merge (``marker_taken``)
     - Pulse entry *j* (and the newest id), loaded on every edge
   * - ``u_history.u_lookup_gate``
     - Event valid
     - Lookup register
   * - ``u_history.u_window_gate``
     - Marker taken or window size changed
     - Window bounds
   * - ``u_table.u_unit_gate``
     - Any event, access or BIST capture in flight
     - Access state, bank stages
   * - ``u_table.gen_bank[k].u_bank_gate``
     - Event or waiting ring access on bank *k*
     - SRAM clock of bank *k*
   * - ``u_table.gen_bank[k].u_capture_gate``
     - Read pending on bank *k* or BIST capture
     - Capture registers of bank *k*
   * - ``u_table.gen_bank[k].u_bist_port_gate``
     - ``BIST_EN`` or its copy
     - BIST port registers of bank *k*
   * - ``u_table.u_entry_gate``, ``u_table.u_rdata_gate``
     - Event read or ring read two edges after the bank access
     - Table entry, ring read data
   * - ``u_compute.u_unit_gate``
     - Any stage valid, the output write or a credit drop (every drop flag
       comes with a credit drop, so the flags clear on the next edge)
     - Stage valid and drop flags
   * - ``u_compute``, seven stage gates
     - Valid flag of the previous stage
     - Stage data
   * - ``u_fifo.u_unit_gate``
     - Write, load, port handshake or credit
     - Pointers, output valid, credit
   * - ``u_fifo.u_port_gate``, ``u_fifo.g_entry[k].u_entry_gate``
     - Load, a write with the write index at *k* while the FIFO or the port
       register holds a word (also when the word then goes straight to the
       port register, so ``out_ready`` stays off the gates)
     - Output data, entry *k*
   * - ``u_counters.u_stage_gate``
     - Any event read, loss, pipeline drop, marker loss or pending increment
     - Increment stage
   * - ``u_counters.g_counter[k].u_gate``
     - Pending increment of counter *k*
     - Counter *k*
   * - ``u_registers.u_control_gate``
     - Not yet armed, request seen, or state not idle
     - Handshake state, ``ack``, ``tab_req``, ``CONTROL``
   * - ``u_registers``, six more gates
     - Request start, decode and table-read strobes
     - Request, staging, read data and answer registers
   * - ``u_ring``, twelve gates (``ring_clk``)
     - Input valid, byte store, move, held-request clear, access and send state
     - Port, input bytes, held request, output buffer, send registers
   * - ``u_mbist.u_unit_gate``
     - ``BIST_BUSY`` or start
     - Engine
   * - ``u_link<i>.u_bist_clock_gate``, ``u_table.gen_bank[k].u_bist_clock_gate``
     - ``BIST_BUSY``
     - SRAM BIST clock pins of the pair or bank

Every gate is open while the reset of the registers behind it is asserted
(``tof_clock_gate`` has an ``rst_n`` input for it), at the cost of one OR per
gate. A gated register then sees clock edges during its reset, which a
two-state simulation needs when the reset is held from time zero.

An SRAM's ``MEN`` is high only in a cycle with ``REN`` or ``WEN``, on every
port and on the functional and BIST pins alike. The SRAM wrappers assert it.
A bank's clock gate may open in a cycle in which an event takes the bank
ahead of a waiting ring access, and the SRAM ignores that edge because its
``MEN`` is low.

Floorplan
=========

Size and outline
----------------

The outline is 3:1 with the long axis east-west, sized for 52% utilisation.
Utilisation is (standard cells + macros) / core area, as OpenROAD's
``report_design_area`` gives it. The cell area is the depth-8 synthesis of
run R01 (first synthesis and pulse depth) with its flops swapped for scan
flops, as measured in run R02 (first placement).

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Item
     - Each (um)
     - Total (um2)
   * - 8 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 1,205,201
   * - 4 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 600,410
   * - Standard cells, synthesised
     -
     - 598,003
   * - Scan flops, added area
     -
     - 89,443
   * - Total
     -
     - 2,493,057

At 52% the core needs 2,493,057 / 0.52 = 4,794,340 um2. We keep the core on
the row and site grid and derive the outline from it:

* The core is 333 rows of 3.78 um high (1,258.74 um), the first row count
  that meets the area at 3:1.
* The core inset is 7.56 um in y (two rows) and 4.8 um in x (ten sites of
  0.48 um), so the die is 1,273.86 um high.
* The die width is three times its height, rounded up to the site grid,
  3,821.76 um. The core is then 3,812.16 um wide.

The die is 3,821.76 x 1,273.86 um and the core 3,812.16 x 1,258.74 um
(4,798,518 um2), which puts the sized area at 52.0%. On the floorplan
database ``report_design_area`` gives 2,508,743 um2 (52.3%), because the
2,130 tie cells on the SRAMs' constant pins (15,459 um2) come in with the
netlist. After placement it gives 2,509,054 um2 (52.3%). The outline is fixed
at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit c5b750c. On its placed database in run R07 (the
first full pass), the floorplan check measures 52.4%: standard cells
710,497 um2 and macros 1,805,611 um2 over the core of 4,798,518 um2.

The outline is fixed at the row count that comes nearest to 52% with the same
insets and the 3:1 rule.

.. list-table::
   :header-rows: 1

   * - Rows
     - Die (um)
     - Die area (um2)
     - Core (um2)
     - Utilisation
   * - 333 (built in run R07)
     - 3,821.76 x 1,273.86
     - 4,868,387
     - 4,798,518
     - 52.4%
   * - 334 (frozen)
     - 3,833.28 x 1,277.64
     - 4,897,552
     - 4,827,473
     - 52.1%
   * - 335
     - 3,844.32 x 1,281.42
     - 4,926,189
     - 4,855,906
     - 51.8%

The frozen outline is 3,833.28 x 1,277.64 um (ratio 3.0003), 4,897,552 um2,
with the core at 4.8 and 7.56 um insets (3,823.68 x 1,262.52 um). The die
grows by 11.52 um in x and 3.78 um in y, so the macro rows keep their places
relative to the south and north edges. The TopMetal1 strap pitch follows the
die width (W/50, rounded to the manufacturing grid), and the feed points move
with it.

.. figure:: placed.png

   The placed design of run R02. SRAMs are hatched. Flops are coloured by
   unit: link ingress blue, merge and history red, compute and table green,
   output FIFO and counters orange, ring, registers and BIST purple.

Macro rows
----------

The two link SRAMs of each link form a column, and both pin rows face the
link band between them. The table banks lie along the north edge. Coordinates
are die coordinates in um.

.. list-table::
   :header-rows: 1
   :widths: 16 22 42 20

   * - Row
     - y
     - Contents
     - Orientation
   * - Link low
     - 7.56 to 227.33
     - ``u_link<i>.u_buffer_low.u_sram``, flush with the south core edge
     - MX (pins north)
   * - Link band
     - 227.33 to 359.10
     - Link-domain logic, and each link's core-clock read port, capture and
       BIST registers beside its SRAM pins. Cell rows 249.48 to 336.42.
     -
   * - Link high
     - 359.10 to 578.87
     - ``u_link<i>.u_buffer_high.u_sram``
     - R0 (pins south)
   * - Core band
     - 578.87 to 1,078.74
     - Core-domain logic. Cell rows 601.02 to 1,058.40.
     -
   * - Table
     - 1,078.74 to 1,270.08
     - ``u_table.gen_bank[k].u_sram.u_sram``, flush with the north core edge
     - R0 (pins south)

The link high row sits at the first row boundary at least 130 um above the
top of the low row, which gives a link band of 131.77 um.

Each macro is placed with its lower-left corner at:

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Instance
     - x
     - y
     - Orientation
   * - ``u_link0.u_buffer_low.u_sram``
     - 275.04
     - 7.56
     - MX
   * - ``u_link0.u_buffer_high.u_sram``
     - 275.04
     - 359.10
     - R0
   * - ``u_link1.u_buffer_low.u_sram``
     - 1,230.72
     - 7.56
     - MX
   * - ``u_link1.u_buffer_high.u_sram``
     - 1,230.72
     - 359.10
     - R0
   * - ``u_link2.u_buffer_low.u_sram``
     - 2,186.88
     - 7.56
     - MX
   * - ``u_link2.u_buffer_high.u_sram``
     - 2,186.88
     - 359.10
     - R0
   * - ``u_link3.u_buffer_low.u_sram``
     - 3,142.56
     - 7.56
     - MX
   * - ``u_link3.u_buffer_high.u_sram``
     - 3,142.56
     - 359.10
     - R0
   * - ``u_table.gen_bank[0].u_sram.u_sram``
     - 4.80
     - 1,078.74
     - R0
   * - ``u_table.gen_bank[1].u_sram.u_sram``
     - 828.96
     - 1,078.74
     - R0
   * - ``u_table.gen_bank[2].u_sram.u_sram``
     - 2,219.52
     - 1,078.74
     - R0
   * - ``u_table.gen_bank[3].u_sram.u_sram``
     - 3,043.68
     - 1,078.74
     - R0

Each link owns a quarter of the core width, 955.92 um. Its SRAMs take 685.49
um on the east side of the column, and the 270.24 um on the west side is its
channel. Link 3's SRAMs therefore reach the east core edge, and link 0's
channel lies along the west edge.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Link
     - Channel x
     - SRAMs x
   * - 0
     - 4.80 to 275.04
     - 275.04 to 960.53
   * - 1
     - 960.72 to 1,230.72
     - 1,230.72 to 1,916.21
   * - 2
     - 1,916.64 to 2,186.88
     - 2,186.88 to 2,872.37
   * - 3
     - 2,872.56 to 3,142.56
     - 3,142.56 to 3,828.05

Banks 0 and 1 lie from the west core edge and banks 3 and 2 from the east
core edge, 40 um apart (two halos). Bank 0 spans x 4.80 to 789.28, bank 1
828.96 to 1,613.44, bank 2 2,219.52 to 3,004.00 and bank 3 3,043.68 to
3,816.64. That leaves a central channel of 606.08 um for the output bus,
``core_clk`` and ``core_rst_n``, and its cell rows (x 1,633.44 to 2,199.36)
run up to the north core edge.

The SRAMs block Metal1 to Metal4, so vertical signals cross a macro row only
in a channel, and horizontal signals over a macro only on Metal5. A link's
pins come in through its channel to the link band, and its head data go up the
same channel to the core band. Banks 0 and 3 are each about 1.5 mm from the
die centre, so the table paths are equal on both sides. The link channels are
not symmetric about the centre, because each lies on the west side of its
column. The channel of link 0 is about 1.8 mm west of the centre and that of
link 3 about 1.1 mm east of it.

Keep-outs are as follows:

* Every macro has a 20 um halo, and the standard-cell rows stop at least
  20 um short of every macro.
* Eight soft placement blockages cover the link channels where they pass the
  two link macro rows (the channel's x range over each row's y range). They
  keep the channels free for the link buses and still admit repair buffers.
* Macros are R0 or MX only, never rotated, and are fixed once placed.

Placement of the units
----------------------

No unit is bound to a region yet. The plan is to keep the merge, the pulse
history and the compute stages at the centre of the core band, the ring node
and the marker registers at the west end, and every capture register beside
the pin row of its SRAM. In run R02 (first placement) the placer spread the
core-domain logic between about x 0.65 and 2.85 mm, somewhat west of the die
centre (1.91 mm), and put the ring node and registers at x 0.65 to 1.5 mm
rather than at the west end. The table gives the x and y range that holds the
middle 80% of each unit's flops.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Unit
     - Flops
     - x (um)
     - y (um)
   * - ``u_merge``
     - 394
     - 851 to 1,751
     - 718 to 809
   * - ``u_history``
     - 610
     - 1,473 to 2,082
     - 730 to 900
   * - ``u_compute``
     - 507
     - 1,682 to 2,627
     - 900 to 987
   * - ``u_table``
     - 391
     - 1,119 to 2,025
     - 987 to 1,066
   * - ``u_fifo``
     - 1,103
     - 1,764 to 2,838
     - 968 to 1,228
   * - ``u_counters``
     - 443
     - 957 to 1,443
     - 835 to 964
   * - ``u_ring``
     - 216
     - 648 to 864
     - 885 to 987
   * - ``u_registers``
     - 206
     - 715 to 1,504
     - 937 to 1,032
   * - ``u_mbist``
     - 66
     - 743 to 1,186
     - 798 to 862

Part of the output FIFO is placed in the central channel between banks 1
and 2. Each link's flops are
split between the link band and the core band, and the capture registers of
link 3 and of bank 3 lie about 1 mm west of their SRAMs (for example the
capture registers of link 3's low SRAM have a median x of 2,126 um). Their
read paths are the worst paths of run R02. Pulling the capture registers to
the pin row of their SRAM is planned and not yet built.

Pins
----

Every signal pin is 0.3 x 1.0 um on the die edge. The pins of a group are
spaced evenly over its range.

.. list-table::
   :header-rows: 1
   :widths: 10 38 40 12

   * - Edge
     - Ports
     - Place (um)
     - Layer
   * - South
     - ``link<i>_clk``, ``link<i>_rst_n``, ``link<i>_valid``,
       ``link<i>_data``, ``link<i>_overflow``
     - In link *i*'s channel. x 26.40 to 250.56 (link 0), 979.68 to
       1,203.36 (link 1), 1,932.48 to 2,156.64 (link 2), 2,885.76 to
       3,109.44 (link 3).
     - Metal2
   * - North
     - ``out_data[31:0]``, ``out_valid``, ``core_clk``, ``core_rst_n``,
       ``out_ready``, ``out_data[63:32]``, in this order from the west
     - Central channel, x 1,637.76 to 2,184.00. ``core_clk`` is at 1,907.04.
     - Metal2
   * - West
     - ``pulse_valid``, ``pulse_time``, ``pulse_id``
     - Along the core band, y 582.54 to 1,051.26
     - Metal3
   * - West
     - ``ring_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - Beside the link macro rows, y 32.34 to 553.98
     - Metal3

Signals route on Metal2 to Metal5. The grid uses Metal1, Metal5 and
TopMetal1, and TopMetal2 belongs to the chip. The placed database holds no
shape on TopMetal2.

Clock tree
==========

``core_clk`` enters at the centre of the north edge. The tree is built by
OpenROAD's tree builder from the clock pin, with three steps of our own around
it.

* Ahead of the builder, every clock gate gets a buf_8 beside it to drive its
  tree, because the kit's only gate with a test enable (``sg13g2_slgcp_1``) is
  too weak for the wire to the first buffer of its tree. A gate that lies more
  than 200 um from the centre of its registers is moved there first. The
  table's capture gates are the main case, since their registers sit at the SRAM
  pins.
* The builder balances the gated subtrees with delay buffers, at a buffer
  distance of 250 um and clusters of eight, which is the library's fanout limit.
* Every delay buffer that the builder put ahead of the gates and that feeds
  only gates is removed, and each gate below it gets the same delay behind its
  driver, as a chain of ``sg13g2_buf_2`` ending in the removed cell. The delay
  then stops when the gate closes (run R14, trial C).
* After it, clock wires over 600 um get buffers, and every register group and
  SRAM clock pin that arrives more than 0.42 ns before the latest register gets
  buffers in front of it. The wires over 600 um are buffered once more.

Every clock gate sits beside its registers and is driven straight from the
tree of its clock, with no gate below another. Each link pair and each bank has
its own BIST clock gate beside its SRAMs.

The plan had a scripted, ungated trunk along the core band with the unit gates
at its taps. It was built and measured in run R06 (core clock structure and
Metal5 grid). The taps were balanced to 0.09 ns, but the builder cannot balance
the trees below separate taps, and the subtrees behind two levels of gates
arrived up to 2.8 ns after the registers on a tap. Built from the clock pin
instead, the builder buffers the trunk again and pads every branch to the
slowest. Every trunk variant balanced worse than the stock builder, so the trunk
is kept only as a flow option (``CLOCK_TRUNK=1``).

Skew is the spread of clock arrival at the core domain's register and SRAM
clock pins at the slow corner, with OCV derates and common-path credit. It must
be 0.6 ns or less, and we split it as follows.

* OCV, 0.25 ns. The 5% early and 5% late derates cost a tenth of the unshared
  latency, so the latency below the last common buffer must stay under 2.5 ns.
* Balance, 0.35 ns, between the gated subtrees.

With cascaded gates the tree had about 3.2 ns of unshared latency, and run
R06 measured 0.713 ns of skew before timing repair. With one level of gating
the latest register arrives at about 2.2 ns, and run R15 measured 0.638 ns
after the tree and its repair (placement parasitics). The skew limit is not
met yet.

The link and ring clocks have small local trees beside their own logic. Clock
pins must stay within 150 ps at the typical corner. On run R08's routed tree
the slow corner's slew was 1.69 times the typical one, so the SDC limits
clock-path transition to 0.24 ns at the slow corner, and the project's own
script measures it at every clock-tree pin, at every corner and mode, from the
extracted parasitics on a routed database.

Power grid
==========

The grid is built on three layers and has no ring. Metal1 follow-pins run
along the cell rows, Metal5 straps cross the whole core east-west, and
TopMetal1 straps run north-south over the full core height. The TopMetal1
straps are the block's supply pins. TopMetal2 belongs to the chip and holds no
grid shape. Coordinates are die coordinates in um.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Layer
     - Width (um)
     - Pitch per net (um)
     - Strap centres
   * - Metal1
     - 0.44
     - 7.56
     - Follow-pins on every row boundary, VDD and VSS alternating
   * - Metal5
     - 2.2
     - 30.24
     - VSS at y = 9.45 + 30.24k and VDD at y = 24.57 + 30.24k, 42 straps
       per net
   * - TopMetal1
     - 4.0
     - 76.665
     - VSS at x = 69.67 + 76.665n (50 straps) and VDD 14 um east of each
       VSS strap (49 straps)

The nets alternate every 15.12 um on Metal5 (12.92 um apart edge to edge).
On TopMetal1 each VDD strap lies 10 um from its VSS strap edge to edge.
Metal1 and Metal5 both run east-west, so each follow-pin is joined to every
TopMetal1 strap it crosses by a via stack from Metal1 to TopMetal1, and each
Metal5 strap is joined to every TopMetal1 strap it crosses.

The SRAM supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run north-south on
Metal4 and are joined by vias to the core Metal5 straps that cross them. The
SRAM grid adds no straps of its own, only these connections. Its halo is set
to 2 um because the 20 um placement halo would drop 41 via stacks on the last
rail below the north SRAMs. On the built grid all 1,696 Metal4 supply-pin
rectangles of the SRAMs have a via.

Metal5 straps
-------------

Each follow-pin reaches TopMetal1 through a via stack that needs a 0.62 um pad
on Metal5. A Metal5 strap of either net that lies over a rail blocks that
stack, so the rail is left floating. A strap over a rail of its own net fails
in the same way. pdngen repairs a floating rail only with extra TopMetal1
straps, whose stacks meet the same Metal5 strap, and then stops with PDN-0178
and PDN-0179. This, and not the channels between the SRAM rows, is why core
straps failed in run R02 (first placement).

Every Metal5 strap is therefore centred in the 3.34 um gap between two
follow-pins. The pitch is a multiple of the 3.78 um row and the first strap
sits half a row above the south core edge, so all straps land in a gap. The
nearest pad of the other net is then 0.48 um from the strap, against a
spacing rule of 0.24 um.

Metal5 is the only horizontal signal layer over the SRAMs, so the strap pitch
is traded against signal tracks there. The pitch must be a multiple of the
7.56 um row pair and must still lay a full strap of each net across every
SRAM supply pin wherever a macro sits. A pin of height *h* always holds a full
2.2 um strap when the pitch is at most *h* - 2.2 um. The shortest pin,
``VDD!`` on the 512x64, is 38.8 um tall, which allows up to 36.6 um, and
30.24 um is the widest multiple of 7.56 um below that.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Metal5 grid
     - Over the SRAM rows
     - Over the core band
   * - Core straps at 30.24 um (504 of 2,996 tracks, 6 of every 36)
     - 16.8%
     - 16.8%
   * - Earlier straps over the SRAMs only
     - 38.8%
     - 0%

The IR drop alone would allow a sparser grid. The pitch is set by the SRAM
pins.

Feeds
-----

Each rail is fed by the chip at five points on TopMetal1, at mid-height
(y = 638.82 um), on the rail's strap nearest to W/10, 3W/10, 5W/10, 7W/10 and
9W/10 of the 3,833.28 um die. The TopMetal1 pitch is the die width over 50
(76.665 um on the manufacturing grid)
and the middle VSS and VDD pair is centred on the die, so each target falls
between a VSS and a VDD strap, within 7.1 um of both. The sign-off
configuration names these ten points as the power sources.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Target x
     - VSS strap x
     - VDD strap x
   * - 383.3
     - 376.33
     - 390.33
   * - 1,150.0
     - 1,142.98
     - 1,156.98
   * - 1,916.6
     - 1,909.63
     - 1,923.63
   * - 2,683.3
     - 2,676.28
     - 2,690.28
   * - 3,450.0
     - 3,442.93
     - 3,456.93

Drop budget
-----------

The static drop must be at most 2% at 1.25 times full-load power. The drop is
linear in current, so the limit at the full-load workload is 2% / 1.25 = 1.6%
(19.2 mV at 1.2 V). At about 60 mW a rail carries 50 mA, 10 mA per feed, and
each feed serves a 764 um stretch of the die. We budget it as follows.

* Metal5 between feeds, about 1 mV. A feed's 10 mA spreads over the 42
  straps of its net, 0.12 mA each way, falling to zero 382 um away, which
  drops 0.12 mA x (0.103 / 2.2) x 382 / 2 = 1.1 mV.
* The fed TopMetal1 strap. Taken alone it carries 5 mA each way from
  mid-height, falling to zero at the ends 629 um away, and drops 5 mA x
  (0.021 / *w*) x 629 / 2 = 33.0 mV / *w* for a width *w* in um. The 4.0 um
  strap keeps this bound at 8.3 mV, under half the budget. The Metal5 straps
  share the current with the neighbouring TopMetal1 straps, so the real drop
  is lower.
* Follow-pins, negligible. A 0.44 um Metal1 rail between TopMetal1 straps
  76.665 um apart drops well under 0.1 mV at the densest placement.

Estimated drop
--------------

We estimated the static drop with OpenROAD's ``analyze_power_grid`` on the
placed database, with a voltage source at each of the ten feed points. Cell
power comes from the typical library at 1.2 V with the flow's SDC clocks and a
global activity of 0.15, and the SRAMs add 14 mW in total. The placed database
has no parasitics, so these are estimates. The kit's resistances are used:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Layer
     - Resistance
   * - Metal1
     - 0.135 ohm/sq
   * - Metal2 to Metal5
     - 0.103 ohm/sq
   * - TopMetal1
     - 0.021 ohm/sq
   * - Via1 to Via4
     - 20 ohm per cut
   * - TopVia1
     - 4 ohm per cut

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Grid and placement
     - Power
     - VDD worst
     - VSS worst
   * - Earlier grid (Metal5 over the SRAMs only), placement of the run R04
       RTL
     - 58.7 mW
     - 7.34 mV (0.61%)
     - 7.39 mV (0.62%)
   * - Current grid, same placement
     - 58.7 mW
     - 4.63 mV (0.39%)
     - 4.79 mV (0.40%)
   * - Current grid, placement of the current RTL
     - 59.6 mW
     - 4.93 mV (0.41%)
     - 5.26 mV (0.44%)
   * - Current grid, centre feed only
     - 58.7 mW
     - 18.8 mV
     - 19.4 mV

The worst point lies near (1,962, 1,002) um, in the core band north of the
centre feed. The centre-feed row shows that the estimate draws on all ten
sources. The 40 mW of SRAM power in one BIST pass adds at most 3.1 mV for the
link pass and 3.9 mV for the bank pass.

The limit applies to the routed design with the full-load workload's
activity. That sign-off measurement is still to be made.

Power workloads
===============

Each workload is a bench run, measured on the routed netlist with extracted
parasitics at the typical corner (``typ_1p20V_25C``), over the window that
the bench prints for it.

.. list-table::
   :header-rows: 1
   :widths: 14 14 42 30

   * - Workload
     - Bench run
     - Activity
     - Limit
   * - Full load
     - ``workload``
     - All four links together at one event per core cycle (29.4 M events/s
       each), a marker every 1,024 core cycles, ``out_ready`` high. The window
       lies between ``load_start_ns`` and ``load_end_ns``.
     - Sizes the grid. Throughput at least 117.5 M events/s.
   * - Idle
     - ``idle``
     - Links valid low, clocks running, markers arriving
     - Standard-cell power at most 15% of full load's
   * - One link
     - ``one_link``
     - Link 0 alone at a quarter of the full-load rate
     - Total power at most 35% of full load
   * - BIST
     - ``bist``
     - One pass at a time, about 40 mW each
     - Below full load

Run R49 (the ECO stage of f70152c on run R48's routed database, then finish
and sign-off) measured them on its routed netlist with the SPEF of ``make
finish``, at the typical corner, with every pin annotated from the simulation
(``make power-workloads``). The SRAM figures rest on the kit's Liberty views.
Cells are the standard cells outside the clock network.

.. list-table::
   :header-rows: 1

   * - Workload
     - Window (ns)
     - Total (mW)
     - Cells (mW)
     - SRAM (mW)
     - Clock (mW)
   * - Full load
     - 54,087 to 88,127
     - 47.876
     - 15.598
     - 14.066
     - 18.212
   * - Idle
     - 49,303 to 83,340
     - 4.314
     - 0.904
     - 0.004
     - 3.406
   * - One link
     - 49,487 to 84,681
     - 14.653
     - 5.324
     - 2.318
     - 7.011
   * - BIST, bank pass
     - 41,535 to 128,728
     - 21.909
     - 3.814
     - 10.259
     - 7.835
   * - BIST, link pass
     - 128,813 to 216,007
     - 18.020
     - 3.872
     - 6.075
     - 8.073

Idle standard-cell power is 12.75% of full load's (limit 15%) and one link
30.61% (limit 35%). In idle the clock network takes 3.41 mW, nearly all above
the gates: the tree builder's buffers that feed the 148 gates (74 cells, 1.76
mW) and the flow's other cells ahead of gates (12 cells, 0.30 mW), the tree
builder's buffers that feed the 128 ungated registers and the 40 SRAM clock
pins (40 cells, 0.77 mW) and the flow's other cells there (7 cells, 0.18 mW),
the delay buffers ahead of ungated registers (17 cells, 0.14 mW), the ungated
registers' clock pins (0.53 mW) and the 148 gate cells (0.23 mW). The trees
below the gates take 0.02 mW in idle.
Every cell of the always-on tree toggles at every edge in every workload, so
its buffers are the ECO stage's ``sg13g2_buf_8`` wherever every load then stays
within 0.15 ns at the slow corner, and ``sg13g2_buf_16`` elsewhere (R49: 128 of
the 153 that the first round found).

Run R32 measured 19.59% for idle and 35.34% for one link. About 6.8 mW is
spent alike in every workload (the tree above the gates, the ungated
registers' clock pins and the gate cells), 89% of idle. The one-link share
had risen from R25's because the output FIFO wrote every word into an entry,
the head-queue gate clocked both head registers on every pop, and a stale
second entry reached the merge's compares for a cycle after each lone event.
The gates and masks of section Clock gating answer these causes. Runs R37 and
R39 took the RTL of c6e5d97 and the gated RTL through the flow to the clock
tree and measured each with placement parasitics at the typical corner, so
the figures are estimates. R37's gated RTL (57af927) chose the shown head
entry from the entry count, and R39's (2edfa2a) from a registered flag:

.. list-table::
   :header-rows: 1

   * - Workload
     - c6e5d97 (mW)
     - 57af927 (mW)
     - 2edfa2a (mW)
   * - Full load
     - 46.998
     - 44.975
     - 45.493
   * - Idle
     - 6.129
     - 3.916
     - 4.001
   * - One link
     - 16.620
     - 13.546
     - 13.754
   * - Idle standard-cell power / full load's (limit 15%)
     - 18.60%
     - 12.66%
     - 12.72%
   * - One link / full load (limit 35%)
     - 35.36%
     - 30.12%
     - 30.23%

R32's routed shares lie 1.0 point (idle) and 0.0 points (one link) above the
first column, on the RTL of b279df1, which differs from c6e5d97 in the window
check, the marker take and the BIST hold register. The routed shares of the
gated RTL can be expected about as far above those at the tree.

Size
====

The first synthesis measured the whole design at two pulse-history depths
(run R01, first synthesis and pulse depth). Logic cells are counted as the
sign-off counts them, every cell of the synthesised netlist less buffers and
tie cells, with the 12 macros included.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``PULSE_DEPTH``
     - Logic cells
     - Flip-flops
     - Clock gates
   * - 16
     - 36,147
     - 6,554
     - 134
   * - 8
     - 32,264
     - 6,162
     - 126

``PULSE_DEPTH`` is set to 8. The plan is about 31,000 cells and the accepted
depths are 8 to 32. Depth 8 lands 4% over the plan and depth 16 lands 17%
over, and each entry adds about 485 logic cells and 49 flops, so no other
depth comes nearer.

Synthesis is flat, so the units are not measured separately. Their planned
sizes remain estimates.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Estimate (cells)
   * - ``tof_pulse_history``
     - 5,500
   * - ``tof_merge`` with the marker queue
     - 2,500
   * - ``tof_link_ingress`` (four)
     - 4 x 2,300
   * - ``tof_calibration``
     - 1,500
   * - ``tof_compute``
     - 4,000
   * - ``tof_output_fifo`` and ``tof_counters``
     - 4,000
   * - ``tof_ring_node`` and ``tof_registers``
     - 2,000
   * - ``tof_mbist``
     - 2,000
   * - Wrappers
     - 300
   * - Total
     - about 31,000
