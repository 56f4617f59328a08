# Malanga-TOF

Malanga-TOF is the time-of-flight stamper and wavelength converter of the Malanga neutron event aggregator. It takes
64-bit events from four detector links on their own clocks, merges them in time order with the source-pulse markers,
finds the pulse that each event belongs to, reads the pixel's calibration entry and sends one 64-bit word (pixel,
TOF, wavelength) per 117.5 MHz core cycle to the output framer. A register ring on its own clock reaches the
calibration table, the counters and the memory BIST. The block is one flat level, `malanga_tof`, on IHP SG13G2 with
twelve of the kit's SRAMs, in a 3:1 strip between the link deserializers (south) and the framer (north).

![Layout of run R22](doc/layout.png)

The picture is the final GDS of run R22 (drawn by `make layout-image` with the kit's layer colours, cell layers
hidden): the four table banks along the north edge, the two buffer rows of the four links along the south, the
Metal5 and TopMetal1 grid, and the signal routing between them.

**The design is not signed off, and release 1.0 is not made.** The RTL has one level of clock gating with registered
enables (commit e6dcaa8, after freeze). The latest complete layout is run R22: run R15's routed database (flow of
34bf783) after the ECO stage of 7804c95, which repairs the data nets to 1.0 ns of transition against extracted
parasitics and routes every signal net again. Its full sign-off run (`signoff run --record`) ended SIGNOFF OPEN, with setup, hold,
electrical limits and clock-pin slew open: setup -2.371 ns, set by one buffer that the ECO added on a net that routes
around link 3's SRAM row (the head compare follows at -1.265 ns), hold -0.026 ns on one SRAM data input at the fast
corner, 24 slew and 1 capacitance misses, clock-pin slew 353.48 ps. Routing, antenna, parasitics, DRC, LVS (SRAMs as
black boxes), the gate-level runs, bench, coverage, mutants, power, IR, equivalence and crossings passed. The misses
stand in `signoff/pending` with their figures and causes.

The clean `make signoff` of 7804c95 stopped in global routing: the repair after global routing stopped in its own
incremental route (GRT-0232). The flow now lets the repair's incremental routes keep overflow and follows each with a
strict full route (run R24, variant grtC: global routing at -1.76 ns against R15's -2.11 ns, then detailed routing
with no violation and no antenna violation). Leaving the repair to the ECO stage instead (variant grtA) routed, but
ended at -2.706 ns and -2,032 ns of total negative slack. No run of this commit has finished the ECO stage, and no
`make signoff` from a clean checkout has been run on it.

## Targets and results

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput, four links with markers | >= 117.5 M events/s | 117.51 | testbench workload run, R18 (`signoff` bench) | met |
| Latency, head to port, no contention | <= 13 core cycles | 12 | testbench latency run, R18 | met |
| Testbench on RTL and both netlists | all runs pass | R22: bench 18 of 18 items, gate-level 20 of 20 | `signoff` bench and gatesim, R22 | met |
| BIST on the final netlist, through the ring | passes | passes on R22 and R20; failed on R18 (status 0x6, bank 0) | `signoff` gatesim, R22; `signoff --only` gatesim, R20 | met |
| Mutants caught | 26 of 30 all, 14 of 20 control | 27 of 30, 18 of 20 control (caught or hung; 3 and 2 survivors) | `signoff` mutants, R22; commit 2f81cd9 | met |
| Line and branch coverage | >= 90% | 99.33% lines, 95.94% branches (commit 2f81cd9); 3 of 3 items pass on R22 | `signoff --only coverage`, commit 2f81cd9; `signoff` coverage, R22 | met |
| Size | about 31,000 cells | 32,264 logic cells at `PULSE_DEPTH` 8 | run R01, eb1ab5e | set by `PULSE_DEPTH` |
| Outline at RTL freeze | 52%, 3:1, die 4,892,654 to 4,902,450 um2 | 3,833.28 x 1,277.64 um (4,897,552 um2), 53% after placement | runs R10 to R12 (15510c9 on) | built |
| Setup slack, every mode, slow corner | >= 0 | R22: -2.371 ns, 245 of 14,144 endpoints, TNS -190.4 ns, the worst 116 behind one ECO buffer (`fanout28972`, 430 fF on a net routed around link 3's SRAM row), then the merge's head compare at -1.265 ns; R20 -2.036 ns; R18 -2.097 ns; R07 -4.996 ns | `signoff` slack, R22 (ECO of 7804c95) and R18; `signoff --only`, R20 | open |
| Hold slack, every mode | >= 0 | R22: -0.026 ns at the fast corner on one endpoint (`u_registers.table_wdata_lo[10]` into bank 0's `A_DIN[10]`); met on R20 | `signoff` slack, R22; `signoff --only`, R20 | open |
| Slew, capacitance, fanout | library limits | R22: 24 slew (worst 2.951 ns at the `SCE` pins of `u_table.bist_dout3`, limit 2.507 ns), 1 capacitance (`fanout28972`, 429.8 fF), 0 fanout misses (func, slow); R20 33/27/0; R18 48/34/0; R07 480/135/25 | `signoff` electrical, R22; `signoff --only`, R20 | open |
| Core clock skew, slow corner | <= 0.6 ns | R22: 0.916 ns (typical 0.678, fast 0.513 ns); R20 1.433 ns (bank 0's BIST clock unbalanced); R18 0.947 ns | `make clock-check` with sign-off's SPEF, R22, R20, R18 | open |
| Clock-pin slew, sign-off | <= 150 ps at the typical corner | R22: 353.48 ps at `u_link2.capture_valid`, 33 of 6,274 pins; R20 386.78 ps; R18 339.67 ps | `signoff` clocks, R22; `signoff --only`, R20 | open |
| Clock-path slew | <= 0.24 ns at the slow corner (SDC) | R22: worst 0.426 ns at `u_link2.capture_valid`, 35 of 12,348 pins over (func, slow); R20 0.462 ns; R18 0.409 ns | `make clock-check` with sign-off's SPEF, R22, R20, R18 | open |
| Flops behind clock gates | >= 90% | 95.31% (5,980 of 6,274), 143 gate cells, none below another | `make gating` on the final netlist of R22 | met |
| Scan chains | 16, each <= 700 flops, shift through all | 11 core chains of 504 to 514, 4 link chains of 106, 1 ring chain of 216; all shift | `make scan-shift` on the final netlist of R22 | met |
| Static IR drop at full load, five feeds per rail | <= 1.6% | 0.35% VDD, 0.38% VSS | `signoff` ir, R22 | met |
| Idle standard-cell power | <= 15% of full load | R22: 20.33% (8.200 of 54.372 mW) with SPEF; R20 20.41%; R07 20.84%; a tree of `sg13g2_buf_4` and `sg13g2_buf_8` (R23) lowered both workloads alike, 17.95% at the tree against 17.94% | `make power-workloads`, R22; R23 at the tree | open |
| One link at a quarter rate | <= 35% of full load | R22: 33.18% (18.040 of 54.372 mW) with SPEF; R20 33.19%; R07 39.02% | `make power-workloads`, R22 | met |
| BIST power, each pass | below full load | R22: 24.852 mW (banks), 20.950 mW (links) | `make power-workloads` with SPEF, R22 | met |
| Routing | no violation | R22: 0 violations, no open net, antenna clean. R20 failed on minimum-area markers (patches dropped, fixed in 1552b6e) | `signoff` routing and antenna, R22 | met on R22 |
| DRC, LVS | clean | R22: DRC 3 of 3 items (main and extra rules; density not checked), LVS clean with SRAMs as black boxes; R18 the same | `signoff` drc and lvs, R22 and R18 | met |
| No TopMetal2 | none | no shape | `make topmetal2`, R22 | met |
| Four-state reset simulation, final netlist | no control output unknown | 0 unknown after reset (chains end on a reset flop since 15510c9) | `make xprop-netlist`, R22 | met |
| Crossings | every crossing listed and proved | every item passes | `signoff` crossings, R22 | met |

Figures of the testbench come from its own runs on the RTL, and power figures from its runs on the routed netlist
with the extracted SPEF at the typical corner. The SRAM figures rest on the kit's Liberty views. The run records in
`runs/` give the reports behind each figure.

## What is open

- Setup. On R22 the worst 116 endpoints run through one buffer that the ECO stage added for a fanout limit
  (`sg13g2_buf_1`), whose net routes around link 3's SRAM row: 430 fF at 2.71 ns of transition, which the repair,
  timing new nets from their placement, did not foresee. A second repair round on the routed and extracted result
  is the next step for the stage. Behind it lies the merge's head compare (-1.265 ns on R22, -1.172 ns on R21): the
  one-cycle loop (four 48-bit time compares, the choice, the marker check and the pop into every head register) has
  about 20 logic levels, and the rest of the 8.51 ns goes on wire between the four links' head registers, 950 um
  apart. Three placements of the loop did not route (R12, R17, R19). The next step there is in the logic: a compare
  one cycle less deep, or the next heads' order prepared a cycle ahead.
- Hold: one SRAM data input at the fast corner on R22 (-0.026 ns), inside the ECO's 0.03 ns hold margin as
  estimated before its reroute.
- Electrical limits (R22: 24 slew misses, the worst on the scan-enable pins of bank 3's BIST read-back registers,
  and the buffer above), clock-pin slew (353.48 ps at the typical corner against 150 ps, 33 pins), core clock skew
  (0.916 ns) and clock-path slew (0.426 ns).
- Idle power: 20.33% of full load against 15% (R22). A tree of `sg13g2_buf_4` and `sg13g2_buf_8` (run R23) saved
  6.9 mW at full load and 1.4 mW in idle at the tree and gained 0.115 ns of setup there, but left the ratio where
  it was; it is not yet in the flow. What stays in idle is mostly the 294 registers outside every gate and the tree
  that reaches them (about 2.7 of 4.9 mW at the tree), which needs a change in the RTL's clocking.
- Release 1.0 and the clean `make signoff`. The clean run of 7804c95 stopped in global routing (GRT-0232 in the
  repair's own incremental route). The global-routing and detailed-routing stages of this commit pass on that run's
  clock tree (run R24), but the commit has not been taken through the ECO stage and sign-off. A `make signoff`
  from a clean checkout takes about 4.5 hours and has not been run.
- The views (`make views`, `make views-read`) were built and read from R22's final database; every check passed
  (the integration notes give what was read).

## Power by workload

Run R22's routed netlist with the SPEF of `make finish` at the typical corner, with the activity of the testbench run
named, over its measured window (`make power-workloads`). Every pin took its activity from the simulation. SRAM
figures rest on the kit's Liberty views (`typ_1p20V_25C`). Cells means standard cells outside the clock network.

| Workload | Testbench run | Window (ns) | Total (mW) | Cells (mW) | SRAM (mW) | Clock (mW) |
|---|---|---|---|---|---|---|
| Full load | `workload` | 54,087 to 88,127 | 54.372 | 17.811 | 14.066 | 22.496 |
| Idle | `idle` | 49,303 to 83,340 | 8.200 | 1.942 | 0.004 | 6.254 |
| One link at a quarter rate | `one_link` | 49,487 to 84,681 | 18.040 | 6.078 | 2.318 | 9.644 |
| BIST, bank pass | `bist` | 41,535 to 128,728 | 24.852 | 4.374 | 10.259 | 10.219 |
| BIST, link pass | `bist` | 128,813 to 216,007 | 20.950 | 4.400 | 6.075 | 10.475 |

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
(`apt-get install rumur`) and a C compiler.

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
| `make picture` | `doc/placed.png` from the placed database |
| `make layout-image` | `doc/layout.png` from the final GDS |
| `make views` | hand-off views in `build/views` from the final database: GDS, LEF abstract, Liberty and SPEF per corner, netlist, SDC per mode |
| `make views-read` | reads every view once in fresh sessions and compares each Liberty model with the block's own port timing |
| `make views-table` | the pin table of the integration notes, from the LEF that `make views-read` listed |
| `make decap-drc` | both decap cells of the kit abutted to every cell type of the netlist, through the kit's Metal1 rules |
