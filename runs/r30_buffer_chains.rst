======================================================
R30 Chains of repair buffers removed after each repair
======================================================

On run R25's final database, timed with sign-off's slow-corner parasitics
and the functional constraints, the path into ``u_merge.credit[3]`` runs
through 21 ``sg13g2_buf_1`` in series (``rebuffer26988``, then
``rebuffer26343`` down to ``rebuffer26317``), each the only load of the one
before. They take 2.54 ns of the 8.51 ns cycle, and the path meets setup by
0.016 ns only. The paths into ``u_merge.g_queue[1].marker[50]`` and
``u_history.g_entry[5].stored_time[36]`` run through a chain of seven
(``rebuffer27789``, ``rebuffer26973`` down to ``rebuffer26968``, 0.76 ns).

We counted the ``rebuffer*`` buffers whose input net has one load and is
driven by another buffer on R25's stage databases:

.. list-table::
   :header-rows: 1

   * - R25 database
     - Chained ``rebuffer*`` cells
     - Made by
   * - ``3_3_place_gp``, ``3_4_place_resized``
     - 0
     -
   * - ``3_5_place_dp`` (``3_place``)
     - 40
     - the repair after detailed placement (``flow/repair.tcl``)
   * - ``4_cts``
     - 73
     - the setup repair after the tree (``flow/clock.tcl``)
   * - ``5_1_grt``, ``6_final``
     - 79
     - ORFS's repair after global routing

Every setup repair of the flow adds to them, and the ECO stage, whose setup
repair is off, adds none. The chain into ``u_merge.credit[3]`` is already
there after placement and gains one buffer in the tree's repair
(``rebuffer26988``, 24 buffers at ``4_cts``).

The chains are pure delay. On R25's global routes the last buffer of each of
the 20 chains had 0.30 to 1.66 ns of hold slack (the worse of the two
corners). On R25's tree database, removing them left the block's hold
figures as they were. The worst hold of their endpoints (0.149 ns and up)
moved at one chain only, from 0.482 to 0.414 ns.

The fix
=======

``flow/buffer_chains.tcl`` finds chains of two or more ``rebuffer*``
buffers in which each buffer is the only load of the one before. Clock-tree
cells, hold buffers (``hold*``, delay cells), dont-touch cells and buffers
on a clock or port net never join a chain. It removes the buffers between
the first and the last of each chain with ``remove_buffers`` and an explicit
list (never an empty one, which would strip every buffer in the design),
legalises and reports ``FLW-0162`` (``FLW-0159`` in the runs below, a number that the clock-crossing step also uses). It is sourced right after the repair in
``flow/repair.tcl`` and after the setup repair in ``flow/clock.tcl`` (ahead
of the hold repair there), and each hook times the result afterwards with
its own parasitics. The hook after ORFS's repair at global routing, inside an
incremental route in ``flow/global_route_end.tcl``, was tried and taken out
again (below).

Which buffers to keep was chosen on R25's ``4_cts`` (func mode, slow
corner, placement parasitics with the flow's layer RC):

.. list-table::
   :header-rows: 1

   * - Kept of each chain
     - Buffers removed
     - Setup WNS
     - Setup TNS
   * - all (R25 as it is)
     - 0
     - -0.691 ns
     - -81.77 ns
   * - none
     - 83
     - -1.157 ns
     - -30.58 ns
   * - the last
     - 73
     - -0.720 ns
     - -5.65 ns
   * - the first
     - 73
     - -0.691 ns
     - -5.64 ns
   * - the first and the last
     - 63
     - -0.691 ns
     - -6.01 ns

Removing whole chains cost 0.47 ns of WNS, and keeping only the last
buffer 0.03 ns. Keeping only the first leaves a ``sg13g2_buf_1`` to drive
what a ``sg13g2_buf_8`` drove in the chain of 21. The flow keeps both ends,
at the same WNS as the first alone and 0.37 ns more TNS. The block's hold
figures did not move in any of the five.

A bounded ``repair_timing -setup`` (300 iterations) after the removal made
things worse. After the trial that kept the last buffer it went from -0.720
to -0.902 ns, TNS from -5.65 to -235.4 ns, and it built five chains again
(after the trial that kept none, -0.864 ns and seven chains). No repair
follows the removal. At placement and after the tree hold did not move, so
no hold repair is added there either (the tree's own hold repair still
follows, and inserted 365 buffers, as in R25).

At global routing the step was judged on a copy of R25's ``5_1_grt`` with
its routes made again in the session (func, slow and fast corners):

::

   routes again, no removal    setup -1.633 ns TNS -73.10 ns   hold slow -0.131 ns fast -0.233 ns
   [INFO FLW-0159] Buffer chains: 20 found, 59 buffers removed from 9.
   first and last kept         setup -1.452 ns TNS -53.35 ns   hold slow -0.290 ns fast -0.275 ns
   last kept                   setup -2.373 ns TNS -49.23 ns   hold slow -0.080 ns fast -0.172 ns
   first and last, then hold   setup -2.519 ns TNS -47.32 ns   hold slow -0.247 ns fast -0.259 ns

The session that routed again without removing anything gave the same
figures to the last digit, so each change comes from the removal and the
full route that follows it. The new worst hold path at the slow corner
(``u_fifo.g_entry[2].word[6]`` to ``u_fifo.g_entry[0].word[6]/SCD``) holds no
chain buffer. Its launch clock arrived 0.14 ns earlier and its capture clock
0.20 ns later after the full route, which took it from +0.052 to -0.290 ns. A
hold repair there (236 buffers) did not clear hold and cost 1.07 ns of setup,
so a removal at global routing is not to be followed by one. The ECO stage
repairs hold on the extracted routes.

The flow from R25's placement
=============================

R25's ``3_place.odb`` and ``3_place.sdc`` (with the stage files before them)
were copied to variant ``chains`` and taken through ``make cts`` and ``make
grt NUM_CORES=4`` at low priority with the flow of 2d5c255, so the hook in
``flow/repair.tcl`` did not run there. On R25's ``3_place`` the step alone
took setup from -0.782 to -0.382 ns and TNS from -7.24 to -1.29 ns (37
buffers from three chains, ideal clocks, hold unchanged).

From the tree's log:

::

   [INFO FLW-0159] Buffer chains: 10 found, 63 buffers removed from 6.
   [INFO RSZ-0032] Inserted 365 hold buffers.
   worst slack max -0.657
   worst slack min 0.050

ORFS's repair at global routing ended (its setup repair at
-1.138 ns against R25's -1.279 ns, and hold repair added 403 buffers against
331), and its report was written. The hook in ``flow/global_route_end.tcl``
then stopped the stage at its first ``remove_buffers``, so no ``5_1_grt.odb``
was written:

::

   source /work/wt/eco/flow/global_route_end.tcl
   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 121 EST-0104

The estimator refuses a change of the netlist while it holds parasitics that
it has marked stale since the last estimate, and something between ORFS's
last estimate and the hook left such nets. In the sessions on R25's
``5_1_grt`` the hook followed an estimate directly and ran. A session on a
copy of R25's ``5_1_grt`` that repeats ORFS's steps after its repair (an
incremental route, ``repair_antennas``, which added 249 jumpers and 86
diodes there, the estimate and the report) stopped the same way, with or
without a new estimate ahead of the hook's incremental route, and with one
just after its start. With a placement estimate ahead of it the removal ran
(59 buffers from nine chains), and the incremental route then stopped with
GRT-0267 (disconnected segments on ``net27778``). The hook at
global routing is therefore taken out again, and the chains that ORFS's
repair builds there stay until their removal runs there without EST-0104.

.. list-table::
   :header-rows: 1

   * - Figure
     - R25
     - R30
   * - Setup after the tree and its repair (flow SDC, log)
     - -0.739 ns
     - -0.657 ns
   * - Setup after the tree, func slow (WNS, TNS)
     - -0.691 ns, -81.77 ns
     - -0.661 ns, -5.41 ns
   * - Hold after the tree, func slow / fast
     - +0.027 / -0.032 ns
     - +0.027 / -0.032 ns
   * - Chains after the tree, buffers removed there
     - 10 chains, 73 chained ``rebuffer*`` cells
     - 6 chains cut, 63 buffers removed, 10 chains of two left
   * - Cells after the tree
     - 47,256
     - 47,193
   * - Setup at global routing, flow report before the hook (WNS, TNS)
     - -1.76 ns, -67.8 ns
     - -1.58 ns, -58.6 ns
   * - Setup and hold violations, flow report before the hook
     - 165, 151
     - 175, 235
   * - Worst hold at global routing, flow report
     - -0.02 ns (a removal check in link 2)
     - -0.02 ns (a removal check in link 2)
   * - Overflow and global-route length
     - 0, 5.60 m
     - 0, 5.60 m
   * - Design area at global routing, flow report
     - 2,707,025 um2
     - 2,704,347 um2
   * - Setup, hold and chains after the hook at global routing
     - not run
     - not reached (EST-0104)

The tree's own report (``4_cts_final.rpt``, -1.50 ns, TNS -18.49 ns) is
written before ``flow/clock.tcl`` runs and is the same in both. The same
holds for the figures of ORFS's report at global routing, which are taken
before ``flow/global_route_end.tcl``.

Not run
=======

The stage at global routing did not end, and ``make grt`` was not run again
without the hook, so this flow's figures after global routing are those of
ORFS's report taken before the hook. Detailed routing, the ECO stage, finish
and sign-off were not run on variant ``chains``. The hook in
``flow/repair.tcl`` was judged only on R25's ``3_place`` in a scratch
session, not inside ``make place``. Slew and capacitance after the removal
were not counted.
