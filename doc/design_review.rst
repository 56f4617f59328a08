=========================
Malanga-TOF design review
=========================

The plan was reviewed against the requirements before design work, and each
fault found was worked through a concrete case. The table keeps the result.
Runs named in the last column are runs of the top-level testbench.

Review of the architecture
==========================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At full load with a marker every 1,024 cycles, each marker took a merge
       slot and an output word. Events got 1,023 slots in 1,024, which is
       117.39 M events/s against 117.5, and the link buffers filled after
       about 18 ms.
     - High
     - The merge takes a marker in the same cycle as the oldest event. The
       history is written at the merge edge and read one stage later. No word
       is sent for a marker, and the newest pulse is readable on the ring.
     - ``workload`` (``throughput_meps`` at least 117.5 with markers),
       ``frames_masks`` (marker and event chosen in one cycle). Both pass on
       the RTL and the synthesised netlist, 117.51 M events/s.
   * - R2
     - A link streams at 62.5 M events/s while BIST starts. ``A_MEN`` could be
       high next to the ``BIST_EN`` change, which the datasheet forbids, and
       the write pointer kept moving, so March data could leave as up to 512
       false events per link.
     - High
     - BIST first holds every link buffer on both sides, asynchronously on the
       link side so that a stopped link clock does not matter. ``BIST_EN``
       changes 8 core cycles after every functional enable is low. The
       buffers restart empty and the table is reloaded.
     - ``bist`` with all links streaming and one link clock stopped, the SRAM
       enable assertion in the wrappers, no word after BIST until new traffic.
       Passes on the RTL and the synthesised netlist.
   * - R3
     - ``link0_rst_n`` falls 2 ns before a core edge while the merge is
       choosing link 0. Head queue 0 clears in mid-cycle, the merge registers
       capture a mix of two events, and link 1 loses or repeats one. The ring
       reset had the same fault on the held address and data.
     - High
     - On the core side a link reset acts only through a two-flop
       synchroniser, as a synchronous clear, and the merge masks the head from
       the same edge. The ring reset clears the request flop and frame state
       only.
     - ``resets``, each link reset at random phases during four-link traffic,
       every event of the other links exactly once. Passes.
   * - R4
     - Two heads ``2^47`` ticks apart each compare older than the other. An
       all-pairs select finds no winner and hangs, or two and merges them. A
       head far in the future starves its link.
     - High
     - A tournament of pairwise compares gives exactly one winner for any
       inputs. Heads outside the window around the newest pulse are dropped
       and counted at transport.
     - ``frames_masks``, heads ``2^47`` apart and far in the future,
       ``WINDOW_COUNT`` checked, the other events delivered. Passes.
   * - R5
     - Link 2's Gray drop count is 9 when ``link2_rst_n`` clears it. The core
       adds (0 - 9) mod 16 = 7 drops that never happened.
     - Medium
     - The link's drop count is cleared only by the core reset.
     - ``overflow``, ``LINK_DROPS`` read before and after a link reset that
       follows overflow. Passes.
   * - R6
     - Four heads arrive at one edge and leave one per cycle, so the fourth
       reaches the port at edge 15. An unconditional 13-cycle check fails the
       workload run.
     - Medium
     - The 13-cycle limit applies to an event that meets no older head, an
       empty FIFO and ``out_ready`` high.
     - ``latency`` (``latency_cycles`` at most 13). 12 cycles.
   * - R7
     - With unit gates at the root of the strip, sinks 2.85 mm of wire away
       see about 4 ns of insertion delay. The 5% derates on the unshared part
       cost about 0.4 ns of the 0.6 ns limit, which leaves 0.2 ns to balance
       ten subtrees of 1.2 to 4 ns.
     - Medium
     - An ungated, scripted trunk runs along the core band, with the unit
       gates at its taps and the head queues on the merge's branch. The limit
       is split into 0.25 ns of OCV and 0.35 ns of balance.
     - Skew at the slow corner with derates, after clock tree synthesis and on
       the routed design. Not met: 0.716 ns on the routed design of run R07.
       The trunk was built in run R06 and balanced worse than the tree
       builder, so it is not used.
   * - R8
     - Eight core chains of 700 flops hold 5,600, but the core has about 5,800
       flops at a ``PULSE_DEPTH`` of 16 and about 6,900 at 32.
     - Medium
     - Sixteen chains, eleven of them in the core, each at most 700 flops.
     - Scan shift simulation through every chain, chain lengths in the
       floorplan and scan check. Passes on the final netlist of run R07:
       eleven core chains of 504 to 513 flops, four link chains of 106 and a
       ring chain of 216.
   * - R9
     - March on all 12 SRAMs at once draws about 72 mW in the SRAMs, 2.7 times
       their full-load power, and the mesh estimate gives 2.2% drop on a grid
       sized to 2% at 1.25 times full load.
     - Medium
     - BIST runs in two passes (banks, then link SRAMs) of about 40 mW each.
     - ``bist`` on the final netlist, BIST power and drop figures. In run R07
       ``bist`` passes on the final netlist from four starts, and the passes
       draw 24.24 mW (banks) and 20.78 mW (links) against 49.39 mW at full
       load. The drop at full load is 0.36%; the BIST passes' drop was not
       run on its own.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - An output stall fills the buffers with events stamped before tick
       10,000. Markers M1 (10,100) and M2 (11,189) arrive while the backlog
       drains with no free merge cycle. The next event E (11,500) is issued
       together with M1 alone, so it is stamped against M1 with a TOF of 1,400
       instead of 311.
     - High
     - The merge also compares the second queued marker. If it too is not
       after the event, M1 is taken alone and the event waits one cycle.
     - ``backpressure``, which replays this case and expects TOF 311
   * - S2
     - An asynchronous core reset clears the table's address and enable flops
       inside the SRAM's setup window, or changes the address before the write
       enable during a ring write, and corrupts an entry. The table is only
       reloaded after BIST.
     - High
     - The core reset is synchronised to ``core_clk`` on assertion as well,
       so every change at the SRAM pins is timed. The table keeps its contents
       through a core reset.
     - ``resets`` (table read back after a core reset during traffic and a
       ring write), timing of the reset paths in every mode

Model checking
==============

The Murphi models of the merge found two failing cases that the reviews did
not state. They are the counterexamples in Malanga-TOF model checking, section
Counterexamples. The third counterexample there, a select over all pairs, is
R4 and is not repeated.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The tie form of S1. Link 0 holds A (0) and then E (2), link 1 holds B
       (2), and M1 (1) and M2 (2) are queued while A is issued. Without the
       second-marker compare, E wins the tie with B, is issued with M1 alone
       and is stamped against M1 instead of M2.
     - High
     - The fix of S1. A marker equal to the event counts as not after it, so
       M1 is taken alone, E is held one cycle and is then issued with M2,
       still ahead of B.
     - ``backpressure``, with E equal to M2 and held while it ties with an
       event of another link, as well as the case of S1
   * - C2
     - A marker reaches its queue one edge after an event with its time
       enters a head queue. The merge issues the event at the edge at which
       the marker is written, and the lookup finds no pulse, or the older
       pulse when there is one.
     - Medium
     - None in the design. The lead rule is exact in core edges, so the plan
       states it as a queue write no later than the head-queue write (V+3 at
       the minimum latency) and derives the port bound from it.
     - ``frames_masks``, with a marker sampled at V+2 against an event at the
       minimum latency and with the marker's time, which must be stamped
       against that marker

Found in implementation
=======================

These faults were found by the first flow runs. Each is a departure of the
implementation from the plan, or a load that the plan did not count.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - I1
     - The head-queue registers sat at the merge but were clocked from each
       link's core-side gate, whose subtree lies in the link band. After the
       clock tree the entry gates' enables missed setup by 1.81 ns, because
       the gate clocks ran about 1.2 mm from the link branch.
     - High
     - The head queues run on gates of the merge's branch, as the plan has
       it. The queue's pointers and flags stay on the link's gate.
     - run R04 found it; the next flow run on the changed RTL, and the
       testbench (unchanged results)
   * - I2
     - One register of the BIST engine drove the write data of all twelve
       SRAMs across the die. After global routing it missed setup by 1.75 ns
       through a chain of about 25 buffers.
     - Medium
     - Each bank and each link's SRAM pair has its own copy of the BIST port
       registers, loaded a cycle earlier. The capture and compare follow one
       edge later, and ``BIST_BUSY`` keeps its 20,520 cycles.
     - run R04 found it; the ``bist`` run (BIST length and fail bits), the
       next flow run
   * - I3
     - The capture registers beside the SRAMs were placed away from the read
       data pins, and the reads missed setup by 0.007 ns at placement.
     - Medium
     - The flow moves each capture flop to the SRAM's pin edge before repair.
     - run R04 (worst capture path +1.003 ns)

Review of the single-level gating
=================================

When every clock gate moved onto its domain's root clock (RTL commit e6dcaa8),
the changed plan was reviewed once more against the requirements alone, by a
reviewer who had not seen the design. The findings below were checked against
the RTL. Figures in the last column come from the runs named there.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The compute unit's gate table gave the enable as "any stage valid".
       A lone dropped event would then leave its drop flag and
       ``credit_drop`` high, and the merge would gain a credit every cycle.
     - Plan only
     - The RTL's enable also holds the output write and ``credit_drop``, and
       every drop flag comes with ``credit_drop``, so the flags clear on the
       next edge. The plan's table now says so.
     - ``frames_masks`` run (masked, out-of-range and unresolved drops,
       counters read back)
   * - G2
     - A flag whose clearing no listed enable covers (the ring acknowledge
       after the request falls, flags set once after a core reset) would
       stick.
     - Risk
     - The table lists each gate's main condition only. The testbench's
       back-to-back ring accesses and the ring access after a core reset
       pass on the changed RTL.
     - ``ring_table`` and ``resets`` runs
   * - G3
     - The plan's skew split (0.25 ns OCV, 0.35 ns balance) does not add up
       with an alignment window of 0.42 ns and 2.2 to 3.2 ns of unshared
       latency.
     - Risk
     - Skew is measured on the routed design with extracted parasitics at
       every corner. The alignment window and the tree are judged there.
     - clock check on the final layout (``make clock-check``)
   * - G4
     - Each SRAM clock and its capture registers sit on separate root-level
       gates, so the SRAM read path (6.6 ns clock-to-output at the slow
       corner) gets no common-path credit below the split.
     - Risk
     - Open. The sign-off setup of SRAM clock to capture register is the
       figure that decides whether they share a gate.
     - sign-off ``slack``, func mode, slow corner
   * - G5
     - Gate enables that travel across the die (``BIST_BUSY`` to the eight
       BIST clock gates, the link's buffer state into its core-band gate).
     - Risk
     - The enables come from registers, so each has nearly a full cycle.
       The gating checks judge them.
     - sign-off ``slack`` (gating checks), func and bist modes
   * - G6
     - In scan capture every gate is open (``SCE`` is ``test_mode``), so no
       stuck-at fault in an enable cone shows at the scan outputs.
     - Risk
     - Accepted for the gates. The SRAM wrappers hold every ``MEN`` and BIST
       ``MEN`` low in test mode, so shift writes no SRAM.
     - scan shift simulation on the final netlist
   * - G7
     - The take decision now drives load conditions on the history entries,
       the marker queue, the head fronts and the event register, a larger
       fan-out after the merge's compare.
     - Risk
     - The flow buffered it, and after run R28's first ECO round the take
       into a history entry missed setup by 0.40 ns and into the marker
       queue by 0.33 ns. The take is now recorded in one flop, and the
       marker queue and the history entries move one edge later. The head
       fronts and the event register were taken off the late decisions
       before (commit 3d158cd).
     - ``make formal-marker-take`` (Malanga-TOF marker take equivalence),
       sign-off ``slack``, func mode, slow corner
   * - G8
     - The plan's floorplan coordinates, feed points and pin positions still
       gave the 333-row outline, and its clock-tree text still described one
       BIST clock gate for all SRAMs.
     - Plan only
     - The clock-tree text now has a BIST clock gate per pair and bank. The
       floorplan tables follow the frozen outline from the final run.
     - this document and the plan
