# Malanga-TOF

Malanga-TOF is the time-of-flight stamper and wavelength converter of the Malanga neutron event aggregator. It takes
64-bit events from four detector links on their own clocks, merges them in time order with the source-pulse markers,
finds the pulse that each event belongs to, reads the pixel's calibration entry and sends one 64-bit word (pixel,
TOF, wavelength) per 117.5 MHz core cycle to the output framer. A register ring on its own clock reaches the
calibration table, the counters and the memory BIST. The block is one flat level, `malanga_tof`, on IHP SG13G2 with
twelve of the kit's SRAMs, in a 3:1 strip between the link deserializers (south) and the framer (north).

![Layout of run R25](doc/layout.png)

The picture is the final GDS of run R25 (drawn by `make layout-image` with the kit's layer colours, cell layers
hidden): the four table banks along the north edge, the two buffer rows of the four links along the south, the
Metal5 and TopMetal1 grid, and the signal routing between them.

**The design is not signed off. Release 1.0 is commit 628a986, released with its misses listed** (see Release 1.0
below). The RTL has one level of clock gating with registered enables (commit e6dcaa8, after freeze). The latest
complete layout is run R25, `make signoff` from a clean checkout of 628a986: the flow from RTL to GDS with one round of
the ECO stage, the full sign-off run with `--record`, and the own checks beside it. Sign-off ended SIGNOFF OPEN, with
setup, electrical limits and clock-pin slew open: setup -2.042 ns, set by one buffer that the ECO stage added on a
net that routes around link 3's SRAM row (the same cause as in run R22), 26 slew and 2 capacitance misses, nine
`scan_in` ports that meet a flop with no buffer, and clock-pin slew of 329.01 ps. Hold is met at every corner and
mode. Routing, antenna, parasitics, DRC, LVS (SRAMs as black boxes), the gate-level runs, bench, coverage, mutants,
power, IR, equivalence and crossings passed. Among the own checks, idle power (20.34% against 15%) and the clock check
(core clock skew 0.824 ns, clock-path slew 0.450 ns) fail. The misses stand in `signoff/pending` with their figures and causes.

## Since release 1.0

The design after release 1.0 has not been through a clean `make signoff`, so no sign-off figure below belongs to it.

- A clean `make signoff` of bb0dd0d (run R27) stopped in the clock-tree stage (EST-0104) after the tree step
  joined a clock-gate input that the tree builder had left open. The step now estimates the parasitics again after
  such a join (419ea47); the tree stage then passed that step on R27's placement.
- The merge's one-cycle loop is rebuilt in the RTL (3d158cd). The head queue records the merge's pop in one flop
  and moves its entries up one edge later, so the pop no longer selects the next value of 64 head bits. The event
  register loads whenever its gate opens, and the output FIFO's entry gates no longer wait for `out_ready`. The
  testbench (18 of 18), coverage and mutants (27 of 30, 18 of 20) pass, and the new link ingress is proven equal
  at its ports to release 1.0's by k-induction (`make formal-head-queue`).
- The head-queue change alone, through the flow of bb0dd0d to the ECO stage (run R28): setup after the tree
  -0.49 ns (R25 -1.50 ns), and the head loop no longer among the worst paths; after the first ECO round, on its
  own extraction, -1.253 ns (R25 -2.042 ns), led by `out_ready` into the FIFO's entry gates (which the FIFO change
  removes), slew-bound paths behind weak drivers, and the marker take into the pulse history (-0.40 ns).
  After the second round, -0.791 ns, TNS -104.8 ns, with hold at -0.010 ns at the fast corner on one endpoint.
- With the FIFO change as well (run R31, the RTL of 3d158cd with the tree fix): setup at global routing -0.236 ns,
  TNS -43.2 ns (R25 -1.76 ns, -67.8 ns; R28 -2.03 ns).
  As routed, on the ECO's extraction: -0.423 ns, TNS -34.0 ns, hold met at both corners (+0.033 ns slow, +0.006
  ns fast), 13 slew and 25 capacitance misses; the ECO round's repair estimated -0.496 ns with one slew miss left,
  and its reroute had not ended at the time of writing.
- Two flow steps were added after trials on R25's placement, neither yet through detailed routing. Clock loads
  whose route must go round the link SRAM row move to a net on their own side or get a buffer in the row's gap
  (run R29: at global routing no clock-pin miss is left on such nets, 21 remain on nets in the band by bank 2,
  and the estimated skew is not better). Chains of repair buffers are cut back to their ends after the repairs at
  placement and after the tree (run R30: TNS after the tree -81.8 to -5.4 ns, global routing -1.76 to -1.58 ns).
  On R31's placement the two steps together took setup at global routing from -0.236 to -0.500 ns (TNS -43.2 to
  -202.6 ns), so the crossing step, which also adds to the tree's hold repair, is off by default
  (`CLOCK_CROSSING_LIMIT=none`); the chain step stays.
- R31's worst routed path ran from a link's capture register through the window check's 48-bit subtract into
  the head-queue count and the window-drop counter. The check now compares the upper bits of the captured time
  with the window base, or with a new window end after a borrow in the lower bits, and the lower bits with the
  end (Malanga-TOF plan, Window bounds). The testbench (18 of 18), coverage and mutants (27 of 30, 19 of 20)
  pass, `make formal-window-check` proves the new check equal to the old one, and `make formal-head-queue` still
  passes. In the synthesized netlist, unplaced at the slow corner, the cells from a capture register to
  `window_drop` fell from 31 to 37 to 18 to 20 across the four links. The change has not been through the flow.
- The marker take is recorded in one flop in the RTL (604c91b), and the marker queue and the pulse history
  entries move one edge later, so the take no longer selects the next value of their 664 bits. The testbench
  (18 of 18), coverage and mutants (27 of 30, 19 of 20, the same survivors) pass, and the merge and history are
  proven equal at their ports to those of b279df1 by k-induction (`make formal-marker-take`). Synthesis gives
  35,191 logic cells against 34,926 before, with the same 6,278 flip-flops. No flow run has been made on it.
- The views, the power table and the integration notes below still describe release 1.0 (run R25).

## Release 1.0

| | |
|---|---|
| Commit | 628a986 (tag `release-1.0`) |
| Judged by | run R25: `make signoff NUM_CORES=14` in a fresh clone of 628a986 with an empty build folder (03:15 to 08:19, 27 December 2026), and `signoff run --release` on the same build |
| `make signoff` | `SIGN-OFF FAIL: power-workloads clock-check` (exit 1): every stage ran to its end; the sign-off run ended SIGNOFF OPEN, and of the own checks the idle power ratio and the clock check failed, as listed below; scan shift, four-state reset, gating share, TopMetal2 and the floorplan check passed |
| Sign-off run (`--record`) | SIGNOFF OPEN: 27 passed (DRC with the kit's main and extra rules, density not checked; LVS with the SRAMs as black boxes); open: slack, clocks, electrical; figures written to `runs/signoff.csv` |
| `signoff run --release` | SIGNOFF FAIL: 27 passed; failed: slack, clocks, electrical (the open items below, which the release bars do not allow), and record (setup -2.042 ns against the -2.371 ns recorded for run R22: the release run started before the `--record` run of R25 had written its figures) |
| Views | `make views`, `make views-read` (every check passed) and `make views-table` on R25's final database |

Open items of release 1.0, with run R25's figures:

| Item | Figure | Limit |
|---|---|---|
| Setup, func and BIST, slow corner | -2.042 ns, 196 of 14,144 endpoints, TNS -160.8 ns; the worst paths run through `fanout29321` (`sg13g2_buf_1`, 412 fF), an ECO buffer between link 3's captured read word and its head register; with it and `fanout29319` taken out of the timing (`set_disable_timing`, OpenSTA on sign-off's SPEF) the worst is -1.073 ns, and the head compare's worst path is -0.707 ns | >= 0 |
| Slew, slow corner | 26 pins (worst bank 2's `A_ADDR[4]` 0.782 ns against 0.595 ns; `_66810_/B` 2.669 ns against 2.507 ns behind `fanout29321`); 1 pin at typical | library limits |
| Capacitance | `fanout29321` 412 fF and `fanout29319` 308.8 fF at the slow corner (limit 300 fF) | library limits |
| Port buffers | 9 `scan_in` ports meet a scan flop with no buffer between (the chains are stitched after the port buffers are placed) | a buffer at every input |
| Clock-pin slew, typical corner | 329.01 ps at `u_link2.capture_valid`, 23 of 6,274 pins | <= 150 ps |
| Core clock skew, slow corner | 0.824 ns (typical 0.567 ns, fast 0.420 ns) | <= 0.6 ns |
| Clock-path slew, slow corner | 0.450 ns at the input of `clkbuf_leaf_27_core_clk`, 28 of 12,349 pins over | <= 0.24 ns (SDC) |
| Idle standard-cell power | 20.34% of full load (8.189 of 54.312 mW, typical corner, SPEF) | <= 15% |

## Targets and results

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput, four links with markers | >= 117.5 M events/s | 117.51 | testbench workload run, R25 (`signoff` bench) | met |
| Latency, head to port, no contention | <= 13 core cycles | 12 | testbench latency run, R25 | met |
| Testbench on RTL and both netlists | all runs pass | bench 18 of 18 items, gate-level 20 of 20 | `signoff` bench and gatesim, R25 | met |
| BIST on the final netlist, through the ring | passes | passes on R25 and R22; failed on R18 (status 0x6, bank 0) | `signoff` gatesim, R25 | met |
| Mutants caught | 26 of 30 all, 14 of 20 control | 27 of 30, 18 of 20 control (caught or hung; 3 and 2 survivors) | `signoff` mutants, R25; commit 2f81cd9 | met |
| Line and branch coverage | >= 90% | 99.33% lines, 95.94% branches | `signoff` coverage, R25 | met |
| Size | about 31,000 cells | 32,264 logic cells at `PULSE_DEPTH` 8 | run R01, eb1ab5e | set by `PULSE_DEPTH` |
| Outline at RTL freeze | 52%, 3:1, die 4,892,654 to 4,902,450 um2 | 3,833.28 x 1,277.64 um (4,897,552 um2); 56.4% of the core with cells and macros (R25) | runs R10 to R12 (15510c9 on), R25 | built |
| Setup slack, every mode, slow corner | >= 0 | R25: -2.042 ns, 196 of 14,144 endpoints, TNS -160.8 ns, the worst behind one ECO buffer (`fanout29321`, 412 fF), the head compare at -0.707 ns; R22 -2.371 ns; R07 -4.996 ns. Second ECO round on R22's database (R26, the ECO's own extraction): -1.203 ns | `signoff` slack, R25 (628a986) and R22; R26 from the ECO's report | open |
| Hold slack, every mode | >= 0 | R25: +0.009 ns at the fast corner, +0.020 ns slow; R22 -0.026 ns | `signoff` slack, R25 | met on R25 |
| Slew, capacitance, fanout | library limits | R25: 26 slew, 2 capacitance, 0 fanout misses (func, slow), port buffers missing at 9 `scan_in` ports; R22 24/1/0 and 11 ports; R07 480/135/25 | `signoff` electrical, R25 and R22 | open |
| Core clock skew, slow corner | <= 0.6 ns | R25: 0.824 ns (typical 0.567, fast 0.420 ns); R22 0.916 ns; R20 1.433 ns | `make clock-check` with sign-off's SPEF, R25 and R22 | open |
| Clock-pin slew, sign-off | <= 150 ps at the typical corner | R25: 329.01 ps at `u_link2.capture_valid`, 23 of 6,274 pins; R22 353.48 ps, 33 pins | `signoff` clocks, R25 and R22 | open |
| Clock-path slew | <= 0.24 ns at the slow corner (SDC) | R25: worst 0.450 ns at the input of `clkbuf_leaf_27_core_clk`, 28 of 12,349 pins over (func, slow); R22 0.426 ns, 35 pins over | `make clock-check` with sign-off's SPEF, R25 and R22 | open |
| Flops behind clock gates | >= 90% | 95.31% (5,980 of 6,274), 143 gate cells, none below another | `make gating` on the final netlist of R25 | met |
| Scan chains | 16, each <= 700 flops, shift through all | 11 core chains of 503 to 514, 4 link chains of 106, 1 ring chain of 216; all shift | `make scan-shift` on the final netlist of R25 | met |
| Static IR drop at full load, five feeds per rail | <= 1.6% | 0.35% VDD, 0.39% VSS | `signoff` ir, R25 | met |
| Idle standard-cell power | <= 15% of full load | R25: 20.34% (8.189 of 54.312 mW) with SPEF; R22 20.33%; R07 20.84%; a tree of `sg13g2_buf_4` and `sg13g2_buf_8` (R23) lowered both workloads alike, 17.95% at the tree against 17.94% | `make power-workloads`, R25; R23 at the tree | open |
| One link at a quarter rate | <= 35% of full load | R25: 33.13% (17.991 of 54.312 mW) with SPEF; R22 33.18%; R07 39.02% | `make power-workloads`, R25 | met |
| BIST power, each pass | below full load | R25: 24.822 mW (banks), 20.930 mW (links) | `make power-workloads` with SPEF, R25 | met |
| Routing | no violation | R25: 0 violations, no open net, antenna clean | `signoff` routing and antenna, R25 | met |
| DRC, LVS | clean | R25: DRC 3 of 3 items (main and extra rules; density not checked), LVS clean with SRAMs as black boxes | `signoff` drc and lvs, R25 | met |
| No TopMetal2 | none | no shape | `make topmetal2`, R25 | met |
| Four-state reset simulation, final netlist | no control output unknown | 0 unknown after reset | `make xprop-netlist`, R25 | met |
| Crossings | every crossing listed and proved | every item passes | `signoff` crossings, R25 | met |

Figures of the testbench come from its own runs on the RTL, and power figures from its runs on the routed netlist
with the extracted SPEF at the typical corner. The SRAM figures rest on the kit's Liberty views. The run records in
`runs/` give the reports behind each figure.

## What is open

- Setup. On R25, as on R22, the worst endpoints run through a buffer that the ECO stage added for a fanout limit
  (`sg13g2_buf_1`), whose net routes around link 3's SRAM row: 412 fF at 2.60 ns of transition, which the repair,
  timing new nets from their placement, did not foresee. The second ECO round (after 628a986) repairs the first
  round's routed result against its extraction; on R22's database it took setup from -2.371 to -1.203 ns (run
  R26). Behind it lies the merge's head compare (-0.707 ns on R25, -1.265 ns on R22): the one-cycle loop (four
  48-bit time compares, the choice, the marker check and the pop into every head register) has about 20 logic
  levels, and the rest of the 8.51 ns goes on wire between the four links' head registers, 950 um apart (R26's
  record splits R22's path: 3.0 ns of compare, 2.0 ns of choice and pop, 1.2 ns to the far link, 2.4 ns of pop
  select into 64 head bits). Three placements of the loop did not route (R12, R17, R19). Since release 1.0 the
  pop is recorded in a flop and selects no head bits (run R28, above); the paths that lead after that change are
  listed under Since release 1.0.
- Electrical limits (R25: 26 slew and 2 capacitance misses, the worst at an SRAM address input behind a
  single-drive gate and at the buffer above). repair_design in the ECO stage times the nets that it examines from
  their placement and so does not see these; the ECO stage after 628a986 reads them from the timer after repair
  and mends them (R26: all 22 in the estimate, and none left after the third round's reroute on its own
  extraction). Nine `scan_in` ports meet a scan flop with no buffer: the chains are stitched after the flow's port
  buffering (also on R22, with 11 ports). Since 96140cf the flow puts a buffer at each of them after stitching
  (seen on a placed database and in CI's flow to placement, not yet judged by sign-off).
- Clock-pin slew (329.01 ps at the typical corner against 150 ps, 23 pins), core clock skew and clock-path slew
  (R25 figures above).
- Idle power: 20.34% of full load against 15% (R25). In R25's idle workload, the 294 registers outside every gate
  and the tree that reaches them (with its balancing delay) take about 4.7 of the 6.2 mW of clock power; the tree
  up to the gates about 2.5 mW. A tree of `sg13g2_buf_4` and `sg13g2_buf_8` (run R23) saved 6.9 mW at full load
  and 1.4 mW in idle at the tree but left the ratio where it was. Meeting the ratio needs a change in the RTL's
  clocking of those registers.
- The views (`make views`, `make views-read`) were built and read from R25's final database; every check passed
  (the integration notes give what was read).

## Power by workload

Run R25's routed netlist with the SPEF of `make finish` at the typical corner, with the activity of the testbench run
named, over its measured window (`make power-workloads`). Every pin took its activity from the simulation. SRAM
figures rest on the kit's Liberty views (`typ_1p20V_25C`). Cells means standard cells outside the clock network.

| Workload | Testbench run | Window (ns) | Total (mW) | Cells (mW) | SRAM (mW) | Clock (mW) |
|---|---|---|---|---|---|---|
| Full load | `workload` | 54,087 to 88,127 | 54.312 | 17.889 | 14.066 | 22.358 |
| Idle | `idle` | 49,303 to 83,340 | 8.189 | 1.979 | 0.004 | 6.206 |
| One link at a quarter rate | `one_link` | 49,487 to 84,681 | 17.991 | 6.101 | 2.318 | 9.573 |
| BIST, bank pass | `bist` | 41,535 to 128,728 | 24.822 | 4.404 | 10.259 | 10.159 |
| BIST, link pass | `bist` | 128,813 to 216,007 | 20.930 | 4.444 | 6.075 | 10.411 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `malanga_tof` |
| `tb/`, `model/` | top-level testbench, reference model, Murphi models of the merge |
| `doc/` | plan (the specification), interface, design review, integration notes, model checking |
| `constraints/` | SDC by mode (`func.sdc`, `bist.sdc`, `shift.sdc`) and the flow's own SDC |
| `flow/` | OpenROAD-flow-scripts setup and the floorplan, grid, scan, clock and ECO scripts |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state reset, gating share, TopMetal2) |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the sign-off command `signoff`, which judges the design, together with OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog 13, KLayout's Python
module (`$PYTHON_EXE`), jq, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` also needs Rumur
(`apt-get install rumur`) and a C compiler, `make formal-head-queue` SymbiYosys with z3, and
`make formal-marker-take` SymbiYosys with Yices and z3.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/malanga_tof.toml --only lock,design,bench,coverage,mutants` beside the flow through
global placement (`make ci-flow`, which fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro, an unconnected supply or a floorplan miss), and then `signoff run --early` on the placed database.

| Command | What it does |
|---|---|
| `make timing [TIMING_STAGE=4_cts]` | the flow up to placement and the timing report of each mode for a saved stage |
| `make cts`, `make grt`, `make route`, `make finish` | the flow up to the clock tree, global routing, detailed routing, GDS |
| `make clock-check [CLOCK_STAGE=4_cts] [CLOCK_SPEF=folder]` | core clock skew and slew at every clock-tree pin, each mode and corner, with a routed stage read from its extracted SPEF |
| `make power-workloads NETLIST=... ODB=... [SPEF=...]` | power of the four workloads with their bench window and annotation, their ratios, and the clock power by cell class (`power_table.txt` in the run's folder under `build/power`) |
| `make signoff` | a clean rebuild to GDS with the ECO stage, then the full sign-off run (its figures written to `runs/signoff.csv`) with every own check beside it, and the clock check on sign-off's parasitics after it |
| `make eco-route [ECO_ROUNDS=2]` | repair of the routed database against extracted parasitics (data nets to 1.0 ns transition, `ECO_DATA_SLEW`; then every slew and capacitance miss that the timer still reads with the untouched nets' extracted parasitics, by sizing the driver up or buffering it; nets with antenna diodes included, each diode joined again to its pin; hold; setup with `ECO_SETUP=1`), floating clock-gate inputs joined and balanced to their siblings, long clock leaves split with `ECO_CLOCK_SPLIT=1`, a bounded incremental global route and a detailed reroute of every signal net from its guide, with antenna rounds. The second round (`5_5_eco2`, the default) repairs the first round's routed result against the first round's extraction |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make scan-shift NETLIST=...` | shifts a pattern through every scan chain of a netlist |
| `make xprop-rtl`, `make xprop-netlist NETLIST=...` | four-state reset simulation in Icarus |
| `make gating NETLIST=...` | share of flip-flops behind clock gates |
| `make topmetal2 GDS=...` | checks that the GDS holds no TopMetal2 shape |
| `make model` | the Murphi models of the merge |
| `make formal-head-queue` | the link ingress against release 1.0 in SymbiYosys: k-induction, BMC from reset, coverage, and a variant that must fail (Malanga-TOF head queue equivalence) |
| `make formal-window-check` | the link ingress's window check against the subtract form for any captured word and any bounds that the pulse history holds, and the history's bounds register against that form by induction, in Yosys's SAT solver, each with a variant that must fail (Malanga-TOF plan, Window bounds) |
| `make formal-marker-take` | the merge and pulse history against their copies of b279df1 in SymbiYosys: k-induction, BMC from reset, coverage, and a variant that must fail (Malanga-TOF marker take equivalence) |
| `make picture` | `doc/placed.png` from the placed database |
| `make layout-image` | `doc/layout.png` from the final GDS |
| `make views` | hand-off views in `build/views` from the final database: GDS, LEF abstract, Liberty and SPEF per corner, netlist, SDC per mode |
| `make views-read` | reads every view once in fresh sessions and compares each Liberty model with the block's own port timing |
| `make views-table` | the pin table of the integration notes, from the LEF that `make views-read` listed |
| `make decap-drc` | both decap cells of the kit abutted to every cell type of the netlist, through the kit's Metal1 rules |
