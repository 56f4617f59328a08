===========================================
R50 make signoff of 0ca84cc, clean checkout
===========================================

Run R50 is ``make signoff NUM_CORES=12`` in a fresh clone of 0ca84cc with an
empty build folder, from 14:59 to 20:01 on 30 December 2026. It ended ``SIGN-OFF FAIL: clock-check``. The flow before the ECO
stage is that of R48 (f20c641) and the ECO stage that of run R49 (f70152c,
with the always-on clock sizing of e3e3872); 0ca84cc changes the README only.

Repeat of R48 and R49
=====================

The databases of global placement and the clock tree (``3_3_place_gp.odb``,
``4_1_cts.odb``) have the same SHA-1 as R48's. From global routing on the
databases differ in their bytes, the run's folder being another, but every
figure read equals R48's up to the routed database and R49's after it: global
routing wire length 5,587,228 um and 436,888 vias; as routed -0.167 ns (TNS
-0.396 ns), 55 slew misses; 128 of 153 always-on buffers replaced, 23 kept;
the second round's reroute leaving hold -0.011 ns slow and -0.001 ns fast; the
third round's result setup +0.153 ns, hold +0.085 ns slow and +0.020 ns fast,
0 slew.

Sign-off
========

::

   PASS  electrical   28 of 28 items passed, 450 s
   PASS  slack        57 of 57 items passed, 460 s
   PASS  gatesim      24 of 24 items passed, 853 s
   PASS  clocks       60 of 60 items passed, 920 s
   PASS  crossings    15 of 15 items passed, 295 s
   PASS  power        8 of 8 items passed, 1031 s
   PASS  mutants      2 of 2 items passed, 1123 s
   PASS  ir           2 of 2 items passed, 1243 s
   PASS  lvs          11 of 11 items passed, 1608 s
   PASS  drc          3 of 3 items passed, 5485 s
   SIGNOFF PASS malanga_tof: 30 passed; not applicable: frozen, rebuilt, levels, record

Of the 160 figures of the run's ``report.json``, all but the RTL simulation's
time equal R49's, and the ``runs/signoff.csv`` that its ``--record`` wrote
equals the one committed with R49's figures.

Own checks
==========

The same as R49's, figure for figure: power workloads pass (idle 12.75%, one
link 30.61%, BIST banks 45.76% and links 37.64% of full load; full load 47.876
mW, idle 4.314 mW); gating 97.98% (6,215 of 6,343); scan shift, four-state
reset, TopMetal2 and floorplan pass; the clock check fails on core clock skew,
0.869 ns slow, 0.534 ns typical, 0.374 ns fast, with clock-path slew 0.197 ns
and no pin over.
