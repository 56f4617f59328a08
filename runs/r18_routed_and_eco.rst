================================================================
R18 R15 routed, signed off as routed, and the full-reroute ECO
================================================================

Run R18 took run R15's database after the repair on global routes (the flow as
of commit 34bf783: single-level gating, delays behind the gates,
fitted RC) through detailed routing (10 threads, 40 minutes, 0 violations after
the 0th to 4th passes), fill and ``make finish`` (flow variant ``r15``), and then
through ``signoff run --record`` (``build/signoff_r15``, 92 minutes). A copy
(variant ``r18``) went through the ECO stage as committed then, which routed
every signal net again.

Sign-off of R15 as routed
=========================

::

   SIGNOFF FAIL malanga_tof (not signed off): 21 passed; failed: gatesim, equiv,
   rtl, structure, crossings, constrained, record; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - R07 (before the clock and flow changes)
     - R15 routed
   * - Setup, func, slow
     - -4.996 ns (646 endpoints)
     - -2.097 ns, ``u_link3.head_data[4]`` to ``u_link2.head_data[10]`` (the head
       compare), 218 of 14,067 endpoints, TNS -82.99 ns
   * - Hold, fast
     - -0.101 ns (slow -0.216 ns)
     - -0.065 ns, ``u_fifo.out_data[40]`` to a scan data pin of the output
       FIFO, 14 endpoints; slow corner met
   * - Electrical, func, slow
     - 480 slew, 135 capacitance, 25 fanout
     - 48 slew (worst 4.114 ns at ``_36199_/B1``), 34 capacitance (worst
       614.4 fF), no fanout miss
   * - Clock-pin slew, typical
     - 321.5 ps, 106 of 6,274 pins
     - 339.67 ps at ``u_link2.link_overflow``, 26 of 6,274 pins
   * - DRC, LVS, routing, antennas, IR drop
     - pass
     - pass
   * - Full-load power (sign-off's own power check)
     - not recorded
     - 53.863 mW

The structure, equivalence (against the synthesised netlist and against the
RTL), gate-level BIST and constrained-endpoint failures have one cause: the
clock input of ``u_table.gen_bank[0].u_bist_clock_gate.u_gate`` is
unconnected, so bank 0's BIST port clock never runs (BIST status 0x6 after
BIST). The netlist before the tree had it on ``core_clk``; the tree builder
(CTS-0011: "Clock net core_clk for macros has 123 sinks") counted the gate,
whose only load is the SRAM's BIST clock pin, among the macro sinks and lost its
connection. R17's tree lost two (banks 0 and 3). Since 7e966ca the flow joins
such a pin to the nearest ungated net of its clock after the tree and in the ECO
stage (``clock_pins.tcl``, FLW-0147). The crossings failure was a sign-off
entry that named ``u_mbist.busy`` where synthesis now keeps
``u_mbist.bist_hold`` apart (fixed in cc2c16f; ``--only crossings`` on this
database passes). The record failure is the pending row for ``runs/signoff.csv``,
which this run wrote.

The ECO stage with a full reroute (variant r18)
===============================================

The ECO stage read the routed database and extracted it: -2.097 ns setup (TNS
-82.99 ns) and -0.065 ns hold, equal to sign-off's to the picosecond. Its first
try stopped in the setup repair with ``[ERROR GRT-0703] No segment was found in
the routing that connects to the pin position``: incremental global routing
was open while repair moved pins. Without it, the repair ran 300 setup
iterations and the hold repair, then every signal net was routed again from a
new global route:

.. list-table::
   :header-rows: 1

   * - Figure (func, flow's extraction, equal to sign-off's on this database)
     - As routed
     - After the repair (repair's own view)
     - After the full reroute
   * - Setup WNS / TNS, slow
     - -2.097 / -82.99 ns
     - -1.787 / -1,157.4 ns
     - -3.146 / -2,295.5 ns
   * - Hold WNS, slow / fast
     - +0.036 / -0.065 ns
     - +0.036 / +0.030 ns
     - -0.454 / -0.408 ns
   * - Slew / capacitance misses
     - 49 / 34
     - 38 / 26
     - 74 / 32

Detailed routing after the ECO converged (0 violations, three antenna rounds:
243, 7 and 0), but timing came out far worse than as routed. The repair's own
view already counted -548 ns of total slack at its first iteration against
-83 ns extracted, because it estimates the nets that it touches from placement;
and the full reroute gave every net, clock nets included, a new global route,
which moved the tree's wires and lost hold at both corners. The ECO stage now
keeps the wires of untouched nets, leaves setup repair out unless
``ECO_SETUP=1``, and routes only the changed nets (run R20).
