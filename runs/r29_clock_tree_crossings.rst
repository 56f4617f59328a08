==================================================
R29 Clock nets across the link SRAM row (trial)
==================================================

Run R25 left two clock checks open. Sign-off's clock-pin slew at the typical
corner reached 329.01 ps against 150 ps (``u_link2.capture_valid``, 23 of
6,274 clock pins over), and the own clock check on sign-off's parasitics gave
0.824 ns of core clock skew at the slow corner against 0.6 ns and 0.450 ns of
clock-path slew against the SDC's 0.24 ns (``clkbuf_leaf_27_core_clk/A``, 28
pins over). We looked for the cause on R25's final database with sign-off's
SPEF, changed the steps after the tree builder, and judged each variant on a
copy of R25's placement.

Cause
=====

The upper row of link SRAMs (y 359 to 579 um) separates the core band from the
channel between the two link rows, where the link interfaces keep their
registers and most of their clock gates. The SRAMs block Metal1 to Metal4, and
Metal5 runs across them horizontally, so a clock net between the band and the
channel can only pass in one of the gaps between the SRAMs (270 um wide, one
every 955 um). The tree builder clusters sinks and places buffers by straight
distance, and the placement estimate times them the same way. Every pin over the limits sat on
one of two kinds of net:

- nets with their driver on one side of the row and loads on the other, routed
  round it through a gap: 16 of the 23 register pins at the typical corner and
  19 of the 28 clock-path pins at the slow corner,
- nets inside the band below table banks 1 and 2, which the router took round
  a congested area: the other 7 and 9.

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Kind
     - Loads, farthest from driver
     - Routed wire
     - Worst slew, slow / typical
   * - ``clknet_3_1_0_core_clk`` (``sg13g2_buf_16``, core tree level 4)
     - trunk into the channel (``clkbuf_leaf_27``, ``clkbuf_leaf_28``)
     - 4, 525 um
     - 1,965 um
     - 0.450 / 0.381 ns
   * - ``clknet_1_0__leaf_u_link2.core_unit_clk`` (``sg13g2_buf_16``, leaf behind ``u_link2.u_core_gate``)
     - leaf, driver in the band, 4 registers and 4 diodes in the channel
     - 10, 331 um
     - 1,620 um
     - 0.395 / 0.329 ns
   * - ``clknet_2_0__leaf_u_link2.link_unit_clk_regs`` (``sg13g2_buf_16``, leaf behind ``u_link2.u_link_gate``)
     - leaf, driver in the band, all loads in the channel
     - 4, 596 um
     - 1,633 um
     - 0.369 / 0.305 ns
   * - ``u_link2.link_unit_clk`` (``clock_gate_driver_84``, ``sg13g2_buf_8``)
     - gate output in the channel driving the tree in the band
     - 2, 368 um
     - 1,324 um
     - 0.349 / 0.261 ns
   * - ``net26908``, ``net26870``, ``net26884`` (repeaters of ``core_clk_regs``)
     - repeaters in the channel driving registers in the band
     - 3 to 6, 510 to 642 um
     - 971 um (``net26908``)
     - 0.252 / 0.204 ns
   * - ``clknet_4_8__leaf_u_link3.gen_entry[1].entry_clk``
     - leaf, driver in the band, all loads in the channel
     - 4, 500 um
     - not read
     - 0.206 / 0.162 ns
   * - ``clknet_4_13_0_u_compute.table_clk``
     - leaf in the band, 4 registers in a line
     - 5, 483 um
     - 1,299 um
     - 0.299 / 0.247 ns
   * - ``u_fifo.g_entry[12].entry_clk``, ``[4]`` (last delay buffer behind the gate to the tree root)
     - gate chain at the lower left corner of bank 2, root below the bank
     - 1, 175 to 235 um
     - 1,323 um (``[12]``)
     - 0.364 / 0.306 ns
   * - ``clknet_4_13__leaf_u_fifo.g_entry[2].entry_clk``
     - leaf in the band, three loads by bank 2
     - 4, 498 um
     - 1,087 um
     - 0.251 / 0.206 ns

The skew pair of the slow corner, ``u_link1.sram_a_addr[4]`` (late, 2.665 ns)
against ``u_link3.sram_a_addr[0]`` (early, 2.006 ns), parts at the core root.
The late branch takes ``clknet_3_1_0_core_clk`` into the channel: the stage
from ``clkbuf_3_1_0`` to ``clkbuf_leaf_27`` took 0.41 ns, against 0.22 ns to
its sibling ``clkbuf_leaf_26`` in the band. The placement
estimate sees none of this: R25's own tree read 0.221 ns of worst clock-path
slew and no pin over.

The second kind comes from the tree builder's buffers. Its H-tree points that
fall on a macro are moved to the macro's edge: 911 of R25's 2,756 clock buffers
stand 20 to 60 um from an SRAM (the halo keeps them 20 um off), about 190 of
them along the lower edge of banks 2 and 3, where the banks' pins also leave.

Change
======

Two steps were added to the script that runs after the tree builder:

- A load whose route from its driver must run round a row of macros (the
  vertical part of the route kept outside every macro) and exceeds
  ``CLOCK_CROSSING_LIMIT`` (500 um) moves to another net of the same buffer
  tree driven on its own side, with a driver arrival within 0.1 ns and fewer
  than eight loads. On the trial tree 24 loads moved, among them
  ``u_link2.u_core_gate``, eight registers of ``u_link2.write_gray`` and
  ``u_link2.link_overflow``.
- The loads that are left, grouped by the gap that their route takes, get a
  ``sg13g2_buf_16`` in that gap, halfway between driver and loads in y (37
  buffers on 35 nets). These go in after the early-pin alignment. In a first
  try (variant r27a, stopped) they went in ahead of it and made their
  registers the latest at the estimate, and the alignment added 732 buffers
  to the other registers.

The second ``repair_clock_nets`` now runs after these buffers, with its length
in ``CLOCK_WIRE_LENGTH`` (600 um as before).

Variants
========

The variants carry the flow variant names r27a to r27d. Each variant is R25's placement (``3_place.odb`` and the files before it, copied
with their times in stage order) through ``make cts``, 2 threads at low
priority. At the tree, ``make clock-check CLOCK_STAGE=4_cts`` reads the
placement estimate. Because the estimate does not see the detours, each tree
was also global-routed in a scratch session (the flow's layer adjustments, 30
congestion rounds with the overflow allowed, the flow's fitted layer RC) and
the clock check's script was run on that estimate, with the slow SPEF's
capacitance scaled by 0.893 for the typical and 0.786 for the fast corner. This
scratch route is more pessimistic than the flow's: on R25's own tree it gave
1.377 ns of skew at the slow corner where sign-off's extraction gave 0.824 ns,
and its worst band nets change from one route to the next.

- r27b: the gap buffers only.
- r27c: r27b and ``CLOCK_WIRE_LENGTH=400``.
- r27d: the moves and the gap buffers, the flow of 26f55c2 (run before the
  commit, which changed only its comments and message numbers).

.. list-table::
   :header-rows: 1

   * - Figure
     - R25 tree
     - r27b
     - r27c
     - r27d
   * - Skew slow / typical / fast, placement estimate
     - 0.638 / 0.489 / 0.385 ns
     - 0.941 / 0.664 / 0.543 ns
     - 1.265 / 0.859 / 0.619 ns
     - 0.939 / 0.676 / 0.550 ns
   * - Skew slow / typical / fast, scratch global route
     - 1.377 / 1.099 / 0.882 ns
     - 1.368 / 1.065 / 0.836 ns
     - 1.511 / 0.993 / 0.685 ns
     - 1.219 / 0.958 / 0.761 ns
   * - Register clock pins over 150 ps, typical, scratch route (across the row / band)
     - 37 (20 / 17)
     - 8 (0 / 8)
     - 2 (0 / 2)
     - 15 (0 / 15)
   * - Clock-path pins over 0.24 ns, slow, scratch route
     - 33, worst 1.181 ns
     - 15, worst 0.575 ns
     - 11, worst 0.419 ns
     - 18, worst 0.570 ns
   * - Setup WNS / hold WNS after the tree's repair (flow's report, func slow)
     - -0.739 / +0.050 ns
     - -1.251 / +0.044 ns
     - -1.071 / +0.044 ns
     - -0.655 / +0.045 ns
   * - Hold buffers of the tree's repair
     - 365
     - 461
     - 555
     - 480
   * - Clock buffers
     - 2,756
     - 2,801
     - not counted
     - 2,800

Global routing
==============

Variants r27b (first, as a fallback) and r27d were taken through ``make grt``
(2 threads each, side by side, 92 and 83 minutes). Both global routes ended
with no overflow. The table gives the flow's global-route report and the
clock check on a fresh global route of each ``5_1_grt.odb`` (R25's own as
well), made as above. ``make clock-check CLOCK_STAGE=5_1_grt CLOCK_SPEF=``
with that route's SPEF gave the same figures in the functional mode, and over
the three modes it counted 78 (r27b) and 171 (r27d) pin readings over the
limit.

.. list-table::
   :header-rows: 1

   * - Figure at global routing
     - R25
     - r27b
     - r27d
   * - Setup WNS / TNS, func slow (flow's report)
     - -1.76 / -67.78 ns
     - -1.73 / -51.72 ns
     - -1.64 / -63.19 ns
   * - Worst hold path (flow's report)
     - -0.02 ns
     - +0.26 ns
     - +0.22 ns
   * - Hold buffers of the repair after global routing
     - 331
     - 27
     - 3
   * - Global route wire length
     - 5.60 m
     - 5.65 m
     - 5.61 m
   * - Register clock pins over 150 ps, typical (across the row / band)
     - 42 (27 / 15)
     - 12 (0 / 12)
     - 21 (0 / 21)
   * - Clock-path pins over 0.24 ns, slow
     - 41, worst 0.556 ns (``clkbuf_leaf_27_core_clk/A``)
     - 15, worst 0.474 ns (``clkbuf_1_0_0_u_fifo.g_entry[7].entry_clk/A``)
     - 26, worst 1.264 ns (``clkbuf_1_0_0_u_fifo.g_entry[7].entry_clk/A``)
   * - Skew slow / typical / fast
     - 1.384 / 1.071 / 0.839 ns
     - 1.243 / 0.963 / 0.751 ns
     - 1.900 / 1.498 / 1.194 ns

The nets across the row are gone from both lists (one pin of r27d at the
slow corner, 0.251 ns, is on a net that feeds a gap buffer). What is left are
the band nets by bank 2: the roots and first levels of the FIFO entries' trees,
whose buffers stand at the bank's lower left corner, and the leaves of
``u_compute``. They also set the skew in the scratch route, with the late pin
on ``u_fifo.g_entry[7]`` and the early one on ``u_core_reset.stage[0]``. How
badly they are routed changes from one route to the next: in r27d's route the
root net of ``u_fifo.g_entry[7]`` (two loads, 227 um apart) reached 1.264 ns of
slew, where r27b's gave it 0.474 ns, and that one net makes r27d's skew the
worst of the three. These figures are not a ranking of the two variants at
global routing.

What it decided
===============

- The moves and the gap buffers go into the flow (r27d, the better setup
  of the two at the tree and at global routing). They remove the nets across
  the link SRAM row, which gave 16 of R25's 23 clock-pin misses and its skew
  pair. They cost 44 clock buffers, and the tree's repair added 115 more hold
  buffers than on R25 (480 against 365).
- Skew is not fixed. At the tree, the placement estimate now reads more skew
  (0.939 against 0.638 ns at the slow corner), because it times the new
  buffers but not the detours that they replace, so the own clock check at the
  tree fails on skew as before, and by more. At global routing the skew is set
  by the band nets below.
- The band nets by bank 2 are the next cause. Placing the tree builder's
  buffers away from the macro edges (or with their loads) is the change to
  try. A tighter wire limit after the tree (r27c) cut their misses in the
  scratch route to 2 pins, but added 154 buffers, 190 hold buffers and 0.3 ns
  of skew at the estimate.

Not run
=======

Detailed routing, extraction and sign-off were not run on either variant, so
the sign-off figures (clock-pin slew at 150 ps, skew on sign-off's SPEF) of
the new tree are not known. The scratch global route gives their direction,
not their value. Clock power was not measured. The trees differ by 44 clock
buffers (2,756 to 2,800, 42 of them ``sg13g2_buf_16``). At the tree the
scratch routes were read in the functional mode only, and r27c was not taken
further.
