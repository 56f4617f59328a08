===============================================================
R20 ECO on R15's routed database: limits, hold, the BIST clock
===============================================================

Run R20 took run R15's routed and filled database (a copy, flow variant ``r20``)
through the ECO stage of commit 8acf57d (``make eco-route``, 14 threads, 46 minutes)
and ``make finish``. The stage joined the unconnected clock input of bank 0's
BIST clock gate to the ungated tree, repaired electrical limits and hold
against the extracted parasitics (setup repair off), and routed every signal
net again in detail from its kept guide (the changed nets from new incremental
global routes):

::

   [INFO FLW-0147] Floating clock-gate input u_table.gen_bank\[0\].u_bist_clock_gate.u_gate/CLK joined to clknet_leaf_7_core_clk (core_clk), driver 329.9 um away.
   [INFO RSZ-0038] Inserted 8 buffers in 35 nets.
   [INFO RSZ-0032] Inserted 73 hold buffers.
   [INFO FLW-0145] ECO cells: 81 added, 1 resized or moved, 0 removed.
   [INFO FLW-0146] ECO nets: 165 changed, all signal wires to route again from their guides.

Detailed routing went from 17,154 violations after the first pass to 0 after
the seventh; three antenna rounds (26, 2 and 1 violations) each took another
short reroute, and one antenna violation was left (``net23078`` at
``_46835_/A2``, OpenROAD's check).

.. list-table::
   :header-rows: 1

   * - Figure (func; the flow's extraction, which equalled sign-off's to the
       picosecond on R15's database, run R18)
     - R15 as routed
     - R20 after the ECO
   * - Setup WNS / TNS, slow
     - -2.097 / -82.99 ns
     - -2.036 / -69.28 ns
   * - Hold WNS, slow / fast
     - +0.036 / -0.065 ns
     - +0.022 / +0.010 ns
   * - Slew / capacitance / fanout misses
     - 49 / 34 / 0
     - 34 / 27 / 0

Two earlier tries of this stage on the same database failed at the router and
were stopped: with only the changed nets cleared, kept wires to off-grid SRAM
and block pins stopped it (DRT-1010, "Unsupported non-orthogonal wire", at
``y = 359.23`` on link 3's SRAM pins and on ``scan_out[13]``); with the SRAM and
block-pin nets cleared too, the kept wires left 611,484 violations after the
first pass and 603,707 after the second. Keeping every guide and clearing every
wire converged, as in run R16, and unlike run R18 (new global routes for all
nets) it kept the tree's wires where they were: hold is met at both corners.

Sign-off and own checks on R20
==============================

Sign-off ran on R20's database without the design-rule check and the RTL-level
checks (bench, coverage, mutants), because the full run (92 minutes on R15)
would not have ended in the time left before this record (``signoff run --only ... --out
build/signoff_r20``):

::

   SIGNOFF FAIL malanga_tof (not signed off): 20 passed; failed: routing, antenna,
   goals; open: slack, clocks, electrical; not run: bench, coverage, mutants,
   frozen, drc, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Check
     - R18 (R15 as routed)
     - R20
   * - structure, equivalence (netlist and RTL), gate-level runs with BIST,
       constrained endpoints
     - fail (the unconnected BIST clock gate input)
     - pass (gate-level 20 of 20)
   * - crossings
     - fail (entry named ``u_mbist.busy``)
     - pass
   * - setup, func and bist, slow
     - -2.097 ns, 218 endpoints, TNS -82.99 ns
     - -2.036 ns, 161 endpoints, TNS -69.29 ns
   * - hold
     - -0.065 ns fast, 14 endpoints
     - met in every mode and corner
   * - electrical, func, slow
     - 48 slew, 34 capacitance
     - 33 slew (worst 0.894 ns at link 3's SRAM address pins), 27 capacitance
   * - clock-pin slew, typical
     - 339.67 ps, 26 pins
     - 386.78 ps, 26 pins
   * - routing
     - pass
     - fail: 7,916 Metal2, 1,261 Metal3, 584 Metal4 minimum-area, 9 Metal2
       spacing and 1 notch markers
   * - antenna
     - pass
     - fail: ``net23078`` on Metal2, ratio 208.24 against 200
   * - LVS, IR drop
     - pass
     - pass (0.35% VDD, 0.38% VSS at 53.9 mW)
   * - goals
     - pass
     - error: the bench figures were not measured (bench not run)

Sign-off notes of the routing check: "no wire has a patch: extract_parasitics
drops them, so write the database and the DEF before it". The ECO stage wrote
5_4_eco.odb after its final extraction; since 1552b6e it writes it before.
The antenna ratio is left after the stage's three antenna rounds.

Own checks on R20's final netlist and GDS: ``make xprop-netlist`` passes
(18,001 samples, no unknown), ``make scan-shift`` passes (16 chains),
``make gating`` 95.31% (5,980 of 6,274; on R18's netlist it stopped with an
STA error on the unconnected gate input), ``make topmetal2`` and ``make
check-floorplan`` pass. ``make clock-check`` with sign-off's SPEF: core
skew 1.433 ns at the slow corner, the earliest pin being bank 0's SRAM BIST
clock that the ECO joined to a leaf net without balancing (R18, with it
unconnected: 0.947 ns); clock-path slew up to 0.462 ns, 35 pins over 0.24 ns.
``make power-workloads`` (typical corner, SPEF of ``make finish``): full load
54.169 mW, idle standard-cell share 20.41% (limit 15%), one link 33.19%
(limit 35%), BIST bank pass 24.743 mW and link pass 20.853 mW. ``make views``
and ``make views-read`` built and read every view of R20; every comparison
matched (outputs within 0.045 ns).
