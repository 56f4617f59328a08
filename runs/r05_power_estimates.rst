===========================================
R05 power of the four workloads, estimated
===========================================

``scripts/power_workloads`` ran on the placed database of run R02's flow
(``3_place.odb``, no clock tree) and on the clock-tree database of run R04
(``4_cts.odb``). Both are estimates: typical corner (1.20 V, 25 C), parasitics
estimated from placement, no extracted SPEF, glitches not counted. The activity
comes from the testbench's own runs on the gate-level netlist, each dumped over
the window that the run prints (for BIST, the busy span and each pass), and
every one of the 142,311 cell pins took its activity from the dump.

.. list-table:: Placed design, no clock tree (mW)
   :header-rows: 1

   * - Workload
     - Window (ns)
     - Total
     - Standard cells
     - Macros
     - Clock
   * - full load
     - 54,087 to 88,127
     - 29.516
     - 15.450
     - 14.066
     - 1.127
   * - idle
     - 49,303 to 83,340
     - 2.289
     - 2.284
     - 0.004
     - 0.048
   * - one link
     - 49,487 to 84,681
     - 9.608
     - 6.339
     - 3.269
     - 0.418
   * - BIST, bank pass
     - 41,535 to 128,728
     - 15.755
     - 4.488
     - 11.267
     - 0.258
   * - BIST, link pass
     - 128,813 to 216,007
     - 12.921
     - 4.789
     - 8.133
     - 0.293

.. list-table:: Ratios against the limits
   :header-rows: 1

   * - Ratio
     - Placed
     - With the clock tree of run R04
     - Limit
   * - idle standard cells / full-load standard cells
     - 14.79%
     - 20.31%
     - 15%
   * - one link total / full load total
     - 32.55%
     - 39.33%
     - 35%
   * - BIST passes / full load
     - 53.4% and 43.8%
     - 47% and 43%
     - 100%

With the stock clock tree of run R04 full load rose to 50.8 mW, of which
22.1 mW is clock, and idle to 7.46 mW, of which 5.09 mW is clock. The tree's
282 balancing buffers and the long ungated nets above the unit gates run in
every workload, so the idle and one-link budgets both fail once the tree is in.
The plan's ungated trunk with unit gates at its taps is meant to keep that part
small. It is not built yet, and the figures must be taken again on the routed
design with extracted parasitics.

A run with a SPEF written from the same placed database (not an extraction)
checked the SPEF path: 30.117 mW at full load, ratios 14.09% and 32.36%.
Each run took about 8.5 minutes, most of it building the gate-level simulator.
