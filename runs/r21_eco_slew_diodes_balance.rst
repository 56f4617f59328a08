====================================================================
R21 ECO on R15's routed database: data slew, diode nets, BIST clock
====================================================================

Run R21 took run R15's routed and filled database (a fresh copy for each try)
through the ECO stage (``make eco-route``, 14 threads) and ``make finish``, and
then through the full sign-off run with ``--record`` and every own check.

Cause found on R20
==================

Each of run R20's five worst setup paths (-2.036 to -1.114 ns, head compare
into ``u_link2.head_data``) ran through a ``sg13g2_nand3_1`` of link 2's
head-load mux driving a long net at 1.03 to 2.50 ns of transition: just inside
the standard cells' own limit at the slow corner (2.507 ns), which is what
``repair_design`` works to. On R15's database 1,024 signal nets had a load
slew above 0.8 ns, 665 above 1.0, 437 above 1.2 and 206 above 1.5 ns (sign-off's
slow SPEF). R20's remaining electrical misses (33 slew, 27 capacitance) were on
nets that the ECO kept whole because they carry an antenna diode: SRAM inputs
driven by ``sg13g2_buf_1`` and ``sg13g2_o21ai_1``, BIST read-back registers.

Changes, by commit
==================

- f1530e6: the ECO's ``repair_design`` works to a data transition of 0.8 ns
  (``ECO_DATA_SLEW``), in its own session only; sign-off judges the
  constraints' limits.
- 6263b63, 4c775a4: nets with diodes are repaired too; afterwards each diode
  joins the net of the pin that it guards (the nearest other input of its net
  before repair), and a repair buffer left without loads goes.
- cab5a31: ``balance_joined_gates`` adds buffers behind a clock gate that was
  joined to the tree after the tree was built, until its load's arrival
  reaches its siblings' mean (also after the tree in ``clock.tcl``);
  ``split_slow_clock_leaves`` gives a clock net with slow loads a copy of its
  driver; the incremental global route is held to 5 congestion rounds with the
  overflow allowed, and guides that the antenna rounds mark congested are
  written again unmarked before each detailed route.
- 50522b9: the split only with ``ECO_CLOCK_SPLIT=1`` (see the tries below).
- 7483c76: the congestion allowance is set again before each antenna round,
  and a round that stops ends the rounds before one more detailed route.

Tries that were stopped
=======================

.. list-table::
   :header-rows: 1

   * - Try (variant), commit
     - What it showed
   * - r22, f1530e6 (slew only)
     - repair found 901 slew violations, resized 623 cells and added 624
       buffers; the estimate after repair read setup -1.039 ns and 23 slew,
       2 capacitance misses. Stopped for the diode change.
   * - r23, 6263b63 (with the diode nets)
     - estimate after repair: 7 slew, 0 capacitance misses; 12 diodes
       rejoined, 1 buffer removed. The incremental global route of the 2,989
       changed nets (default 50 congestion rounds) was still in maze routing
       after 53 minutes; stopped.
   * - ``make signoff`` from a clean checkout of 4c775a4
     - started as the release run, stopped in global routing once try r23
       showed that its ECO stage could not end in the time left.
   * - r24 (with the clock balance and split)
     - stopped at the same global route, for the bound on its rounds.
   * - r25, first run of cab5a31
     - bounded global route: 295 overflows left, detailed route at 0
       violations; the first antenna round then stopped the router
       (DRT-0352, congested guides). Stopped and fixed in cab5a31.
   * - r25, cab5a31
     - routed clean (antenna rounds of 126, 1 and 0 violations). Setup
       -1.241 ns, but hold -1.325 ns slow and -0.441 ns fast, 104 endpoints
       (flow extraction): the split of ``u_link2.link_unit_clk`` had put a
       second load 700 um away on a clock gate's own output
       (``sg13g2_slgcp_1``, 294 fF, 1.35 ns, 1.85 ns slew), and the splits of
       two-load nets moved half of fifo entry 12's registers' clock. The ECO's
       hold repair, which times new nets from placement, saw none of it
       (+0.041 ns). The split is off by default since 50522b9.
   * - r26, 50522b9
     - the first antenna round stopped the stage (GRT-0232, routing
       congestion too high) after about 35 minutes.

The run (variant r27, 7483c76)
==============================

The stage's own lines:

::

   [INFO FLW-0152] Joined gate u_table.gen_bank\[0\].u_bist_clock_gate.u_gate: u_table.gen_bank\[0\].u_sram.u_sram/A_BIST_CLK from 1.494 to 2.513 ns with 8 buffers, the other 3 pins' mean 2.456 ns.
   [INFO FLW-0149] Antenna diodes joined to their guarded pin's new net: 12; buffers left without loads and removed: 1.
   [INFO FLW-0145] ECO cells: 795 added, 645 resized or moved, 0 removed.
   [INFO FLW-0146] ECO nets: 3010 changed, all signal wires to route again from their guides.
   [WARNING FLW-0154] Antenna round 1 stopped: GRT-0232
   CLOSURE eco func slow setup WNS -1.172 ns TNS -70.599 ns
   CLOSURE eco func slow hold WNS -0.231 ns TNS -0.342 ns
   CLOSURE eco func fast hold WNS -0.123 ns TNS -0.195 ns
   CLOSURE eco func slew 20 capacitance 1 fanout 0

The first antenna round (235 diodes) stopped in its incremental global route
(GRT-0232, routing congestion too high) although the allowance had been set
again; the try before it (r26, same code without the catch) had stopped the
stage there. The detailed route after it reached 0 violations and
``check_antennas`` found none, but the 117 nets of the stopped round were left
without guides and therefore without wires. The database is not a valid
layout. The stage now fails on any signal net with
loads and no wire (FLW-0155; it reports 117 on this database and 0 on R20's).

Sign-off without DRC and the RTL-level checks
---------------------------------------------

``signoff run ... -D variant=r27 --only`` (every group that R20's partial run
had, ``--out build/signoff_r27p``). A full run with ``--record`` was started
beside it and stopped by hand once the open nets were seen, so
``runs/signoff.csv`` has no row for R21. The same stop also ended
sign-off's gate-level runs (``ring_table`` and ``bist``, "the bench exited
with -15") and its power and IR runs of the partial run: those three items
are not results.

.. list-table::
   :header-rows: 1

   * - Check
     - R20
     - R21 (variant r27)
   * - setup, func and bist, slow
     - -2.036 ns, 161 endpoints, TNS -69.29 ns
     - -1.172 ns (``u_link1.head_data[18]`` to ``u_link2.head_data[5]``),
       158 endpoints, TNS -70.6 ns
   * - hold
     - met in every mode and corner
     - -0.231 ns slow, -0.156 ns typical, -0.123 ns fast, 2 to 3 endpoints
       (``u_registers.table_wdata_lo[16]`` into bank 0's ``A_DIN[16]``)
   * - electrical, func, slow
     - 33 slew, 27 capacitance
     - 20 slew (worst 0.754 ns at bank 2's ``A_ADDR[4]`` against 0.595 ns),
       1 capacitance (666.5 fF against 600 fF); typical and fast 2 slew
   * - clock-pin slew, typical
     - 386.78 ps, 26 pins
     - 330.06 ps at ``u_link2.link_overflow``, 32 of 6,274 pins
   * - antenna
     - fail (one ratio of 208.24)
     - pass
   * - routing, parasitics
     - routing failed on minimum-area markers (patches dropped)
     - fail: 117 of 49,874 signal nets open (no wires), parasitics missing
       on the same 117
   * - structure, equivalence, crossings, grid, macros, placement, rtl
     - pass
     - pass
   * - gate-level runs, power, IR
     - pass
     - not results (stopped by hand, see above)

Own checks on R21's final netlist and GDS: ``make scan-shift``,
``make xprop-netlist``, ``make topmetal2`` and ``make check-floorplan`` pass;
``make gating`` 95.31%. ``make clock-check`` with the partial run's SPEF:
core clock skew 0.959 ns slow, 0.681 ns typical, 0.512 ns fast (R20 1.433 ns
slow, set by bank 0's unbalanced BIST clock; R18 0.947 ns), clock-path slew up
to 0.399 ns at ``clkbuf_leaf_28_core_clk/A``, 33 of 12,348 pins over 0.24 ns
(R20 0.462 ns, 35 pins). ``make power-workloads`` and ``make views`` were
stopped with the full run and not repeated.

What it decided
===============

- The data-slew repair is the right lever for the head compare's setup:
  -2.097 ns as routed to -1.172 ns, the paths no longer through slow nets.
  The rest is the loop's depth and wire (see the README's open items).
- Repairing the diode nets with the diodes joined again took the electrical
  misses from 33 slew and 27 capacitance (R20) to 20 and 1.
- The balanced BIST clock gate took core skew from 1.433 to 0.959 ns; the
  remaining skew is the tree's own (R18 0.947 ns with the pin unconnected).
- The ECO stage cannot yet route about 3,000 changed nets: the incremental
  global route does not converge in 50 rounds, and with its overflow allowed
  the antenna rounds stop on congestion (r26, r27) or mark guides congested
  (r25). R20, with 165 changed nets, remains the latest complete database.
- The clock-leaf split stays off: it loaded a clock gate's output and moved
  registers' clocks that hold repair did not see (try r25).

After R21: the size of the repair set
=====================================

Two more copies of R15's database went through the ECO stage of 4265d2a with
the incremental global route's default 50 rounds, only as far as global
routing:

.. list-table::
   :header-rows: 1

   * - ``ECO_DATA_SLEW`` (variant)
     - Repair
     - Changed nets
     - Setup estimate after repair
     - Incremental global route
   * - 0.8 ns (R21)
     - 978 slew violations; 706 buffers, 648 resized
     - 3,010
     - -1.039 ns
     - not converged after 53 minutes (try r23)
   * - 1.0 ns (r29)
     - 639 slew violations; 421 buffers, 407 resized
     - 2,070
     - -1.039 ns, 9 slew misses
     - 0 overflow, about ten minutes
   * - 1.5 ns (r28)
     - 212 slew violations; 105 buffers, 102 resized
     - 738
     - -1.264 ns, 13 slew misses
     - 0 overflow (stopped after it)

The stage's defaults became 1.0 ns and 50 rounds (799f9ff). Variant r29 went
on into detailed routing and reached 0 violations (16,804 after the first
pass; 22.5 minutes at 7 threads). It then stopped before its antenna rounds
with a Tcl error (STA-0341, incomplete command at end of file): the stage's
script had been edited for 799f9ff while the run was reading it. It was not
run again, so the 1.0 ns setting has no routed result yet.
