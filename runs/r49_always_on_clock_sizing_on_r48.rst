==================================================================
R49 always-on clock buffers sized in the ECO stage, on R48's route
==================================================================

Run R49 takes main through the ECO stage, finish, the full sign-off run with
``--record`` and every own check, at twelve threads. It starts from run R48's
routed database (``5_3_fillcell``, copied with R48's results, logs and objects):
nothing before the ECO stage has changed since f20c641, and the first round's
reading of that database as routed (setup -0.167 ns, TNS -0.396 ns, 55 slew
misses) is R48's, figure for figure. It is therefore not a ``make signoff``
from a clean checkout. Rounds 1 and 2 ran from e3e3872 (01:47 to 03:12), and
round 3, finish, sign-off and the own checks from f70152c (03:20 to 05:54, 30 December 2026).

Cause of the idle power miss
============================

R48's idle power was read again by cell (its netlist, SPEF and ``idle``
activity, typical corner): the 163 clock cells above the clock gates (155
buffers, 153 of them ``sg13g2_buf_16``, and 8 inverters) drew 4.24 of the 5.38
mW that the power session totals for idle, the buffers most often driving one to four gates or a few synchronisers. The
link 1 and link 3 drop parity synchronisers hang on ``wire28867`` (with four of
link 2's write-pointer flops) and ``wire28865``, 0.050 and 0.031 mW together with
their other loads; moving the flops beside their links would have shortened
two wires but kept both buffers (estimated at tens of microwatts) against the 0.105 mW that
15% needed. The tree's cell size was the larger term: in the same session,
every always-on ``sg13g2_buf_16`` replaced by ``sg13g2_buf_8`` lowered idle by
1.265 mW with a worst load slew of 0.254 ns at the slow corner; replaced only
where every load stays within 0.15 ns (130 of 155), by 1.036 mW in idle and
1.036 mW at full load, with setup +0.071 -> +0.083 ns and hold +0.002 ->
+0.015 ns slow, +0.009 -> +0.003 ns fast on R48's final database and SPEF.
``flow/clock_power.tcl`` does this in the ECO's first round (e3e3872).

Flow
====

.. list-table::
   :header-rows: 1

   * - Point (ECO's own extraction, func mode)
     - Setup WNS, slow
     - Hold, slow and fast
     - Slew misses
   * - as routed (R48's database)
     - -0.167 ns (TNS -0.396)
     - +0.029 and +0.017 ns
     - 55
   * - round 1, clock buffers sized (153 always-on buffers, 128 replaced, 23 kept)
     - -0.167 ns
     - +0.027 and +0.007 ns
     - 55
   * - round 1 after its reroute (3 clock nets split, 125 macro inputs and 321 limit pins listed, 62 cells added)
     - -0.158 ns
     - +0.010 and -0.032 ns
     - 7
   * - round 2 sized
     - +0.173 ns
     - +0.043 and +0.030 ns (after hold repair)
     - 0
   * - round 2 after its reroute
     - +0.130 ns
     - -0.011 and -0.001 ns
     - 0
   * - round 3, hold to 0.06 ns (84 cells added, 8 sized)
     - +0.130 ns
     - +0.142 and +0.060 ns
     - 0
   * - round 3 after its reroute
     - +0.153 ns
     - +0.085 and +0.020 ns
     - 0

Round 2's result went through finish and sign-off first: slack failed on one
endpoint, ``u_registers.table_wdata_hi[2]`` through ``place24863`` and
``place24862`` to bank 2's ``A_DIN[34]``, -0.011 ns at the slow corner and
-0.001 ns at the fast one in func and BIST (SRAM hold time 0.911 ns; round 2's
own estimate had +0.043 ns). That sign-off run was stopped, and the third
round (f70152c) mends hold to 0.06 ns and the limits only. On round 2's final
netlist ``make power-workloads`` gave idle 12.63% and one link 30.53%.

Sign-off
========

The third round's result, through finish, the full sign-off run with
``--record`` and the own checks (04:05 to 05:54)::

   PASS  electrical   28 of 28 items passed, 427 s
   PASS  slack        57 of 57 items passed, 434 s
   PASS  gatesim      24 of 24 items passed, 851 s
   PASS  clocks       60 of 60 items passed, 867 s
   PASS  crossings    15 of 15 items passed, 272 s
   PASS  power        8 of 8 items passed, 960 s
   PASS  mutants      2 of 2 items passed, 1045 s
   PASS  ir           2 of 2 items passed, 1159 s
   PASS  lvs          11 of 11 items passed, 1438 s
   PASS  drc          3 of 3 items passed, 5671 s
   SIGNOFF PASS malanga_tof: 30 passed; not applicable: frozen, rebuilt, levels, record

Setup +0.153 ns (func and BIST) and +6.632 ns (shift) at the slow corner;
hold +0.085 ns slow, +0.051 ns typical, +0.020 ns fast; clock-pin slew
102.31 ps; IR drop 0.360%; power 47.67 mW; 54,902 placed cells at 56.6%;
bench 20 of 20 with the ``overflow`` run's stopped link clocks; mutants 28 of
30 and 17 of 20 with the five survivors of R48 (Malanga-TOF surviving
mutations). The run's ``--record`` wrote its figures into the checkout in
which it ran, which was not kept; ``runs/signoff.csv`` holds the same 21
figures, taken from that run's ``report.json`` in the tool's number format.
The run ended ``SIGN-OFF FAIL: clock-check``.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock check, sign-off SPEF
     - FAIL: core skew 0.869 ns slow (0.534 typical, 0.374 fast) against 0.6 ns,
       bank 1's ``A_BIST_CLK`` late against ``u_compute.table_previous_tof[20]``
       early; clock-path slew 0.197 ns worst, 0 of 12,397 pins over
   * - power workloads
     - pass: idle 12.75% of full load (limit 15%), one link 30.61% (limit 35%),
       BIST banks 45.76% and links 37.64%
   * - gating share
     - 97.98% (6,215 of 6,343 flops, 148 gate cells)
   * - scan shift, four-state reset, TopMetal2, floorplan
     - pass

Power
=====

::

   workload   +test=workload   47.876 mW (cells 15.598, SRAM 14.066, clock 18.212)
   idle       +test=idle        4.314 mW (cells  0.904, SRAM  0.004, clock  3.406)
   one_link   +test=one_link   14.653 mW (cells  5.324, SRAM  2.318, clock  7.011)
   bist_banks +test=bist       21.909 mW (cells  3.814, SRAM 10.259, clock  7.835)
   bist_links +test=bist       18.020 mW (cells  3.872, SRAM  6.075, clock  8.073)
   idle standard-cell / full load    12.75% (limit 15%) PASS

Against R48 (idle 5.332 mW, clock 4.457; full load 48.885 mW, clock 19.263)
the idle clock fell by 1.051 mW and the full-load clock by 1.051 mW, as the
estimate on R48's database had it (1.036 mW each). The clock above the gates
in idle (``make power-workloads``'s table by cell class): buffers feeding
gates 1.757 mW (74 cells), buffers feeding ungated registers and SRAM clock
pins 0.766 mW (40 cells), other cells ahead of gates 0.295 mW and ahead of
registers 0.184 mW, delay buffers 0.143 mW, ungated register clock pins
0.528 mW, gate cells 0.232 mW.

