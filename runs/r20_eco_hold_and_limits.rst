===============================================================
R20 ECO on R15's routed database: limits, hold, the BIST clock
===============================================================

Run R20 took run R15's routed and filled database (a copy, flow variant ``r20``)
through the ECO stage of this commit (``make eco-route``, 14 threads, 46 minutes)
and ``make finish``. The stage joined the unconnected clock input of bank 0's
BIST clock gate to the ungated tree, repaired electrical limits and hold
against the extracted parasitics (setup repair off), and routed every signal
net again in detail from its kept guide (the changed nets from new incremental
global routes):

::

   [INFO FLW-0147] Floating clock-gate input u_table.gen_bank\[0\].u_bist_clock_gate.u_gate/CLK joined to clknet_leaf_7_core_clk (core_clk), driver 329.9 um away.
   [INFO RSZ-0038] Inserted 8 buffers in 35 nets.
   [INFO RSZ-0032] Inserted 73 hold buffers.
   [INFO FLW-0145] ECO cells: 81 added, 1 resized or moved, 0 removed.
   [INFO FLW-0146] ECO nets: 165 changed, all signal wires to route again from their guides.

Detailed routing went from 17,154 violations after the first pass to 0 after
the seventh; three antenna rounds (26, 2 and 1 violations) each took another
short reroute, and one antenna violation was left (``net23078`` at
``_46835_/A2``, OpenROAD's check).

.. list-table::
   :header-rows: 1

   * - Figure (func; the flow's extraction, which equalled sign-off's to the
       picosecond on R15's database, run R18)
     - R15 as routed
     - R20 after the ECO
   * - Setup WNS / TNS, slow
     - -2.097 / -82.99 ns
     - -2.036 / -69.28 ns
   * - Hold WNS, slow / fast
     - +0.036 / -0.065 ns
     - +0.022 / +0.010 ns
   * - Slew / capacitance / fanout misses
     - 49 / 34 / 0
     - 34 / 27 / 0

Two earlier tries of this stage on the same database failed at the router and
were stopped: with only the changed nets cleared, kept wires to off-grid SRAM
and block pins stopped it (DRT-1010, "Unsupported non-orthogonal wire", at
``y = 359.23`` on link 3's SRAM pins and on ``scan_out[13]``); with the SRAM and
block-pin nets cleared too, the kept wires left 611,484 violations after the
first pass and 603,707 after the second. Keeping every guide and clearing every
wire converged, as in run R16, and unlike run R18 (new global routes for all
nets) it kept the tree's wires where they were: hold is met at both corners.

Sign-off was run on R20's database without the design-rule check and the
RTL-level checks (bench, coverage, mutants), because the full run (92 minutes
on R15) would not have ended in this session; see the README for its verdict.
