========================================================
R48 make signoff from a clean checkout of f20c641
========================================================

Run R48 is ``make signoff NUM_CORES=12`` in a fresh clone of f20c641, which
holds the ring node's synchronous clear of the held request and the link
drop-count gate that follows a synchronised parity flag. It started at 18:14
and ended at 00:01. The checkout moved on to e25f988 during the run (testbench,
documents and formal targets only), so the flow built f20c641 and sign-off ran
e25f988's testbench, with the ``ring_reset_edge`` run and the stopped link
clocks in the ``overflow`` run.

Flow
====

.. list-table::
   :header-rows: 1

   * - Point (ECO's own extraction, func mode)
     - Setup WNS, slow
     - Hold, slow and fast
     - Slew misses
   * - global routing after repair (flow report)
     - -0.079 ns
     - not read
     - not read
   * - as routed (19:34, 0 route violations)
     - -0.167 ns (TNS -0.396)
     - +0.029 and +0.017 ns
     - 55
   * - after round 1's reroute (3 clock nets split, 125 macro inputs and 321 limit pins listed, 19 hold buffers)
     - -0.199 ns
     - +0.058 and -0.012 ns
     - 3
   * - round 2 sized
     - +0.218 ns
     - +0.065 and +0.031 ns
     - 0
   * - after round 2's reroute (20:50)
     - +0.071 ns
     - +0.002 and +0.009 ns
     - 0

Sign-off
========

::

   PASS  electrical   28 of 28 items passed, 383 s
   PASS  slack        57 of 57 items passed, 388 s
   PASS  clocks       60 of 60 items passed, 799 s
   PASS  crossings    15 of 15 items passed, 202 s
   PASS  gatesim      24 of 24 items passed, 719 s
   PASS  drc          3 of 3 items passed, 4798 s
   SIGNOFF PASS malanga_tof: 30 passed; not applicable: frozen, rebuilt, levels, record

Setup +0.071 ns and hold +0.002 ns at the slow corner, hold +0.009 ns at the
fast corner, clock-pin slew 105.77 ps, IR drop 0.378%, power 48.67 mW, 54,788
placed cells at 56.6%, mutants 28 of 30 and 17 of 20 (the three new survivors
are in the held request's clear branch, proved by ``make
formal-held-request``). ``make signoff`` ended ``SIGN-OFF FAIL: power-workloads
clock-check``.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock check, sign-off SPEF
     - FAIL: core skew 0.920 ns slow (0.562 typical, 0.369 fast) against 0.6 ns;
       clock-path slew 0.196 ns worst, 0 of 12,397 pins over
   * - power workloads
     - FAIL: idle 15.30% of full load (limit 15%); one link 32.05%, BIST 46.87%
       and 38.92% pass
   * - gating share
     - 97.98% (6,215 of 6,343 flops)
   * - scan shift, four-state reset, TopMetal2, floorplan
     - pass

Idle power
==========

::

   workload   +test=workload   48.885 mW (cells 15.556, SRAM 14.066, clock 19.263)
   idle       +test=idle        5.332 mW (cells 0.870, SRAM 0.004, clock 4.457)
   idle standard-cell / full load    15.30% (limit 15%) FAIL

Against R47 (full load 49.807 mW, clock 20.196; idle 5.240 mW, clock 4.285)
the idle clock rose by 0.172 mW and the full-load clock fell by 0.933 mW, so
about two thirds of the move comes from the smaller full-load denominator. The
eight new drop parity synchroniser flops are ungated by design (128 registers
above the gates, 0.530 mW of clock pins), but placement put them beside the
counted value rather than beside their link's write-pointer synchroniser
(link 1's at x = 2,354 um, its link at 1,331 um; link 0's at 721 um, y = 741
um), and links 1 and 3 reach them through separate buffers (``wire28867``,
``wire28865``) on the ungated tree, whose 40 buffers above the ungated
registers draw 1.097 mW. Not yet tried: keeping each link's parity
synchroniser in its link's placement group so that it shares the ungated
leaves of the write-pointer synchroniser.
