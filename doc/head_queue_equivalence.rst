==================================
Malanga-TOF head queue equivalence
==================================

The head queue at the end of each link ingress was rebuilt for timing. Release
1.0 (commit 628a986) kept a front register and a ring of four entries, and the
merge's late ``head_pop`` selected the front's next value. The new queue has a
first and a second register and a ring of three. A pop is recorded in one flop
(``popped``), the entries move up one edge later, and until then ``head_data``
is the second entry if it holds the next event. A second flop set with the pop
(``show_second``) makes that choice, so the select is a single register.
Capacity and credits stay at five.

We check with SymbiYosys that the new ``tof_link_ingress`` behaves at its ports
exactly as the release module, from reset, with two exceptions. ``head_data``
may differ while ``head_valid`` is low, and ``lost_delta`` is compared through
its sum, because the new drop-count gate passes the count at other edges than
the release module's ungated synchroniser. ``make formal-head-queue`` runs the
check. The wrapper, the cell models and the task file are in ``tests/formal``.
The release module is taken from git at run time and renamed
``tof_link_ingress_release``, so it is never kept as a second source.

Model
=====

Both copies sit in one wrapper and see the same inputs on every port.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Model
   * - ``link_clk``, ``core_clk``
     - One clock. A solver step is one cycle of it. The new copy also gates
       the link side's read-pointer and reset synchronisers and the core
       side's drop-count synchroniser, so the check covers those gates too,
       on one clock. The link's drop count can then change at every core
       edge.
   * - ``sg13g2_slgcp_1``
     - A clock enable. The latch is left out, and the registers behind the gate
       load in the cycles in which ``GATE`` or ``SCE`` is high. A yosys techmap
       (``clock_enable.v``) turns every register into one that loads only when
       its clock input is high in that step.
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - A black box. Its outputs take any value in every cycle, and ``B_DOUT`` of
       each buffer half is the same in both copies.
   * - Asynchronous resets
     - Converted to synchronous ones (``async2sync``). A register shows its reset
       value while its reset is held and takes it at the next enabled edge.
       Every gate in the ingress is open while the reset of the registers
       behind it is held, so none keeps an old value.

Assumptions:

- ``core_rst_n`` is low in the first cycle and free afterwards. Every other
  input is free in every cycle, apart from the rules below, so a link reset
  or ``bist_hold`` can have any length.
- ``test_mode`` is low. In scan mode every gate is open, and each ring entry
  loads the capture register on every edge in both designs, so the queues
  differ by construction.
- ``head_pop`` is high only while ``head_valid`` is, as the merge guarantees
  and the release module asserts.
- ``bist_a_men`` implies ``bist_a_wen``, and ``bist_b_men`` implies
  ``bist_b_ren``, as the SRAM wrapper asserts at the macro pins.
- ``window_mask`` is ones from bit 0 up, or zero, and the new copy's
  ``window_end`` is ``window_base + window_mask`` modulo 2^48. This is what
  the pulse history's window register holds, and the window check of the new
  copy relies on it (Malanga-TOF plan, Window bounds). The release copy has no
  ``window_end`` input. Base and mask are otherwise free in every cycle.

Checks
======

In every cycle:

- ``head_valid``, ``event_read``, ``window_drop``, ``link_overflow``,
  ``bist_dout_low`` and ``bist_dout_high`` are equal
- ``head_data`` is equal whenever ``head_valid`` is high
- in each copy, the sum of ``lost_delta`` since the core reset, modulo 16,
  equals the counted drop count (``drop_gray_previous``). The loss counter adds
  ``lost_delta`` in every cycle, so it follows the counted value
- in each copy, the counted drop count equals the link's count
  (``drop_gray``) once that count has not changed at the last five edges. The
  two loss sums are then equal
- the assertions of both designs hold, among them the new one against a
  capture into a full queue and the new drop-count assertion

A drop needs a full buffer of 512 entries, far beyond the BMC depth, so the
drop-count checks rest on the induction alone.

The proof task adds invariants that tie the two states together, so that
k-induction can close:

- every register outside the head queue is equal in both copies, except the
  drop-count synchroniser, ``drop_gray_previous``, and the new copy's parity
  synchroniser and ``drop_settle``
- the buffer pointers of the new copy keep their order around the buffer:
  the write pointer, its two synchroniser stages in the core, the read
  pointer and its two stages on the link side are each at most one step
  behind the one before, and the whole span is at most 512 entries. The
  link-side stages are exempt while the link side is held and in the cycle
  after its release, while the input valid flag is still low
- the release copy's drop-count stages hold the link's count of one, two and
  three edges back
- in the new copy, the parity flag is the parity of the link's count, and the
  parity synchroniser holds it from one and two edges back. Each drop-count
  stage is at most three drops behind the one before, the counted value at
  most five behind the link, and a closed gate holds the link's count of two
  edges back. Each ``lost_delta`` of the new copy is therefore at most three,
  and of the release copy at most one, well below the wrap of the 4-bit count
- the cycle count behind the new drop-count assertion agrees with the
  link's count over the last five edges
- the link-side reset synchronisers fill with ones from stage 0, the hold and
  pointer synchronisers agree, and while the core reset still holds the link
  side, both pointers and every drop-count register are zero
- the release ring holds at most four entries and is empty while the front is
  empty
- the new queue stores at most five entries, a recorded pop implies a stored
  entry, ``show_second`` is high exactly after a recorded pop with at least two
  stored entries, and both ring pointers stay below three and differ by the
  ring count modulo three
- both queues hold the same number of entries, and entry *i* of one equals
  entry *i* of the other for every *i* below that number
- credits, entries, the pending read, the valid capture and the pending refund
  add up to five

The cover task reaches a full queue, back-to-back pops with a ring refill, a
window drop stored unmarked behind two entries, a ring wrap, and a flush of a
non-empty queue.

Results
=======

Run on this machine with z3, one task at a time, by ``make
formal-head-queue`` (12 min 54 s in all). The window check compares 48-bit
values, and z3 is used because the installed Yices can pass a false property
on wide sums. Cycle 0 is the reset cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 28 36 20

   * - Task
     - Depth
     - Result
     - Time
   * - ``cover``
     - 24 cycles
     - every cover reached, the full queue last at cycle 15
     - 10 s
   * - ``prove``
     - k-induction over 6 cycles
     - proven, basecase and induction pass
     - 86 s
   * - ``bmc``
     - cycles 0 to 18 from reset
     - pass
     - 611 s
   * - Sixth credit
     - BMC, cycles 0 to 18
     - fails at cycle 15, as it must
     - 65 s

Each BMC cycle past cycle 15 takes two to two and a half times as long as the
one before, and cycle 18 alone took 304 s. The BMC therefore does not reach 25
cycles in a usable time, and the unbounded result rests on the induction. The
bound in the target is kept to what fits in a few minutes.

Four faulty variants of the new module were run. The first is the one in the
target, and the others were run by hand.

- ``QUEUE_DEPTH = 6``. The new copy takes a sixth buffer read while the
  release copy has no credit left, its capture register loads a new SRAM word,
  and ``event_read``, ``window_drop`` and ``bist_dout_low`` differ at cycle 15.
- ``head_data`` with the select of ``show_second`` inverted. The first event
  after reset shows the empty second entry, and ``head_data`` differs at cycle
  11.
- ``drop_settle`` left out of the drop-count gate's enable. The induction
  fails on the new copy's settled count.
- ``lost_delta`` taken as the difference of the two Gray codes. The induction
  fails on the new copy's loss sum.

The last two cannot fail the BMC, because no drop is reached in its depth.

With ``test_mode`` left free, the BMC fails at cycle 11 on ``head_data``,
because in scan mode the release ring entries reload on every edge, as noted
under the assumptions.

Not covered
===========

- separate link and core clocks, and the latch timing of the gating cells.
  With separate clocks, the gated read-pointer synchroniser rests on the
  derivation in Malanga-TOF plan, section Clock gating, and on the module's
  assertions, which check at every edge in the testbench that a closed gate
  holds registers whose inputs equal their outputs. The drop-count crossing
  rests on ``make formal-drop-gate`` and on the module's drop-count
  assertions
- ``lost_delta`` cycle by cycle, which differs by design. Only its sum is
  compared, as described under Checks
- scan mode
- the SRAM contents, since read data are free
- the merge's event register, which now loads whenever its gate opens. Every
  reader takes ``ev_pixel``, ``ev_time`` and ``ev_link`` under ``ev_valid``
  (the pulse history's lookup register, the calibration bank address, and the
  compute stage's lookup register). This was checked by reading the RTL.
