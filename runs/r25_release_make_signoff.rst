=====================================================
R25 make signoff from a clean checkout of 628a986
=====================================================

Run R25 is the run that judges release 1.0. It is ``make signoff
NUM_CORES=14`` in a fresh clone of 628a986 (``git clean -xdf``, an empty
build folder), started at 03:15 and left alone to its end. The make target
rebuilds the design from the RTL to GDS with the ECO stage of that commit
(one round), then runs the full sign-off with ``--record`` and the own checks
beside it. ``signoff run --release`` was started on the same build as soon as
the GDS existed, with its own ``--out``, together with ``make views``,
``make views-read`` and ``make views-table``.

The flow, stage by stage
========================

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures (the flow's own reports)
   * - synthesis to detailed placement
     - 03:30
     - setup -1.91 ns, TNS -90.9 ns after placement
   * - clock tree with its repair
     - 03:48
     - setup -1.50 ns, TNS -18.5 ns
   * - global routing with repair after it
     - 04:55
     - setup -1.76 ns, TNS -67.8 ns; 5.60 m of global routes; the last full route ended with no overflow
   * - detailed routing, antenna rounds, fill
     - 05:36
     - 17,045 violations after the first pass, 0 after the fifth; antenna rounds found 19 (then 1 in the check), 1 and 0, each rerouted to 0
   * - ECO stage, one round
     - 06:23
     - see below
   * - finish (GDS, final reports)
     - 06:29
     - setup -1.49 ns, TNS -85.4 ns in the flow's final report (the flow's SDC and its own RC)

The clock tree and the global routing reproduced run R24's figures for variant
``grtC`` to the last digit (the same RTL and flow up to the tree, and the flow
of 008f822 after it).

The ECO stage (``5_4_eco.log``), on its own extraction of the functional mode:

::

   CLOSURE routed func slow setup WNS -1.719 ns TNS -42.734 ns
   CLOSURE routed func fast hold WNS -0.095 ns TNS -2.162 ns
   CLOSURE routed func slew 68 capacitance 34 fanout 0
   [INFO RSZ-0038] Inserted 418 buffers in 636 nets.
   [INFO RSZ-0032] Inserted 38 hold buffers.
   CLOSURE repaired func slow setup WNS -0.842 ns TNS -32.316 ns
   [INFO FLW-0145] ECO cells: 580 added, 396 resized or moved, 0 removed.
   [INFO FLW-0146] ECO nets: 2171 changed, all signal wires to route again from their guides.
   CLOSURE eco func slow setup WNS -2.042 ns TNS -160.871 ns
   CLOSURE eco func slow hold WNS 0.020 ns TNS 0.000 ns
   CLOSURE eco func fast hold WNS 0.016 ns TNS 0.000 ns
   CLOSURE eco func slew 26 capacitance 2 fanout 0

As in run R22, the repair's estimate (-0.842 ns) and the routed figure
(-2.042 ns) part because the nets that the repair adds are timed from their
placement; the second ECO round of run R26 is the change that answers this,
and it came after 628a986.

Sign-off
========

``signoff run signoff/malanga_tof.toml -D variant=base --record --out
build/signoff_full`` (from 06:30; the design-rule check, with the kit's extra
rules, ended last after 5,864 s):

::

   PASS  drc          3 of 3 items passed, 5864 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN malanga_tof (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, record

The clock check on sign-off's parasitics and the own checks beside sign-off:

::

   CLOCK tree func slow core_clk pins 8463 skew 0.824 ns
   CLOCK slew func slow worst 0.450 ns at clkbuf_leaf_27_core_clk/A, limit 0.240 ns, 12349 pins, 28 over
   CLOCK tree func typ core_clk pins 8463 skew 0.567 ns
   CLOCK tree func fast core_clk pins 8463 skew 0.420 ns
   SCAN PASS
   XPROP PASS: netlist .../base/6_final.v, 25 s
   GATING PASS: 5980 of 6274 registers behind a clock gate, 95.31 % >= 90 %, 23 s
   TOPMETAL2 PASS: .../base/6_final.gds, 6.3 s
   FLOORPLAN CHECK PASS
   idle standard-cell / full load    20.34% (limit 15%) FAIL
   one link total / full load        33.13% (limit 35%) PASS
   SIGN-OFF FAIL: power-workloads clock-check

The run took 5 h 4 min from the clean checkout to the last line.

``signoff run signoff/malanga_tof.toml --release --out build/signoff_release``
(06:31 to 07:05, beside the run above; at release the extra rules of the kit's
deck are not run for a design of over 10,000 cells):

::

   FAIL  record       22 of 23 items passed, 0 s
           fail setup_slack_ns: -2.0423, recorded as -2.371 (within 0.17)
   SIGNOFF FAIL malanga_tof (not signed off): 27 passed; failed: slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels

Every figure of the release run equals that of the ``--record`` run. The
record item failed because the release run compared against the row of run
R22 that 628a986 carries; the ``--record`` run wrote R25's row only at its end.

Against the README of 628a986
=============================

The README of the released commit gave run R22's figures (R15's routed
database after the ECO stage of 7804c95, not a clean run). Line by line
against R25:

.. list-table::
   :header-rows: 1

   * - Line of the README at 628a986
     - R22 (README)
     - R25
   * - Throughput, latency
     - 117.51 M events/s, 12 cycles
     - the same
   * - Bench, gate-level runs, BIST through the ring
     - 18 of 18, 20 of 20, passes
     - the same
   * - Mutants, coverage
     - 27 of 30 and 18 of 20; 99.33% and 95.94%
     - the same
   * - Setup
     - -2.371 ns, 245 endpoints, TNS -190.4 ns, behind ECO buffer ``fanout28972``
     - -2.042 ns, 196 endpoints, TNS -160.8 ns, behind ECO buffer ``fanout29321``
   * - Head compare
     - -1.265 ns
     - -0.707 ns
   * - Hold
     - -0.026 ns fast, one endpoint
     - met (+0.009 ns fast, +0.020 ns slow)
   * - Slew, capacitance, fanout (slow)
     - 24, 1, 0
     - 26, 2, 0
   * - Port buffers
     - not named in the README (11 ``scan_in`` ports failed)
     - 9 ``scan_in`` ports
   * - Core clock skew (slow, typ, fast)
     - 0.916, 0.678, 0.513 ns
     - 0.824, 0.567, 0.420 ns
   * - Clock-pin slew (typ)
     - 353.48 ps, 33 pins
     - 329.01 ps, 23 pins
   * - Clock-path slew (slow)
     - 0.426 ns, 35 pins over
     - 0.450 ns, 28 pins over
   * - Gating share, scan chains, four-state, TopMetal2
     - 95.31%; 16 chains shift; 0 unknown; none
     - the same (core chains 503 to 514 flops)
   * - IR drop
     - 0.35% VDD, 0.38% VSS
     - 0.35% VDD, 0.39% VSS
   * - Power (full, idle, one link, BIST banks, BIST links)
     - 54.372, 8.200 (20.33%), 18.040 (33.18%), 24.852, 20.950 mW
     - 54.312, 8.189 (20.34%), 17.991 (33.13%), 24.822, 20.930 mW
   * - Routing, antenna, DRC, LVS, crossings, equivalence
     - pass
     - pass
   * - Release 1.0
     - not made
     - made on 628a986 with the items above open

The README's "Port buffers" omission is corrected: sign-off's electrical
check had failed on the ``scan_in`` ports in R22 too, under the same pending
row, and the README had listed only the slew and capacitance misses.

The views were built from this run's final database and read
(``make views``, ``make views-read``, ``make views-table``, 4 threads, beside
the sign-off runs): every check passed; the outputs of the Liberty models
agree with the block within 0.042 ns (slow), 0.018 ns (typical) and 0.016 ns
(fast), the inputs within 0.001 ns after their shift; all 49,645 nets were
read; the pin table is unchanged from R22's.
