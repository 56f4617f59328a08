=================================================
R38 make signoff from a clean checkout of b035bf5
=================================================

Run R38 is ``make signoff NUM_CORES=12`` in a fresh clone of 4589cdd (an empty
build folder), started at 02:30. At 05:14, while the first ECO round was still
running, the clone was moved to b035bf5, before the second round started at
05:18. That commit changes only the ECO script, and only in the second round
(setup by sizing, run R41): the first round, which reads no earlier
extraction, runs alike in both. R38 is therefore the run that a clean checkout
of b035bf5 gives. It is the first complete sign-off since R32, with the
1.0 ns data transition limit, the Metal3 and Metal5 adjustments of run R34 and
the ECO stage's mending of extracted misses. Beside it, other jobs ran on the
remaining cores.

The flow, stage by stage
========================

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures (the flow's own reports)
   * - synthesis to detailed placement
     - 02:49
     - setup -0.558 ns after placement's repair
   * - clock tree with its repair
     - 03:00
     - setup +0.012 ns, hold +0.039 ns
   * - global routing with repair after it
     - 03:23
     - setup -0.106 ns, TNS -0.52 ns, hold -0.048 ns, no overflow, 54,074 cells
   * - detailed routing, antenna rounds, fill
     - 04:21
     - 0 violations (58 min at 12 threads)
   * - ECO round 1
     - 05:18
     - 305 limit pins on 113 nets mended (63 drivers sized up, 50 buffered), 2 hold buffers, 325 nets changed
   * - ECO round 2
     - 06:14
     - 18 cells sized up for setup, 18 limit pins on 9 nets mended, 6 hold buffers, 112 nets changed
   * - finish and GDS
     - 06:22
     - 54,282 cells, 56.5% of the core

The ECO stage on its own extraction of the functional mode:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS, slow
     - Setup TNS
     - Hold, slow and fast
     - Slew misses (library limits)
   * - as routed
     - -0.287 ns
     - -2.616 ns
     - +0.056 and -0.016 ns
     - 71
   * - after round 1's reroute
     - -0.597 ns
     - -8.590 ns
     - -0.017 and -0.025 ns
     - 5
   * - round 2, repair's view (18 cells sized up)
     - +0.028 ns
     - 0
     - +0.079 and +0.031 ns
     - 0
   * - after round 2's reroute
     - -0.084 ns
     - -0.084 ns
     - +0.074 and -0.001 ns
     - 6

Round 1's reroute of every signal net cost 0.31 ns on the pulse lookup: each
net of the path came out 1 to 6 fF heavier, on a chain of single-drive cells
(run R41). The second round's sizing took that back to within 0.084 ns.

Sign-off
========

``signoff run --record`` ended SIGNOFF OPEN: 27 items passed, and slack, clocks
and electrical are open.

::

   OPEN  slack        setup -0.0838 ns, func and bist, slow; 1 of 14243 endpoints
                      (u_merge.ev_time[1] to u_history.lk_pulse[4])
                      hold -0.0011 ns, func and bist, fast; 1 of 14131 endpoints
                      (u_link1.u_drop_count_sync.stage[4] to u_link1.second_data[59]/SCD)
   OPEN  clocks       clock-pin slew 234.33 ps at typical (at most 150), 5 of 6326 pins
                      (u_link1.u_write_pointer_sync.q[9])
   OPEN  electrical   6 slew pins, worst link 0's high buffer A_BIST_DIN[14] and [15]
                      (0.6081 against 0.5952 ns); 0 capacitance, 0 fanout
   PASS  drc          3 of 3 items passed, 6747 s

The other items passed: lock, design, bench (19 of 19), coverage (99.35% of
lines, 97.53% of branches), mutants (28 of 30, 19 of 20), gatesim (22 of 22),
size, equiv, rtl, structure, crossings (13 of 13), placement (16 of 16 chains
good, longest 520), macros, grid, routing, antenna, power (51.61 mW), IR
(0.369% VDD, 0.365% VSS), LVS (SRAMs as black boxes), corners, parasitics,
sdc, constrained, exceptions, goals and faults.

Own checks
==========

``make signoff`` ended ``SIGN-OFF FAIL: power-workloads clock-check``.

.. list-table::
   :header-rows: 1

   * - Check
     - R38
     - R32
   * - Scan shift, four-state reset, TopMetal2, floorplan
     - pass
     - pass
   * - Gating share
     - 95.37%
     - 95.32%
   * - Idle standard-cell power (limit 15%)
     - 21.12% (7.977 of 37.779 mW)
     - 19.59%
   * - One link at a quarter rate (limit 35%)
     - 36.98% (19.170 of 51.845 mW)
     - 35.34%
   * - Core clock skew, slow (limit 0.6 ns)
     - 0.966 ns (typical 0.624, fast 0.440), ``u_link1.popped`` late against ``u_link2.first_data[63]``
     - 1.010 ns
   * - Clock-path slew, slow (limit 0.24 ns)
     - 0.297 ns at ``wire28962/A``, 7 pins over in func at the slow corner, 24 over all modes and corners
     - 0.491 ns, 4 pins over

Power at the typical corner with the SPEF of ``make finish``
(``make power-workloads``):

::

   workload   +test=workload   54087-88127   total 51.845  cells 16.355  SRAM 14.066  clock 21.424 mW
   idle       +test=idle       49303-83340   total  7.981  cells  1.986  SRAM  0.004  clock  5.991 mW
   one_link   +test=one_link   49487-84681   total 19.170  cells  6.982  SRAM  2.318  clock  9.871 mW
   bist_banks +test=bist       41535-128728  total 24.571  cells  4.389  SRAM 10.259  clock  9.923 mW
   bist_links +test=bist      128813-216007  total 20.777  cells  4.466  SRAM  6.075  clock 10.237 mW

What was not run
================

``signoff run --release``, ``make views`` and ``make views-read`` were not run
on R38. The margin trial of run R41 continued from R38's first ECO round and
passed sign-off's slack items; it is not part of R38.
