=================================================
R45 make signoff from a clean checkout of 0b45db9
=================================================

Run R45 is ``make signoff NUM_CORES=12`` in a fresh clone of 0b45db9 (an empty
build folder), started at 18:01 and ended at 22:35. Beside it, trials at lower
priority used up to six threads (run R46, and a CI run of a testbench branch at
two threads). It differs from run R43 only by the ECO's macro-input margin
(f16a8cd, ``ECO_MACRO_SLEW``), and its flow repeats R43's figures up to the
ECO stage (as routed: setup -0.098 ns, TNS -0.291 ns, hold -0.100 and
-0.062 ns, 63 slew misses, exactly R43's).

The flow, stage by stage
========================

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures (the flow's own reports)
   * - synthesis to detailed placement
     - 18:24
     - not read
   * - clock tree with its repair
     - 18:32
     - as R43
   * - global routing with repair after it
     - 18:50
     - as R43 (setup -0.080 ns, no overflow)
   * - detailed routing, antenna rounds, fill
     - 19:29
     - 0 violations
   * - ECO round 1
     - 20:07
     - 318 limit pins on 120 nets (82 drivers sized up, 38 buffered), 73 macro inputs over 0.55 ns listed, 57 hold buffers, 353 nets changed
   * - ECO round 2
     - 20:44
     - sizing for setup, 79 limit pins on 20 nets, 8 macro inputs over 0.55 ns listed, 10 hold buffers, 121 nets changed
   * - finish and GDS
     - 20:49
     - 55,719 standard cells, 56.8% of the core

The ECO stage on its own extraction of the functional mode:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS, slow
     - Setup TNS
     - Hold, slow and fast
     - Slew misses (library limits)
   * - as routed
     - -0.098 ns
     - -0.291 ns
     - -0.100 and -0.062 ns
     - 63
   * - after round 1's reroute
     - -0.101 ns
     - -0.160 ns
     - +0.048 and +0.022 ns
     - 6
   * - round 2 sized
     - +0.032 ns
     - 0
     - +0.048 and +0.031 ns
     - 0
   * - after round 2's reroute
     - -0.019 ns
     - -0.019 ns
     - +0.047 and +0.017 ns
     - 1

The sizing round reached +0.032 ns in its own view, and its reroute took
0.05 ns back. Sign-off's extraction read +0.023 ns where the ECO's read
-0.019 ns on the same database.

Sign-off
========

``signoff run signoff/malanga_tof.toml -D variant=base --record`` ended
SIGNOFF OPEN: 29 items passed, DRC (5,463 s) and LVS (SRAMs as black boxes)
among them, and electrical stays open on one pin, under its pending row.

::

   OPEN  electrical   25 of 28 items passed, 456 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_table.gen_bank[3].u_sram.u_sram/A_DIN[33] 0.6292 ns (at most 0.5952)
   PASS  slack        57 of 57 items passed, 461 s
   PASS  clocks       60 of 60 items passed, 839 s
   PASS  drc          3 of 3 items passed, 5463 s
   SIGNOFF OPEN malanga_tof (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, record

Setup is +0.023 ns at the slow corner in func and BIST (``out_ready`` to the
FIFO's port gate), hold +0.017 ns at the fast corner, clock-pin slew 130.41 ps
at the typical corner, IR drop 0.352% (VSS) and full-load power 49.54 mW.

The slew miss
=============

The macro-input margin of f16a8cd did not reach bank 3. ``A_DIN[33]`` is
driven by ``place25320`` (``sg13g2_buf_2``) 530 um away, and read 0.560 ns on
round 1's extraction, so round 2's listing at 0.55 ns named it (line 3,704 of
``5_5_eco2_limits.rpt.macro``). The step then looked each listed instance up in
the database by the timer's unescaped name (``u_table.gen_bank[3].u_sram.u_sram``),
where the name carries escaped brackets, and so kept only the 8 pins of link
SRAMs of 33 (``FLW-0166 ... 8``). Round 2's reroute took the pin to 0.629 ns.
Since 8e201b3 each listed pin is found through the timer; on round 1's result
with its extraction the listing keeps all 33, the 25 bank pins among them. Not
yet in a full run.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, four-state reset, TopMetal2, floorplan
     - pass
   * - gating share
     - pass, 98.09% (6,207 of 6,328 registers)
   * - idle standard-cell power / full load
     - pass, 14.57% (standard cells and clock network: 5.200 of 35.696 mW) against 15%
   * - one link at a quarter rate / full load
     - pass, 31.53% (15.690 of 49.762 mW) against 35%
   * - clock check, core clock skew (sign-off's SPEF)
     - fail, 1.088 ns slow, 0.649 ns typical, 0.454 ns fast, against 0.6 ns
   * - clock check, clock-path slew
     - fail, 0.260 ns at ``clkbuf_leaf_28_core_clk/A``, 5 pins in each mode at the slow corner, none at typical and fast

``make signoff`` ended ``SIGN-OFF FAIL: clock-check``. The skew pair at the
slow corner is the same as R43's (``u_fifo.g_entry[9].word[13]`` late against
``u_link3.u_write_pointer_sync.q[7]`` early).

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - R43 (26a31da)
     - R45 (0b45db9)
   * - Setup, sign-off, slow
     - +0.031 ns
     - +0.023 ns
   * - Hold, sign-off, fast
     - +0.026 ns
     - +0.017 ns
   * - Slew misses, sign-off
     - 1 (bank 3 ``A_DIN[55]``, 0.606 ns)
     - 1 (bank 3 ``A_DIN[33]``, 0.629 ns)
   * - Clock-pin slew, typical (150 ps)
     - 132.11 ps
     - 130.41 ps
   * - Idle / one link, share of full load
     - 14.58% / 31.54%
     - 14.57% / 31.53%
   * - Core clock skew, slow / typical / fast
     - 1.092 / 0.656 / 0.457 ns
     - 1.088 / 0.649 / 0.454 ns
   * - Clock-path slew, slow
     - 0.263 ns, 7 pins
     - 0.260 ns, 5 pins
   * - IR drop
     - 0.352%
     - 0.352%
   * - Standard cells
     - 55,715
     - 55,719
