=============================================================
R47 the ECO stage's new defaults on run R45's routed database
=============================================================

Run R47 takes main at f951ee9 (repeater split of long clock leaves on by
default at 0.22 ns, clock trim off, the macro-input margin finding every
listed pin through the timer, the repeater's net named ``clock_split_N_out``)
through the ECO stage, finish, the full sign-off run with ``--record`` and
every own check, at twelve threads, in the flow variant ``r47``. It starts
from run R45's routed database (``5_3_fillcell``, copied from R45's build
folder with its results, logs and objects): R43 and R45 gave the same figures
up to the ECO stage from clean checkouts of different commits, and nothing
before the ECO stage has changed since R45. It is therefore not a
``make signoff`` from a clean checkout. Started 03:48, ended 07:00; the
sign-off and own checks' part ended as ``FAILED: signoff clock-check``.

The ECO rounds
==============

.. list-table::
   :header-rows: 1

   * - Step
     - Figures (the ECO stage's own reports, func mode)
   * - round 1, as routed (R45's)
     - setup -0.098 ns, TNS -0.291 ns; hold -0.100 ns slow, -0.062 ns fast; 63 slew misses
   * - round 1, split
     - 4 nets split (history entries 2 and 5, ``clknet_3_4_0_core_clk``, ``clknet_3_1_0_core_clk``, worst 0.237 to 0.261 ns)
   * - round 1, limits and hold
     - 131 macro inputs over 0.55 ns listed (R45: 73 listed, 8 kept); 344 limit pins on 142 nets, 100 drivers sized up, 42 buffered; 110 hold buffers; then setup -0.255 ns (TNS -0.658 ns), hold +0.066 ns slow, +0.030 ns fast; 156 cells added, 510 nets rerouted
   * - round 1, its extraction
     - setup -0.123 ns, TNS -0.419 ns (R45 -0.101 ns); hold +0.027 ns slow, -0.005 ns fast; 2 slew misses. Worst setup paths: ``u_link1.show_second`` to ``u_link2.credits[2]`` (-0.118 ns), ``u_link1.bist_dout_low[2]`` to ``u_counters.pending[46]`` (-0.085 ns), ``out_ready`` to the FIFO's port gate (-0.059 ns)
   * - round 2
     - no split; 17 macro inputs listed, 61 limit pins on 21 nets (11 sized up, 10 buffered); sizing for setup -0.155 -> +0.027 ns (33 cells up); 20 hold buffers; 30 cells added, 41 resized, 146 nets rerouted
   * - round 2, its extraction
     - setup +0.006 ns; hold +0.073 ns slow, +0.024 ns fast; 0 slew, capacitance, fanout

Sign-off
========

``signoff run --record`` (in ``make signoff-run`` with ``VARIANT=r47``):
SIGNOFF FAIL, 28 passed, failed electrical and faults.

- electrical: every item passed; the check failed only because the pending
  row ``malanga_tof:electrical`` had nothing under it ("remove the row").
  Worst slew at the slow corner bank 3's ``A_MEN`` 0.578 ns against 0.595 ns.
- faults: an error of the run, not of a check: two of the own checks' fault
  entries name the ``base`` variant's ``1_2_yosys.v`` and ``3_3_place_gp.odb``,
  which the ``r47`` build did not have. With R47's own two files (byte for byte
  R45's) copied to the ``base`` folder and the row removed,
  ``signoff run --only electrical,faults`` gave 2 of 2 passed (electrical 29
  of 29, faults 3 of 3).
- setup +0.037 ns at the slow corner (func and BIST, ``out_ready`` to
  ``u_fifo.u_port_gate.u_gate/GATE``), shift +6.095 ns; hold +0.024 ns at the
  fast corner (FIFO entry ``SCD``), +0.073 ns slow, +0.053 ns typical.
- clocks 60 of 60: clock-pin slew 143.91 ps at the typical corner
  (``u_link1.gen_entry[0].entry_data[20]``), port skew 0.439 ns for core_clk.
- IR 0.340% VDD, 0.353% VSS; power 49.58 mW; DRC 3 of 3 (5,825 s), LVS 11 of
  11, routing 0 violations, antenna clean; 55,782 placed cells, 56.8%.

Own checks
==========

- Clock check with sign-off's SPEF: FAIL on core clock skew, 1.096 ns slow,
  0.668 ns typical, 0.461 ns fast (``u_fifo.g_entry[9].word[13]`` late against
  ``u_link3.u_write_pointer_sync.q[7]`` early at the slow corner). Clock-path
  slew passes in every mode and corner: at most 0.204 ns at the slow corner
  (``clkbuf_leaf_10_core_clk/A``), 0 of 13,498 pins over 0.24 ns (R45: 0.260 ns
  on 5 pins).
- Power workloads with the SPEF of finish, typical corner: full load
  49.807 mW, idle 5.240 mW, standard-cell idle share 14.65% (limit 15%); one
  link 15.720 mW, 31.56% (limit 35%); BIST bank pass 23.687 mW, link pass
  19.891 mW.
- Scan shift, four-state reset, gating share (98.09%), TopMetal2 and the
  floorplan check passed.

Decision
========

The electrical row and the clock-path slew row leave ``signoff/pending``.
The two fault entries now build, need and check the judged variant's files
(648a0db); on R47's build without the ``base`` copies,
``signoff run --only faults -D variant=r47`` passed 3 of 3 (the turned bank
gave ``FLOORPLAN CHECK FAIL``, the ungated FIFO ``GATING FAIL`` at 80.66%).
Core clock skew stays pending with R45's cause. What this run has not shown is
the same result from a clean checkout: the next ``make signoff`` of main gives
it.
