============================================================
R36 data transition limit, Metal5 adjustment and ECO mending
============================================================

Run R36 takes the RTL of c6e5d97 through the flow with three changes, in a
build folder of its own. Main holds the same changes as 735faa7, 636ec18 and
e9ff1b3 (the run set ``ECO_REPAIR_DESIGN=0``, the default since f43ecc3):

* The flow's constraints repair data nets to 1.0 ns of transition at the slow
  corner. Run R33b had left the capture register of a link's SRAM driving
  0.287 pF at 1.80 ns and a ``sg13g2_buf_1`` after it 0.304 pF at 1.71 ns,
  inside the library's 2.507 ns limit, so that no repair before the ECO stage
  looked at them; the two took 3.3 ns of the window check's path. The same
  limit already held inside the ECO stage.
* The global router's Metal5 adjustment of 0.10 (run R34).
* The ECO round mends only what its extraction shows (run R35). The session's
  time allowed one round; the stage runs two by default.

It ran 4 threads to global routing and 10 for detailed routing, then 7 for the
ECO round and 14 to finish, beside other jobs. Finish was followed by
sign-off's items without ``drc`` and ``mutants`` (``signoff run --only``, not
the release run) and by the own checks.

Flow
====

.. list-table::
   :header-rows: 1

   * - Figure (func, slow)
     - R33b (b3215e6, flow of b279df1)
     - R36
   * - Repair at placement
     - 393 buffers, 63 cells resized
     - 553 buffers, 414 cells resized
   * - Setup after the tree's repair (flow report)
     - -0.507 ns
     - +0.042 ns (repair 32 s against 281 s)
   * - Setup at global routing, flow report
     - -0.700 ns, TNS -5.20 ns
     - -0.02 ns, TNS -0.07 ns
   * - Setup at global routing, functional constraints, own read
     - -0.24 ns, TNS -0.62 ns, 5 endpoints
     - -0.05 ns, TNS -0.07 ns, 2 endpoints
   * - Cells and area at global routing
     - 52,805, 2,709,910 um2 (56%)
     - 54,732, 2,730,777 um2 (57%)
   * - Detailed routing
     - 0 violations
     - 0 violations (2,474 s with its antenna rounds)
   * - As routed, ECO's extraction
     - -0.422 ns, TNS -5.44 ns
     - -0.136 ns, TNS -0.429 ns, 4 endpoints
   * - Hold as routed, slow and fast
     - +0.006 and -0.026 ns
     - -0.026 and -0.013 ns
   * - Slew and capacitance misses as routed (library limits)
     - 42 and 33
     - 59 and 0
   * - After one ECO round (124 nets mended, 126 cells added)
     - not run
     - -0.211 ns, TNS -0.606 ns; hold +0.025 and -0.071 ns; 2 slew misses

The four endpoints left as routed are bank 3's ``A_REN`` from
``u_merge.ev_pixel[14]`` (-0.136 ns) and the pulse lookup from
``u_merge.ev_time[21]`` (``lk_pulse[45]`` -0.123 ns, ``lk_pulse[46]``,
``lk_prev[2]``). The window check, the capture-to-head path and the link
credit counters no longer fail.

The ECO round's reroute of every signal net from its guide moved setup by
-0.075 ns and fast hold from -0.013 to -0.071 ns (bank 1's ``A_DIN[48]`` and
``[49]`` from ``u_registers.table_wdata_hi``, where the SRAM's hold time is
0.361 ns), although its repair had estimated +0.030 ns. A second round reads
that extraction and repairs it; it was not run.

Sign-off items
==============

Sign-off's items other than ``drc`` and ``mutants`` ran on the final database
(``signoff run --only``, 11 cores, 23 minutes): 25 passed and slack, clocks and
electrical are open. This is not the release run, and ``--record`` was not
given.

.. list-table::
   :header-rows: 1

   * - Item
     - R32 (make signoff of b279df1)
     - R36
   * - Setup, func and BIST, slow
     - -0.646 ns, 648 of 14,147 endpoints, TNS -116.7 ns
     - -0.211 ns, 4 of 14,243 endpoints, TNS -0.606 ns (``lk_pulse[45]`` from ``ev_time[21]``)
   * - Hold, fast and typical
     - -0.006 ns (1 endpoint) and met
     - -0.071 ns (3 endpoints) and -0.029 ns (2), bank 1's ``A_DIN[48]``
   * - Electrical, slow
     - 2 slew, ``scan_out[11]`` without a buffer
     - 2 slew (link 0's low buffer ``A_DIN[23]`` 0.644 ns, bank 1's ``A_ADDR[4]`` 0.637 ns, limit 0.595 ns); every port buffered
   * - Clock-pin slew, typical
     - 158.76 ps, 6 pins
     - 192.62 ps, 24 of 6,326 pins (``u_link0.u_write_pointer_sync.q[8]``)
   * - Crossings
     - failed (register name)
     - 13 of 13
   * - Power, IR
     - 52.87 mW; 0.38% and 0.39%
     - 52.58 mW; 0.377% (4.52 mV)
   * - Gate-level runs, equivalence, LVS, routing, antenna
     - passed
     - passed (gatesim 20 of 20, LVS 11 of 11)

The own checks on the final netlist and GDS:

.. list-table::
   :header-rows: 1

   * - Check
     - R32
     - R36
   * - Scan shift, four-state reset, TopMetal2, floorplan check
     - pass
     - pass (16 of 16 chains, longest 517)
   * - Gating share
     - 95.32%
     - 95.37% (6,033 of 6,326)
   * - Core clock skew, slow (typical, fast)
     - 1.010 ns (0.719, 0.531)
     - 1.046 ns (0.673, 0.483)
   * - Clock-path slew, slow
     - 0.491 ns, 4 pins over
     - 0.341 ns at ``clkbuf_5_15__f_u_link1.head_clk``, 25 pins over
   * - Power, typical, SPEF: full, idle, one link
     - 53.113, 7.652, 18.769 mW
     - 52.805, 8.425, 19.770 mW
   * - Idle standard-cell share, one-link share
     - 19.59%, 35.34%
     - 21.74%, 37.44%

Setup is the best of any run, with four endpoints left: the pulse lookup,
whose depth the RTL has not changed yet, and one SRAM enable. The
hold misses and the two slew misses are what a second ECO round repairs. The
tree came out worse than R32's on clock-pin slew and on idle clock power
(6.363 mW of idle's 8.425 mW is clock: 2.097 mW in the buffers above the gates
and the delay buffers ahead of the 293 ungated registers), so both power shares
rose. The gating of run R37 answers that in the RTL and was not part of R36.

Not run: ``drc`` (about 90 minutes on R32), ``mutants`` (run on the RTL, 27 of 30 and
19 of 20 on c6e5d97), ``--record`` and the second ECO round. The views were not
built.
