=========================================================
R23 Clock tree of sg13g2_buf_4 and sg13g2_buf_8 (trial)
=========================================================

The idle ratio has stayed near 18% at the tree and 20% on the routed
netlist since run R15 (R20: 20.41% against 15%). The tree builder picks
``sg13g2_buf_16`` for nearly every buffer when its list is left open: 146
of the 156 buffers above the gates on R15. We built the tree again on R15's
placement (a copy, flow variant ``ctsb``) with the flow of 7804c95 and
``CTS_BUF_LIST="sg13g2_buf_4 sg13g2_buf_8"`` (``make cts``, 4 threads, 22
minutes), and measured it as R15's tree was measured: ``make power-workloads``
on the tree's netlist and database (placement parasitics, typical corner, the
testbench's windows, every pin annotated) and ``make clock-check
CLOCK_STAGE=4_cts``.

.. list-table::
   :header-rows: 1

   * - Figure after the tree and its repair (placement parasitics)
     - R15 (stock buffer list)
     - R23 (``sg13g2_buf_4``, ``sg13g2_buf_8``)
   * - Setup WNS after the tree's repair, func slow
     - -0.655 ns
     - -0.540 ns
   * - Core skew, func, slow / typical / fast
     - 0.638 ns slow
     - 0.655 / 0.443 / 0.358 ns
   * - Clock-path slew, slow corner
     - 0.221 ns, 0 pins over 0.24 ns
     - 0.238 ns, 0 pins over
   * - Full load, total / clock
     - 48.314 / 17.296 mW
     - 41.608 / 10.368 mW
   * - Idle, total / clock
     - 6.148 / 4.212 mW
     - 4.949 / 2.812 mW
   * - Idle standard-cell power / full load (limit 15%)
     - 17.94%
     - 17.95%
   * - One link at a quarter rate / full load (limit 35%)
     - 31.38%
     - 30.77%

The tree above the gates now has 109 ``sg13g2_buf_8``; its 40 remaining
``sg13g2_buf_16`` are the wire repeaters that repair puts on clock wires over
600 um. Clock power fell by 6.9 mW at full load and by 1.4 mW in idle, but the
ratio did not move, because the smaller buffers save in both workloads alike:
most of the full-load saving is below the gates (1,911 tree buffers, 10.994 to
6.048 mW).

What is left in idle, by the power table's clock classes:

::

   above/clkbuf>gates                   66        0.699
   above/clkbuf>registers               84        0.777
   above/delaybuf>registers             36        0.215
   above/other>registers                31        0.608
   above/register_clock_pin            294        1.130
   gate                                143        0.232

The 294 registers outside every gate (link synchronizers and reset
synchronizers, the register ring's own flops) and the tree that reaches them
take about 2.7 mW of the 4.9 mW. The ratio can only reach 15% if those
registers' clock is stopped in idle or their tree is cut to a few buffers, which
is a change in the RTL's clocking, not in the tree builder's settings.

What it decided
===============

- The buffer list is a gain in absolute power (6.9 mW less at full load) and in
  setup after the tree (0.115 ns), at no cost in skew or slew. It is not yet in
  the flow, because this run did not route; the next full run should take it.
- This is the third attempt on the idle ratio, after single-level gating (R11)
  and the delay buffers moved behind the gates (R15). The target stays pending
  with its best routed figure (20.41%, R20) and the cause above.

Global routing of the trial tree
================================

Variant ``ctsb`` was taken on through global routing with the flow of
008f822 (``make grt VARIANT=ctsb``, 4 threads at low priority): the repair
after global routing and the strict full routes ended with no overflow
(5.56 m of global routes), and the flow's report after global routing gave
setup -1.76 ns, TNS -51.45 ns (the clean rebuild of run R25, on its own
placement and the stock tree: -1.76 ns, TNS -67.78 ns). Detailed routing of the
variant was started at low priority beside run R25's sign-off and had not
ended when these figures were written, so the tree's routed power is not
measured yet.
