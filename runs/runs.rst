====
Runs
====

One row per run of the flow that decided something. Slack is the func mode at
the slow corner with 5% derates, from the flow's own report after the stage
reached (estimated parasitics, ideal clocks before the clock tree). Hold is the
worst of the slow and fast corners. Overflow and DRC count stay empty until a
run reaches global and detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2, cells and macros)
   * - R01 first synthesis, depth 16
     - d299502
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 2,474,120
   * - R01 first synthesis, depth 8
     - eb1ab5e
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 2,403,617
   * - R02 first placement
     - 39982b6
     - detailed placement with timing repair
     - -0.007
     - -0.007
     - -0.005 (fast), -0.003 (slow)
     - not run
     - not run
     - 2,508,743 at floorplan (52.3%)
   * - R04 clock trees and first routing
     - not committed
     - global routing (detailed routing stopped)
     - -1.812 (clock-gating checks)
     - -118.859
     - -0.026 (fast), +0.053 (slow)
     - 0
     - 14,005 after three of 30 router passes
     - 2,672,698 after the tree and diodes (56%)
   * - R06 core clock structure (trial trees on one placement)
     - a749f81 to d0263d7
     - clock tree, before repair (skew 0.713 ns as built, 2.069 to 2.935 ns with the trunk)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - R07 first full pass (``make signoff``)
     - d0263d7
     - GDS and every check (sign-off STA with extracted parasitics)
     - -4.996 (slow, gating check)
     - see ``slack`` in the run record
     - -0.216 (slow), -0.101 (fast)
     - 0
     - 0 (router); kit DRC in the run record
     - 2,659,161 final (55%)
   * - R08 repair after the tree, from R07's placement
     - f4c3efd
     - GDS and sign-off
     - -3.733 (slow, head compare)
     - see the run record
     - -0.226 (slow), -0.119 (fast)
     - 0
     - 0 (router)
     - not measured
   * - R09 flow and sign-off correlation on R08's database
     - f4c3efd (R08's database)
     - analysis only (R08's routed database)
     - -1.768 at global route, -3.733 in sign-off
     - -48.083, -216.985
     - not compared
     - 0
     - not run
     - not measured
   * - R10 frozen outline, repair at global routing
     - 15510c9
     - global routing (stopped)
     - -0.20 (global route, platform RC)
     - -1.13
     - -0.353 (global route)
     - 0
     - not run
     - 2,685,829 (56%)
   * - R11 single-level gating, fitted RC
     - e6dcaa8
     - global routing repair (stopped)
     - -1.711 (global route, fitted RC)
     - -440.2
     - +0.050 (after the tree)
     - 0
     - not run
     - 2,536,191 after placement (53%)
   * - R13 ECO trial on R08's database
     - scripts committed with this record
     - repair done, incremental route failed
     - -1.950 before rerouting (extracted, changed nets estimated)
     - -26.8
     - -0.012 (fast)
     - not run
     - 522,446 after the first route pass
     - not measured
   * - R14 clock tree trials on R11's placement (five trees)
     - e6dcaa8 with the trial scripts
     - clock tree, before repair
     - -2.745 (A), -2.862 (C), before repair
     - not timed
     - -0.195 (A), -0.135 (C), before repair
     - not run
     - not run
     - not measured
   * - R12 head queues lifted, from R11's global placement
     - f133c85
     - global routing (stopped, no convergence)
     - -0.356 (after the tree, placement parasitics)
     - -53.2
     - +0.050 (after the tree)
     - not converged after 67 extra iterations
     - not run
     - 2,655,051 after the tree (55%)
   * - R15 single-level gating, delays behind the gates, from R11's placement
     - 34bf783
     - global routing (detailed routing started at landing)
     - -1.533 (global route, fitted RC; -0.739 after the tree)
     - -398.7
     - -0.065 (global route)
     - not run
     - not run
     - not measured
   * - R16 ECO stage with a full reroute, on R08's database
     - this commit
     - ECO reroute clean; antenna reroute stopped
     - -1.950 before rerouting (extracted, changed nets estimated)
     - -26.8
     - -0.012 (fast), before rerouting
     - not run
     - 0 after four passes
     - not measured
   * - R17 the merge's loop in one window, from R15's synthesis
     - 7e966ca
     - global routing (stopped, no convergence)
     - -0.877 (after the tree, placement parasitics; -0.291 after placement, ideal clocks)
     - not measured
     - +0.045 (after the tree)
     - 10,292 after 30 extra iterations (7.79 m)
     - not run
     - not measured
   * - R18 R15 routed and signed off as routed; ECO with a full reroute
     - eec662c (flow), 7e966ca (ECO)
     - sign-off (SIGNOFF FAIL); ECO variant routed
     - -2.097 (sign-off, func slow); -3.146 after the full-reroute ECO
     - -82.99; -2,295.5 after the ECO
     - -0.065 (sign-off, fast); -0.454 after the ECO
     - converged after 23 extra iterations
     - 0 (sign-off routing, DRC and LVS pass)
     - 901,193 (sign-off's cell area)
   * - R19 merge window without the head queues' muxes
     - this commit
     - global routing (stopped, no convergence)
     - -0.651 (after the tree, placement parasitics)
     - not measured
     - +0.034 (after the tree)
     - 1,708 after 30 extra iterations (6.95 m)
     - not run
     - not measured
   * - R20 ECO on R15's routed database: limits, hold, the BIST clock gate input
     - 8acf57d
     - finish; sign-off without DRC and RTL checks (SIGNOFF FAIL)
     - -2.036 (sign-off, func slow)
     - -69.29
     - met (sign-off, every mode and corner)
     - not rerun globally (changed nets only)
     - routing check: 9,761 minimum-area markers (patches dropped by extraction)
     - not measured
   * - R21 ECO on R15's routed database: data slew, diode nets, BIST clock balance
     - 7483c76
     - finish; sign-off without DRC and RTL checks (routing failed: 117 open nets)
     - -1.172 (sign-off, func slow)
     - -70.6
     - -0.231 (sign-off, slow), -0.123 (fast)
     - 295 left after 5 rounds of the incremental route (allowed)
     - routing check: 117 open nets (a stopped antenna round)
     - not measured
   * - R22 ECO at 1.0 ns on R15's routed database
     - 7804c95
     - finish; full sign-off with ``--record`` (SIGNOFF OPEN: slack, clocks, electrical)
     - -2.371 (sign-off, func slow; one ECO buffer, then -1.265 on the head compare)
     - -190.4
     - -0.026 (sign-off, fast, one endpoint)
     - 0 (incremental route of 2,070 changed nets)
     - 0 (sign-off routing and antenna pass)
     - not measured
   * - R23 clock tree of buf_4 and buf_8 on R15's placement (trial)
     - 7804c95
     - clock tree
     - -0.540 (after the tree; R15 -0.655)
     - not measured
     - not measured
     - not run
     - not run
     - not measured
   * - R24 clean rebuild of 7804c95 to global routing, then the flow in stages
     - 7804c95, b32485a, 008f822
     - global routing (clean run stopped, GRT-0232); ECO stage without the repair after global routing (grtA); detailed routing with it (grtC)
     - -2.706 (grtA after the ECO); -1.76 (grtC at global routing, flow report)
     - -2,032.5 (grtA); -67.8 (grtC)
     - -0.299 (grtA, fast)
     - 0 (each full route); 77 allowed in grtA's ECO route
     - 0 (grtA after the ECO's detailed route; grtC after detailed routing)
     - not measured
   * - R25 make signoff from a clean checkout of 628a986 (release 1.0)
     - 628a986
     - full: GDS, sign-off with ``--record`` (SIGNOFF OPEN: slack, clocks, electrical), own checks (idle power and clock check fail), ``--release`` (FAIL)
     - -2.042 (sign-off, func slow; one ECO buffer, then -0.707 on the head compare)
     - -160.8
     - +0.009 (sign-off, fast; met)
     - 0 (global routing and the ECO's incremental route)
     - 0 (sign-off routing and antenna pass)
     - 2,721,130 (915,519 cells, 1,805,611 macros)
   * - R26 second and third ECO rounds on R22's routed database
     - aa08943 (ECO script), on R22's database
     - ECO rounds routed and extracted (no finish, no sign-off)
     - -1.203 after the second round, -1.253 after the third (ECO's extraction, func slow; the head compare)
     - -82.2; -95.6
     - -0.004 (fast, one endpoint); +0.007 after the third
     - 0 (incremental routes of 298 and 109 changed nets)
     - 0 after each detailed route and its antenna rounds
     - not measured
   * - R27 make signoff from a clean checkout of bb0dd0d
     - bb0dd0d; fix in the next commit
     - clock tree (stopped: EST-0104 after a floating clock-gate input was joined); the tree stage rerun with the fix on its placement passed that step and was stopped in the repair
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - 2,652,818 after the tree builder (55%)
   * - R29 clock nets across the link SRAM row (trial trees on R25's placement)
     - 26f55c2
     - global routing (variants r27b and r27d of the trial)
     - -1.64 (r27d, flow's report at global routing)
     - -63.19
     - +0.22 (r27d, flow's report at global routing)
     - 0
     - not run
     - not measured
   * - R30 chains of repair buffers cut after each repair, on R25's placement
     - 2d5c255
     - global routing with its repair (stopped in the new hook, EST-0104, no database)
     - -0.657 after the tree (flow log); -1.58 at global routing (flow report, before the hook)
     - -5.41 after the tree (func); -58.6 at global routing
     - +0.050 after the tree; -0.02 at global routing (a removal check)
     - 0
     - not run
     - 2,704,347 at global routing (56%)
   * - R28 head queue with a recorded pop (RTL of 3d158cd without the FIFO change, flow of bb0dd0d)
     - bb0dd0d with the head-queue and event-register part of 3d158cd
     - two ECO rounds routed and extracted (finish stopped by hand, no sign-off)
     - -0.791 after the second ECO round (its extraction); -1.253 after the first; -0.49 after the tree
     - -104.8; -122.5; -4.21
     - -0.010 (fast, one endpoint, second round)
     - 0 (global routing)
     - 0 after each detailed route
     - 2,721,190 at global routing
   * - R31 head queue and output FIFO (RTL of 3d158cd, flow of 419ea47); the same placement with the flow of 82e01c3 to global routing
     - 3d158cd and 419ea47; 82e01c3
     - one ECO round repaired and being rerouted (no extracted result yet); the copy to global routing
     - -0.423 as routed (ECO's extraction); -0.236 at global routing; the copy -0.500 at global routing
     - -34.0; -43.2; the copy -202.6
     - +0.006 (fast, as routed)
     - 0 (both global routes)
     - 0 after the detailed route
     - 2,712,530 at global routing
   * - R32 ``make signoff`` from a clean checkout (two ECO rounds)
     - b279df1
     - GDS, the full sign-off run with ``--record`` and the own checks (SIGNOFF FAIL: crossings; open: slack, clocks, electrical)
     - -0.646 (sign-off, func and BIST, slow); -0.423 as routed before the ECO rounds; -0.236 at global routing
     - -116.7; -34.0; -43.2
     - -0.006 (fast, one endpoint, sign-off)
     - 0
     - 0 (router); DRC 3 of 3 items in sign-off
     - 2,712,530 at global routing (56%); 918,921 um2 of cells and 1,805,611 um2 of macros at sign-off
   * - R33a split window check (RTL of f0fbcd1, flow of b279df1)
     - f0fbcd1
     - global routing with its repair
     - -0.643 (flow report, a weak repair buffer in link 2's credit logic)
     - -6.39
     - -0.083
     - 0
     - not run
     - 2,704,100 at global routing (56%)
   * - R33b split window check and recorded marker take (RTL of b3215e6, flow of b279df1)
     - b3215e6
     - detailed routing, and the ECO stage's extraction of it (stopped by hand after that)
     - -0.422 as routed (ECO's extraction); -0.700 at global routing (flow report, a reset net behind a weak buffer); -0.24 at global routing with the functional constraints
     - -5.44; -5.20; -0.62
     - -0.007 (fast, as routed)
     - 0
     - 0 after the detailed route and two antenna rounds
     - 2,709,910 at global routing (56%)
   * - R34 make signoff of c6e5d97 (stopped in global routing)
     - c6e5d97
     - global routing (23 overflows under the centre TopMetal1 straps); the same tree routed again with Metal5 at 0.10
     - +0.003 after the tree; -0.81 at global routing with Metal5 at 0.10 (flow report); -0.31 with the functional constraints
     - -9.40; -6.28
     - +0.050 after the tree
     - 23, then 0 with Metal5 at 0.10
     - not run
     - not recorded
   * - R35 ECO round mending only extracted misses (on R33b's routed database)
     - e9ff1b3 (ECO stage), b3215e6 (database)
     - one ECO round with its routing
     - -0.300 after the round (its extraction); -0.422 as routed
     - -4.875; -5.442
     - -0.013 (fast, after the round)
     - 0
     - 0 after the round's detailed routes
     - not recorded
   * - R36 data transition limit, Metal5 adjustment, ECO mending (RTL of c6e5d97)
     - 735faa7, 636ec18, e9ff1b3 (flow), c6e5d97 (RTL)
     - finish, one ECO round, sign-off's items without drc and mutants
     - -0.211 (sign-off); -0.136 as routed; -0.02 at global routing (flow report)
     - -0.606; -0.429; -0.07
     - -0.071 (fast, sign-off)
     - 0
     - 0
     - 2,730,777 at global routing (57%)
   * - R37a c6e5d97 as it stands, for the power comparison
     - c6e5d97
     - clock tree with its repair, power at the tree
     - +0.011
     - 0.000
     - +0.013 (fast)
     - not run
     - not run
     - 2,676,501 after the tree (55%)
   * - R37b gated synchronisers, head queue and FIFO entries
     - 88ac96b
     - clock tree with its repair, power at the tree
     - -0.716
     - -4.980
     - +0.030 (fast)
     - not run
     - not run
     - 2,681,414 after the tree (56%)
   * - R37c R37b with the input and marker data masked
     - 57af927
     - clock tree with its repair, power at the tree
     - -0.144
     - -0.271
     - +0.033 (fast)
     - not run
     - not run
     - 2,685,216 after the tree (56%)
   * - R39 R37's gating with the head select registered
     - 2edfa2a
     - global routing
     - +0.053 after the tree; -0.03 at global routing (flow report); -0.144 with the functional constraints
     - 0.000; -0.03; -0.35
     - +0.027 after the tree
     - 0
     - not run
     - 2,738,778 at global routing (57%)
   * - R40 clock leaves and early groups by place (R36's placement)
     - e27caa4
     - global routing
     - +0.046 after the tree; -0.049 at global routing (flow report)
     - 0.000; -0.079
     - -0.019 at global routing
     - 0
     - not run
     - 54,827 cells at global routing
   * - R41 setup by sizing in the ECO's second round (R36 and R38 databases)
     - b035bf5, de96f7a
     - ECO round 2 (and finish for the margin trial)
     - +0.003 (R36, margin 0); -0.084 (R38's own round); +0.034 (R38, margin 0.3), each on the round's extraction
     - 0.000; -0.084; 0.000
     - +0.019; -0.001; +0.006 (fast)
     - 0
     - 0
     - not counted
   * - R38 make signoff of b035bf5 (clean checkout)
     - b035bf5
     - sign-off (SIGNOFF OPEN: slack, clocks, electrical)
     - -0.106 at global routing; -0.084 at sign-off
     - -0.52; -0.084
     - -0.001 (fast, sign-off)
     - 0
     - 0
     - 54,282 cells at finish (56.5%)
   * - R42 main at global routing
     - de96f7a
     - global routing
     - +0.053 after the tree; -0.080 at global routing (flow report); -0.171 with the functional constraints
     - 0.000; -0.083; -0.33
     - -0.017 at global routing
     - 0
     - not run
     - 55,540 cells at global routing
   * - R43 make signoff of 26a31da (clean checkout)
     - 26a31da
     - sign-off (SIGNOFF FAIL on two pending rows to remove; electrical open)
     - -0.080 at global routing; +0.031 at sign-off
     - -0.083; 0.000
     - +0.026 (fast, sign-off)
     - 0
     - 0
     - 55,715 cells at finish (56.8%)
   * - R44 clock delay chains set again at global routing (R42's database)
     - 9c128eb, then the hook after global routing
     - global routing
     - -0.172 (trial), -0.098 (flow), own read
     - -0.29; -0.29
     - -0.030 (trial)
     - 0
     - not run
     - 55,532 cells at global routing (R42's 55,540, 50 removed, 42 added)
   * - R45 make signoff of 0b45db9 (clean checkout)
     - 0b45db9
     - sign-off (SIGNOFF OPEN: electrical, 1 slew miss; clock check failed on skew and clock-path slew)
     - -0.080 at global routing; +0.023 at sign-off
     - -0.083; 0.000
     - +0.017 (fast, sign-off)
     - 0
     - 0
     - 55,719 cells at finish (56.8%)
   * - R46 clock trim and clock-leaf repeaters in the ECO stage (R45's routed database)
     - branch work on 8e201b3, trim since 00fe520 only with ECO_CLOCK_TRIM=1
     - ECO, finish, sign-off slack, clocks and electrical
     - -0.054 at the ECO's extraction; -0.087 at sign-off
     - -0.054; -0.087
     - -0.033 (fast, sign-off)
     - 0
     - not run
     - not read
   * - R47 the ECO stage's new defaults on R45's routed database, with full sign-off
     - f951ee9
     - sign-off (SIGNOFF FAIL on an emptied pending row and two fault entries naming the base variant; every other item passed; clock check failed on skew)
     - +0.006 at the ECO's extraction; +0.037 at sign-off
     - 0.000; 0.000
     - +0.024 (fast, sign-off)
     - 0
     - 0
     - 55,782 cells at finish (56.8%)
   * - R48 make signoff of f20c641 (clean checkout; testbench and documents of e25f988)
     - f20c641
     - sign-off (SIGNOFF PASS; own checks failed on idle power 15.30% and core clock skew 0.920 ns)
     - -0.079 at global routing; +0.071 at sign-off
     - 0.000 at sign-off
     - +0.002 (slow, sign-off); +0.009 fast
     - 0
     - 0
     - 54,788 cells placed (56.6%)
   * - R49 always-on clock buffers sized and a third, hold-only ECO round, on R48's routed database, with full sign-off
     - f70152c (rounds 1 and 2 from e3e3872)
     - sign-off (SIGNOFF PASS; own checks failed on core clock skew 0.869 ns only; idle power 12.75%)
     - -0.167 as routed; +0.153 at sign-off
     - 0.000 at sign-off
     - +0.085 (slow, sign-off); +0.020 fast
     - 0
     - 0
     - 54,902 cells placed (56.6%)
   * - R50 make signoff of 0ca84cc (clean checkout)
     - 0ca84cc
     - sign-off (SIGNOFF PASS; own checks failed on core clock skew 0.869 ns only; every figure equal to R48's up to routing and R49's after)
     - -0.079 at global routing; +0.153 at sign-off
     - 0.000 at sign-off
     - +0.085 (slow, sign-off); +0.020 fast
     - 0
     - 0
     - 54,902 cells placed (56.6%)
