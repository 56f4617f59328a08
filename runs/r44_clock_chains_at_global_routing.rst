==========================================
R44 clock delay chains at global routing
==========================================

Run R44 looks for the cause of the core clock skew that runs R38 and R43 left
(0.966 and 1.092 ns at the slow corner against 0.6 ns) and tries one fix on the
global-routed database of run R42, which R43 repeats exactly.

Cause
=====

Every register's clock arrival was read at global routing (global-route
parasitics with the flow's fitted layer RC, slow corner, late derate) and
grouped by the subtree that it hangs from. Inside each gated subtree the
registers lie within about 0.1 ns of each other. The subtrees themselves
spread from 2.65 ns (link 2's entry 0, link 3's read pointer) to 3.31 ns (FIFO
entries 4, 9 and 11). Each gated subtree sits behind its gate driver and a chain
of delay buffers (``clock_delay_*``, a ``sg13g2_buf_2`` at about 0.13 ns each),
and the registers outside every gate behind the builder's own chain
(``delaybuf_*``, ``sg13g2_buf_16`` at about 0.095 ns). The builder sized these
chains from the placement estimate, and routing then moved the subtrees apart.

Fix
===

``flow/clock_balance.tcl`` finds every chain of the core clock whose subtree
holds no other chain, reads the middle of its registers' arrivals, and takes
the median of those middles as the target. Each chain then loses buffers from
its start, or gains copies of its first buffer there, until its middle is as
close to the target as whole buffers allow. The changed nets are routed
incrementally. The step first ran ahead of the global-route repair, where its
edits stopped ``repair_design`` with EST-0104; it now runs in the hook after
global routing, once the repairs are done, with ``CLOCK_BALANCE=1``.

Results
=======

A standalone pass on R42's ``5_1_grt.odb`` (trial), and the flow's global-route
stage rerun from R42's ``4_cts.odb`` with the step in its hook (flow). The own
clock check reads global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - R42
     - Trial
     - Flow
   * - Chains changed (of 124), buffers removed / added
     - none
     - 75, 50 / 42
     - 75, 50 / 42
   * - Subtree middles, slow corner
     - 2.640 to 3.273 ns
     - 2.832 to 3.003 ns (a second pass changed 7 chains)
     - not read
   * - Core clock skew, slow / typical
     - 0.978 / 0.682 ns
     - 0.643 / 0.432 ns
     - 0.677 / 0.450 ns
   * - Register clock pins over 150 ps, typical
     - 0 (worst 134 ps)
     - 0 (worst 134 ps)
     - 6 (worst 239 ps)
   * - Setup, own read (functional constraints)
     - -0.171 ns, TNS -0.33 ns
     - -0.172 ns, TNS -0.29 ns
     - -0.098 ns, TNS -0.29 ns
   * - Hold, own read
     - -0.017 ns
     - -0.030 ns
     - not read

Both versions take the skew about a third down, to 0.64 to 0.68 ns at the
slow corner, and still miss 0.6 ns. What remains is the spread inside the
subtrees (up to 0.15 ns), whole-buffer steps of 0.1 to 0.13 ns, and the 5%
derates on about 2.8 ns of unshared latency.

In the flow, the six clock pins over 150 ps all hang from one leaf net,
``clknet_4_12__leaf_u_link1.gen_entry[2].entry_clk``: a ``sg13g2_buf_16`` at
y = 612 um above the link SRAM row with three of its four registers at y = 302
to 328 um below it. The chain step does not touch that net, but the full global
route that the flow runs after every incremental one routed it again with 39
guides instead of 32, and its slew at the slow corner went from 0.145 to
0.287 ns. The leaf-move step of run R40 leaves it, because one register
(``entry_data[21]``) lies above the row with the driver. The step is therefore
off by default (``CLOCK_BALANCE=1`` runs it) until such leaves are split or the
chains are routed without the full route, and it has not been through detailed
routing. Hold after the flow's version and the ECO stage on it were not run.
