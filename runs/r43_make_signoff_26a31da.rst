=================================================
R43 make signoff from a clean checkout of 26a31da
=================================================

Run R43 is ``make signoff NUM_CORES=14`` in a fresh clone of 26a31da (an empty
build folder), started at 10:16 and ended at 15:00. Beside it, trials at lower priority
used up to six threads (run R44). It is the first complete run with the gating of run R39, the
clock-tree steps of run R40 and the ECO's sizing margin of run R41. Its
placement equals run R42's (legalised HPWL 3,677,618 um in both), and so does
its global routing (55,540 cells).

The flow, stage by stage
========================

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures (the flow's own reports)
   * - synthesis to detailed placement
     - 10:41
     - not read
   * - clock tree with its repair
     - 10:52
     - setup +0.053 ns, hold +0.027 ns
   * - global routing with repair after it
     - 11:17
     - setup -0.080 ns, TNS -0.083 ns (run R42), no overflow, 55,540 cells
   * - detailed routing, antenna rounds, fill
     - 11:59
     - 0 violations
   * - ECO round 1
     - 12:34
     - 276 limit pins on 102 nets mended (65 drivers sized up, 37 buffered), 55 hold buffers, 314 nets changed
   * - ECO round 2
     - 13:09
     - sizing for setup, 49 limit pins on 14 nets mended, 19 hold buffers, 124 nets changed
   * - finish and GDS
     - 13:15
     - 55,715 standard cells, 56.8% of the core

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
     - -0.166 ns
     - -0.207 ns
     - +0.042 and +0.017 ns
     - 7
   * - round 2, repair's view (sized to the 0.3 ns margin)
     - +0.015 ns
     - 0
     - +0.051 and +0.030 ns
     - 0
   * - after round 2's reroute
     - -0.015 ns
     - -0.015 ns
     - +0.042 and +0.026 ns
     - 1

The sizing round did not reach its margin (it stopped at +0.015 ns in its own
view), and its reroute took 0.03 ns back. Sign-off's extraction read +0.031 ns
where the ECO's read -0.015 ns on the same database.

Sign-off
========

``signoff run signoff/malanga_tof.toml -D variant=base --record`` ended
SIGNOFF FAIL only through two pending rows that nothing fails under any more:
slack and clocks passed in every mode and corner, and sign-off asks to remove
their rows. Electrical stays open on one pin. DRC (5,478 s) and LVS (SRAMs as
black boxes) passed, as did the 26 other items.

::

   FAIL  slack        57 of 58 items passed, 461 s
           fail pending/*: nothing fails under the pending row malanga_tof:slack: remove the row
   FAIL  clocks       60 of 61 items passed, 928 s
           fail pending/*: nothing fails under the pending row malanga_tof:clocks: remove the row
   OPEN  electrical   25 of 28 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_table.gen_bank[3].u_sram.u_sram/A_DIN[55] 0.6059 ns (at most 0.5952)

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
     - pass, 14.58% (5.205 of 35.700 mW) against 15%
   * - one link at a quarter rate / full load
     - pass, 31.54% (15.694 of 49.765 mW) against 35%
   * - clock check, core clock skew (sign-off's SPEF)
     - fail, 1.092 ns slow, 0.656 ns typical, 0.457 ns fast, against 0.6 ns
   * - clock check, clock-path slew
     - fail, 0.263 ns at ``clkbuf_leaf_25_core_clk/A``, 7 pins in each mode at the slow corner

The skew pair at the slow corner is ``u_fifo.g_entry[9].word[13]`` (late)
against ``u_link3.u_write_pointer_sync.q[7]`` (early), as at global routing
in run R42, where the FIFO entries' subtrees were the latest and the
synchronisers outside every gate the earliest (run R44).

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - R38 (b035bf5)
     - R43 (26a31da)
   * - Setup, sign-off, slow
     - -0.084 ns on 1 endpoint
     - +0.031 ns
   * - Hold, sign-off
     - -0.001 ns (fast)
     - +0.026 ns (fast)
   * - Slew misses, sign-off
     - 6
     - 1
   * - Clock-pin slew, typical (150 ps)
     - 234.33 ps on 5 pins
     - 132.11 ps, none over
   * - Idle / one link, share of full load
     - 21.12% / 36.98%
     - 14.58% / 31.54%
   * - Full-load power (sign-off)
     - 51.61 mW
     - 49.54 mW
   * - Core clock skew, slow / typical / fast
     - 0.966 / 0.624 / 0.440 ns
     - 1.092 / 0.656 / 0.457 ns
   * - Clock-path slew, slow
     - 0.297 ns, 7 pins
     - 0.263 ns, 7 pins
   * - IR drop
     - 0.369%
     - 0.352%

The pending rows for slack, clocks, idle power and one-link power are removed.
With the new pending file, ``signoff run ... --only slack,clocks,electrical``
on R43's build (``--out build/signoff_r43_rows``) passed slack (57 of 57) and
clocks (60 of 60) and left electrical open on the same pin.
