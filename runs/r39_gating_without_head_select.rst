========================================
R39 gating without the head-queue select
========================================

Run R37's gating came out of main again because its head-queue select put the
entry count on the merge's one-cycle compare, and setup at global routing read
-1.452 ns from ``u_link2.stored[1]``. Run R39 brings the same gates and masks
back with the select in another form, and takes the RTL through the flow to
global routing.

The change
==========

The pointer, drop and control gates, the FIFO entries left alone on a bypass,
the masks on the link and marker data, the gate assertions, ``make
formal-gating``, the head-queue invariants and the crossings entries are
R37's, taken over as they were. Only the head queue differs.

R37 chose the shown entry with ``(popped & (stored > 3'd1)) ? second_data :
first_data``. Here one more flop, ``show_second``, is loaded with the pop:

::

   show_second <= head_pop & second_next;        // cleared on reset and flush
   second_next  = (kept > 3'd1) | ((kept == 3'd1) & queue_write);
   head_data    = show_second ? second_data : first_data;

``second_next`` is the next value of ``stored > 3'd1``, so ``show_second``
equals ``popped & (stored > 3'd1)`` in every cycle, and a new assertion in the
link ingress checks that. The select of ``head_data`` is again a single flop,
as main's ``popped`` is, and ``stored`` no longer reaches the merge's compare.
The added AND sits behind ``head_pop`` at the flop's input, in a path that is
shorter than the one from ``head_pop`` into ``credits``. The first entry still
stays in view after a lone event leaves, so the one-link benefit is kept. The
head gate opens on ``first_load | second_load``, and ``first_load`` now takes
``show_second`` in place of the compare, so the enable still comes from flops.

Verification
============

* ``signoff run signoff/malanga_tof.toml -j 2 --only lock,design,bench,coverage,mutants --out build/check_1``
  (19 min): bench 19 of 19, coverage 99.35% of lines and 97.53% of branches,
  mutants 29 of 30 and 19 of 20. The survivors are bank 2's gate reset input
  stuck at 1 and a BIST address bit, two of main's three.
* ``make xprop-rtl`` passes (0 unknown after reset, 2 of 2 ring answers).
* ``make formal-head-queue`` passes with the new invariant (cover 11 s,
  k-induction 135 s, BMC to cycle 18 478 s, sixth credit fails at cycle 15).
  By hand, ``show_second`` inverted in the select fails the BMC at cycle 11.
* ``make formal-window-check`` passes (42 s), ``make formal-gating`` passes
  with its fault variants failing at cycles 4 and 5 (46 s), and ``make
  formal-marker-take`` passes (k-induction 1,113 s, BMC 771 s, fault at
  cycle 5; 32 min in all beside the flow).
* The gate assertions of R37 stay in the link ingress, and no bench run fires
  them or the new one.
* ``signoff run --only crossings`` on the tree database, with a copy of the
  configuration under ``build/`` that points at it: 14 of 14 items (202 s),
  40 + 16 + 40 crossings through the write-pointer, drop-count and
  read-pointer synchronisers, as in R37.
* ``make gating`` on the synthesised netlist: 6,207 of 6,328 flops behind a
  gate (98.09%), 148 gate cells.

Power at the tree
=================

The RTL of 2edfa2a went from synthesis to global routing in one flow run
(``make grt NUM_CORES=2``, 1 h 26 min beside other jobs). The netlist was
written from a copy of ``4_cts.odb``, and ``make power-workloads`` ran on
netlist and database (placement parasitics, typical corner) with
``POWER_JOBS=2``, as in R37. These are estimates. The first two columns are
R37's.

.. list-table::
   :header-rows: 1

   * - Figure
     - c6e5d97 (main's RTL)
     - 57af927 (R37)
     - 2edfa2a (R39)
   * - Cells after synthesis (macros included)
     - 42,472
     - 43,485
     - 43,559
   * - Flops outside every gate, clock gates
     - 293, 139
     - 121, 148
     - 121, 148
   * - Full load (mW)
     - 46.998
     - 44.975
     - 45.493
   * - Idle (mW)
     - 6.129
     - 3.916
     - 4.001
   * - One link (mW)
     - 16.620
     - 13.546
     - 13.754
   * - Idle standard-cell power / full load's (limit 15%)
     - 18.60%
     - 12.66%
     - 12.72%
   * - One link / full load (limit 35%)
     - 35.36%
     - 30.12%
     - 30.23%
   * - BIST bank pass, link pass (mW)
     - 22.041, 18.238
     - 21.404, 17.564
     - 21.728, 17.885
   * - Setup and hold after the tree's repair (flow)
     - +0.011 ns, +0.013 ns
     - -0.144 ns, +0.033 ns
     - +0.053 ns, +0.027 ns

From ``build/power/gate_4_cts_estimate``:

::

   workload   total mW  cells mW  SRAM mW  clock mW
   workload     45.493    15.264   14.066    16.164
   idle          4.001     1.032    0.004     2.965
   one_link     13.754     5.278    2.318     6.159
   idle standard-cell / full load    12.72% (limit 15%) PASS (estimate)
   one link total / full load        30.23% (limit 35%) PASS (estimate)

Both shares stay within 0.11 points of R37's. In idle the clock group fell by
0.19 mW and the cells outside it rose by 0.27 mW. An instance split of both
idle runs puts the rise in the tree run's hold buffers. This netlist has 1,035
of them (R37's 784), and the 113 that draw power in idle sit on input ports
ahead of the masks, whose data the idle workload keeps changing:
``link3_data`` (49), ``pulse_time`` (48) and ``pulse_id`` (16), 0.244 mW in
all against 0.000 mW for R37's hold buffers. The head queue's own flops make
no visible part of the difference.

Setup at global routing
=======================

Global routing ended without overflow (cells 55,588, 2,738,778 um2, 57%).
The flow's report reads -0.03 ns, TNS -0.03 ns (R36: -0.02 ns). The functional
constraints on the global routes (``estimate_parasitics -global_routing``,
slow liberty files, ``constraints/func.sdc``) read -0.144 ns, TNS -0.35 ns
on 6 endpoints (R36: -0.05 ns, TNS -0.07 ns; R37's gating: -1.452 ns, TNS
-76.2 ns). The 20 worst endpoints all start at ``u_link1.show_second``:

::

   -0.144 u_merge.ev_pixel[5]     -0.108 u_merge.ev_pixel[4]
   -0.048 u_link2.credits[2]      -0.042 u_link2.credits[1]
   -0.010 u_merge.credit[4]       -0.001 u_merge.ev_time[46]
   +0.004 u_merge.ev_pixel[12]    +0.010 u_link2.credits[0]
   +0.021 u_link0.credits[2]      +0.023 u_merge.ev_time[5]
   +0.023 u_merge.ev_time[3]      +0.023 u_merge.ev_time[4]
   +0.030 u_merge.ev_pixel[15]    +0.032 u_merge.ev_pixel[9]
   +0.038 u_merge.ev_time[45]     +0.044 u_merge.ev_time[43]
   +0.059 u_merge.ev_time[44]     +0.074 u_merge.ev_pixel[3]
   +0.075 u_merge.ev_pixel[1]     +0.080 u_merge.ev_pixel[11]

This is the same path as main's worst head path in R36 (``u_link0.popped``
to ``u_merge.ev_pixel[0]``, -0.023 ns), started by the flop that now drives
the select. Read the same way on R36's global-route database, the select's
buffer tree takes 1.58 ns there and 1.29 ns here, and the rest of the path,
through the 2:1 select and the merge's compare, takes 5.35 ns there and
5.76 ns here. Its last stage here is a ``sg13g2_nand4_1`` into
``ev_pixel[5]`` (0.45 ns at 0.48 ns slew). The queue count no longer appears
on any failing path.

Not run
=======

Detailed routing, the ECO stage, extraction and sign-off were not run, so no
routed or SPEF power exists for the gated RTL and the pending rows keep R32's
figures. The gate-level runs, equivalence, ``make scan-shift`` and ``make
xprop-netlist`` were not repeated on this tree netlist. The failing paths at
global routing were left to the flow's later repair stages.
