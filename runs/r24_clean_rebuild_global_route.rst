=========================================================
R24 Clean rebuild: global routing, then the flow in stages
=========================================================

``make signoff NUM_CORES=14`` was started from a clean checkout of 7804c95
with an empty build folder. Synthesis, floorplan, placement and the clock
tree took 50 minutes. The full global route then ended with no overflow
after 20 extra rounds (5,586,688 um), and the repair after it inserted 262
buffers, but its own incremental route stopped the stage:

::

   [INFO GRT-0018] Total wirelength: 5586688 um
   repair_design -verbose
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: global_route.tcl, 121 GRT-0232

Run R15, on the flow of 34bf783, had passed the same stage. Since then the
flow balances bank 0's BIST clock gate after the tree, which changes the
tree and so the repair. The stage was tried again on copies of the clean
run's clock tree (variants ``grtfix2``, ``grtA``, ``grtC``) and of R15's
(``grtfix``):

.. list-table::
   :header-rows: 1

   * - Try (commit)
     - Result
   * - Overflow allowed on the incremental routes that ORFS ends by name
       (574fa67)
     - no change: the error comes from repair_design's own route. The clean
       run started from this commit was stopped by hand during placement.
   * - Overflow allowed on every route after the full one (2d8c9de),
       R15's tree
     - the repair went through with congested incremental routes (GRT-0115),
       then the estimate after the antenna repair found no routes (EST-0005,
       "Run global_route before estimating parasitics for global routing").
       The clean run started from this commit reached the repair's timing
       pass (setup estimate -1.226 ns) and was stopped by hand.
   * - 100 congestion rounds for every route after the full one
     - GRT-0232 again, in repair_design
   * - No repair after global routing (``SKIP_INCREMENTAL_REPAIR``, b32485a,
       variant ``grtA``)
     - passes: antenna repair 382, 6 and 1 violations (220 diodes), none left
   * - Overflow allowed during the repair, and a full route with the stage's
       own arguments after each incremental route that ORFS ends (008f822,
       variant ``grtC``)
     - passes: repair_design 284 buffers, repair_timing to -1.279 ns (its
       own estimate), 331 hold buffers; each of the three full routes ended
       without overflow (4.5 to 5.5 minutes each, 5,604,559 um at the
       end); antenna repair 170 diodes, none left

Variant ``grtC`` ran this procedure with the full route's arguments written out;
008f822 takes them from the flow's ``GLOBAL_ROUTE_ARGS``, which has the same
value. At global routing the flow's own report gives -1.76 ns (TNS -67.8 ns) with
the repair kept (``grtC``), -2.36 ns (TNS -600.7 ns) without it (``grtA``),
against R15's -2.11 ns (TNS -133.2 ns).

Without the repair
==================

Variant ``grtA`` went on with the flow of b32485a: detailed routing (8
threads) from 17,031 violations after the first pass to 0, with the router's
antenna rounds, then the ECO stage (10 threads, 63 minutes):

::

   [INFO FLW-0145] ECO cells: 958 added, 498 resized or moved, 0 removed.
   [INFO FLW-0146] ECO nets: 2979 changed, all signal wires to route again from their guides.
   CLOSURE repaired func slow setup WNS -1.061 ns TNS -424.905 ns
   CLOSURE eco func slow setup WNS -2.706 ns TNS -2032.451 ns
   CLOSURE eco func slow hold WNS -0.189 ns TNS -0.316 ns
   CLOSURE eco func fast hold WNS -0.299 ns TNS -0.899 ns
   CLOSURE eco func slew 73 capacitance 4 fanout 0

The incremental global route of the 2,979 changed nets ended with 77
overflows (allowed), the detailed route and its antenna rounds (111, 7 and 0
violations) at 0. The ECO stage repairs no setup, so the setup paths that the
repair after global routing used to fix stay: the total negative slack is
ten times R22's. The run was stopped after the ECO stage, and the flow went
back to repairing after global routing (008f822, variant ``grtC``).

With the repair
===============

Variant ``grtC``'s detailed route (5 threads, 82 minutes) went from 17,045
violations after the first pass to 0 after the fifth; the router's antenna
rounds (19 violations and 43 diodes, then 1 and 1) each ended at 0, and
OpenROAD's antenna check found no net or pin violation. Its ECO stage was
started and then stopped by hand before it ended, so no run of 008f822 has
reached the ECO stage's result or sign-off, and no ``make signoff`` from a
clean checkout has run on it.
