===================================
Malanga-TOF marker take equivalence
===================================

The marker take was rebuilt for timing. Up to commit b279df1 the merge's late
``marker_take`` selected the next value of every marker queue entry and every
pulse history entry, 664 flops at ``PULSE_DEPTH`` = 8 (four 64-bit queue
entries, eight 49-bit history entries and the 16-bit newest ID). The take is now
recorded in one flop (``marker_taken``), and the queue and the history entries
move one edge later. Meanwhile the merge reads queue entries 1 and 2 as its
first and second marker, and the history's lookup and newest pulse take the
queue front, which still holds the taken marker, as the newest entry.

We check with SymbiYosys that the new ``tof_merge`` and ``tof_pulse_history``
together behave at their ports exactly as the pair of b279df1, from reset, in
every cycle. ``make formal-marker-take`` runs the check. The wrapper and the
task file are in ``tests/formal``, beside those of the head queue. The old
modules are taken from git at run time and renamed ``tof_merge_previous`` and
``tof_pulse_history_previous``, so they are never kept as a second source.

Model
=====

Both pairs sit in one wrapper and see the same inputs on every port. Each pair
is wired as the top wires it, and the history has the top's depth of 8. The
target fails if the wrapper's depth differs from ``PULSE_DEPTH`` in
``malanga_tof``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Model
   * - ``core_clk``
     - One clock. A solver step is one cycle of it.
   * - ``sg13g2_slgcp_1``
     - A clock enable, as in the head queue check. The registers behind a
       gate load in the cycles in which ``GATE`` or ``SCE`` is high.
   * - Asynchronous resets
     - Converted to synchronous ones (``async2sync``). Every gate in both
       pairs is open while the reset is held.

Assumptions:

- ``core_rst_n`` is low in the first cycle and free afterwards.
- ``test_mode`` is low. In scan mode every gate is open and the lookup
  register loads on every edge, so after a take a stale event time can choose
  the oldest entry, which the old history has already shifted out.
- Every other input (``pulse_valid``, ``pulse_time``, ``pulse_id``, the four
  heads, ``credit_return``, ``table_bubble``, ``window_log2``) is free in every
  cycle. Markers need not arrive in time order or spaced, heads need not lie
  within a window, and the credit may wrap.

Checks
======

In every cycle, valid or not, these are equal: ``head_pop``, ``ev_valid``,
``ev_pixel``, ``ev_time``, ``ev_link``, ``marker_lost``, ``lk_found``,
``lk_pulse``, ``lk_prev_found``, ``lk_prev``, ``newest_valid``,
``newest_time``, ``newest_id``, ``window_valid``, ``window_base`` and
``window_mask``. The assertions inside both new modules hold as well: no
marker is written into a queue holding four, no take is recorded with the
queue empty, and an event issued with a take is never older than the taken
marker.

Invariants tie the two states together, so that k-induction can close. Every
task checks them, and the BMC takes each one as given in later cycles, which
keeps its steps short.

- the marker port register, the credit, the event register, the lookup
  register and the window bounds are equal in both pairs
- both queues hold at most four entries, the new count less
  ``marker_taken`` equals the old count, and a recorded take implies an entry
- ``marker_taken`` equals the old history's registered take
- entry *i* of the old queue equals entry *i* + ``marker_taken`` of the new
  one for every *i* below the old count
- with a take recorded, the old history's entry 0 is valid with the time of
  the new queue's entry 0, the old newest ID is that entry's ID, and old entry
  *j* equals new entry *j* - 1. Otherwise all entries and the newest ID are
  equal.
- with a take recorded and an event valid, the new queue's entry 0 is not
  after the event

The cover task reaches four physical entries with a take recorded, a write
into the slot that the shift frees, two takes in a row with a second marker
held, a held event during a recorded take, a marker lost while the front is
taken, a lookup that chooses the queue front, a lookup after a take with all
entries valid, and a lookup that chooses the oldest entry.

Results
=======

Run on this machine by ``make formal-marker-take``, one task at a time,
13 min in all. The proof runs on z3. The BMC, the cover task and the fault
variant run on Yices, because z3 needed 14 minutes for cycles 0 to 7 of the
BMC. No sum in either pair is wider than 48 bits. Cycle 0 is the reset cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 28 36 20

   * - Task
     - Depth
     - Result
     - Time
   * - ``cover``
     - 14 cycles
     - every cover reached, the lookup of the queue front first at cycle 4,
       the two lookups with a full history last at cycle 12
     - 7 s
   * - ``prove``
     - k-induction over 4 cycles
     - proven, basecase and induction pass
     - 305 s
   * - ``bmc``
     - cycles 0 to 12 from reset
     - pass
     - 457 s
   * - Front without the take
     - BMC, cycles 0 to 12
     - fails at cycle 5, as it must
     - 5 s

The BMC step time grows 1.3 to 2 times with each cycle past cycle 7, and
cycles 11 and 12 took 85 s and 129 s. Its depth is kept at the deepest cover,
and the unbounded result rests on the induction. The same proof also passed on
Yices in 135 s.

Two faulty variants of the new pair were run. The first is the one in the
target, and the second was run by hand.

- ``first_after`` picked from entry 0 whatever ``marker_taken`` says. In the
  cycle after the first take, the merge compares the heads with the taken
  marker again, and ``head_pop`` differs at cycle 5.
- The queue front left out of the lookup (``view_valid[0]`` tied low). The
  invariant that the event issued with a take finds the front fails at
  cycle 4.

Each of the three assertions in the RTL was also seen to fail the testbench
once, on a variant of ``tof_merge`` run with ``workload`` and
``frames_masks``: the queue counted full only above four held markers
(``frames_masks``, a marker written into the full queue), a take without a
queued marker (both runs, a take recorded with the queue empty), and a take
whenever a marker is queued (both runs, an event older than the taken
marker).

Not covered
===========

- scan mode, and the latch timing of the gating cells
- the rest of the block, whose inputs to the pair are free here. The
  testbench covers the block at its ports.
