=============================================
R17 the merge's loop in one window, placement
=============================================

Run R17 took run R15's synthesis and floorplan (flow variant ``r17``, 4 threads,
``MERGE_REGION=1``) and placed the merge's one-cycle loop together, because in
R15 the worst path after global routing crossed the core band five times:

::

   Startpoint: u_mbist.bist_hold   (x 913, y 828)
   ... nand2 at (2234, 318), nor2 at (2374, 605), nand3 at (1699, 714), the
   compares at x 1430 to 1470, nand2 at (1457, 688), nor2b at (2443, 612),
   nand3_1 at (2291, 745) driving 0.112 pF in 1.245 ns ...
   Endpoint: u_link2.head_data[31] (x 1755, y 733)         slack -0.901 ns

(R15's global-route database, platform RC, ``make timing TIMING_STAGE=5_1_grt``.)
Its 20 logic levels, the 48-bit compares, the choice, the marker check and the
pop, take about 5 ns at the slow corner; the rest of the 8.51 ns went on wire
and the buffers on it. The merge's 401 named cells lay between x = 737 and
2,645 um, and the four head registers' between 1,051 and 2,794 um.

The loop, for the run: the merge, the head registers with their pointers and
gates, the BIST hold register, and all logic whose every load lies among them
(706 named cells and 6,222 cells of logic, 105,068 um2). Three ways of placing
it were tried, in this order, each at the global placement step:

.. list-table::
   :header-rows: 1

   * - Way
     - Result
   * - A placement region (``odb::dbRegion_create``) for the group during global
       placement
     - The placer counted 482,580 um2 of fixed cells into the region of
       213,430 um2 (utilisation -36%, target density -0.36) and its overflow
       there stayed at 1.79 for 1,000 iterations. Stopped.
   * - After global placement, the loop moved into a window of 778 x 299 um
       above the middle of the links, each cell keeping its rank in x and y,
       then ``global_placement -incremental``
     - The placer skipped it: incremental mode only places unplaced cells
       (GPL-0156). With ``-skip_initial_place`` instead, Nesterov placement
       from the moved positions took the loop back to where it had been (the
       merge's x from 737 to 1,787 um, as before).
   * - The loop held in the window (``LOCKED``) while the rest of the design is
       placed again from the start with the flow's own arguments, then freed
     - Held: all 6,928 cells within 50 um of the window. HPWL 3.43 m against
       3.03 m.

With the third way, the flow went on (tree, repair on global routes limited to
20% of endpoints as in R15):

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - R17
   * - Setup WNS after detailed placement (ideal clocks, platform RC)
     - -0.715 ns (TNS -3.98)
     - -0.291 ns (TNS -5.73)
   * - Worst path there
     - merge credit and head compare
     - ``u_link0.bist_dout_high[0]`` (the link SRAM's read register) through
       the window check into ``u_link0.head_data[54]``
   * - Global routing
     - converged after 23 extra iterations, 5.58 m
     - did not converge: 10,292 overflows after 30 extra iterations, 7.79 m
       (GRT-0116)

The overflow lay at x = 2,250 to 2,750 um over the whole height, across link 2's
SRAM pair and beside the window's east edge. The loop's logic had brought the
head registers' next-value muxes into the window, and with them the 1,280 data
wires of the queue entries and capture words of all four links. The next run
(R19) keeps that logic out of the window, so that only the head registers, the
merge and the pop select lie in it.

Both R17 databases after the tree also had the clock input of a BIST clock gate
unconnected (banks 0 and 3), as R15's had (see run R18).
