# Malanga-TOF

Malanga-TOF is the time-of-flight stamper and wavelength converter of the Malanga neutron event aggregator. It takes
64-bit events from four detector links on their own clocks, merges them in time order with the source-pulse markers,
finds the pulse that each event belongs to, reads the pixel's calibration entry and sends one 64-bit word (pixel,
TOF, wavelength) per 117.5 MHz core cycle to the output framer. A register ring on its own clock reaches the
calibration table, the counters and the memory BIST. The block is one flat level, `malanga_tof`, on IHP SG13G2 with
twelve of the kit's SRAMs, in a 3:1 strip between the link deserializers (south) and the framer (north).

![Layout of run R20](doc/layout.png)

The picture is the final GDS of run R20 (drawn by `make layout-image` with the kit's layer colours, cell layers
hidden): the four table banks along the north edge, the two buffer rows of the four links along the south, the
Metal5 and TopMetal1 grid, and the signal routing between them.

**The design is not signed off.** The RTL has one level of clock gating with registered enables (commit e6dcaa8,
after freeze). Its first routed database, run R15 (flow of commit 34bf783), went through the full sign-off run
(run R18, `signoff run --record`, which wrote `runs/signoff.csv`): SIGNOFF FAIL, with setup -2.097 ns on the merge's
head compare, hold -0.065 ns, 48 slew and 34 capacitance misses and clock-pin slew 339.67 ps open, and the structure,
equivalence, BIST gate-level and constrained-endpoint checks failed on one clock-gate input that the tree builder had
left unconnected, and crossings on an entry that named a register synthesis no longer keeps (fixed in cc2c16f). The ECO stage (commit 8acf57d) took that database to run R20: the pin is joined again, hold is
met at every corner and mode, and setup is -2.036 ns. Sign-off of R20 ran without the design-rule check and the
RTL-level checks (bench, coverage, mutants), because the full run takes longer than was left. Its verdict was SIGNOFF
FAIL: routing failed on 9,761 minimum-area and 10 spacing markers (the ECO stage wrote the database after extraction,
which drops the router's patches; fixed in 1552b6e, not yet rerun), antenna on one ratio of 208.24 against 200, and
goals because the bench figures were not measured; setup, electrical limits and clock-pin slew stayed open; every
other check run passed, LVS and IR drop among them. The misses stand in `signoff/pending` with their figures and
causes. Run R21 took R15's database through a stronger ECO stage (data nets repaired to 0.8 ns of transition, nets
with antenna diodes repaired too, bank 0's BIST clock gate balanced behind the gate): setup -1.172 ns, 20 slew and 1
capacitance misses, core clock skew 0.959 ns, antenna clean, but hold -0.231 ns and 117 nets left without wires by an
antenna round that stopped on routing congestion, so its database is not a valid layout and R20 stays the latest
complete one. No `make signoff` from a clean checkout has been run on this commit.

## Targets and results

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput, four links with markers | >= 117.5 M events/s | 117.51 | testbench workload run, R18 (`signoff` bench) | met |
| Latency, head to port, no contention | <= 13 core cycles | 12 | testbench latency run, R18 | met |
| Testbench on RTL and both netlists | all runs pass | R18: bench 18 of 18 items; gate-level 19 of 20 (the BIST run failed on the unconnected bank-0 BIST clock gate). R20: gate-level 20 of 20 | `signoff` bench and gatesim, R18; `signoff --only` gatesim, R20 | met on R20 |
| BIST on the final netlist, through the ring | passes | passes from 4 starts on R20; failed on R18 (status 0x6, bank 0) | `signoff` gatesim, R20 and R18 | met on R20 |
| Mutants caught | 26 of 30 all, 14 of 20 control | 27 of 30, 18 of 20 control | `signoff --only mutants`, commit 2f81cd9 | met |
| Line and branch coverage | >= 90% | 99.33% lines, 95.94% branches | `signoff --only coverage`, commit 2f81cd9 | met |
| Size | about 31,000 cells | 32,264 logic cells at `PULSE_DEPTH` 8 | run R01, eb1ab5e | set by `PULSE_DEPTH` |
| Outline at RTL freeze | 52%, 3:1, die 4,892,654 to 4,902,450 um2 | 3,833.28 x 1,277.64 um (4,897,552 um2), 53% after placement | runs R10 to R12 (15510c9 on) | built |
| Setup slack, every mode, slow corner | >= 0 | -2.036 ns on the merge's head compare (`u_link3.head_data[4]` to `u_link2.head_data[10]`), 161 of 14,144 endpoints, TNS -69.29 ns; R18 (R15 as routed) -2.097 ns; R07 -4.996 ns; R21 (117 open nets, not a valid layout): -1.172 ns, 158 endpoints | `signoff --only` slack, R20 (flow of 8acf57d); `signoff` slack, R18; `signoff --only`, R21 (7483c76) | open |
| Hold slack, every mode | >= 0 | met in every mode and corner (ECO: +0.022 ns slow, +0.010 ns fast); R18 -0.065 ns fast | `signoff --only` slack, R20; R18 | met on R20 |
| Slew, capacitance, fanout | library limits | 33 slew (worst 0.894 ns at link 3's SRAM address pins, limit 0.595), 27 capacitance (BIST read-back registers, up to 355 fF), 0 fanout misses (func, slow); R18 48/34/0; R07 480/135/25; R21 (not a valid layout): 20 / 1 / 0 | `signoff --only` electrical, R20; R18; `signoff --only`, R21 (7483c76) | open |
| Core clock skew, slow corner | <= 0.6 ns | R20: 1.433 ns, the earliest pin being bank 0's SRAM BIST clock, which the ECO joined to a leaf net of the ungated tree without balancing (typical 0.987, fast 0.736 ns); R18, with that pin unconnected: 0.947 ns; R21 (BIST gate balanced, not a valid layout): 0.959 ns | `make clock-check` with sign-off's SPEF, R20 and R18; `make clock-check`, R21 | open |
| Clock-pin slew, sign-off | <= 150 ps at the typical corner | 386.78 ps at `u_link2.link_overflow`, 26 of 6,274 pins; R18 339.67 ps | `signoff --only` clocks, R20; R18 | open |
| Clock-path slew | <= 0.24 ns at the slow corner (SDC) | R20: worst 0.462 ns at `u_link2.link_overflow`, 35 of 12,332 pins over (func, slow); R18 0.409 ns, 31 over | `make clock-check` with sign-off's SPEF, R20 and R18 | open |
| Flops behind clock gates | >= 90% | 95.31% (5,980 of 6,274), 143 gate cells, none below another | `make gating` on the final netlist of R20 | met |
| Scan chains | 16, each <= 700 flops, shift through all | 11 core chains of 504 to 513, 4 link chains of 106, 1 ring chain of 216; all shift | `make scan-shift` on the final netlists of R18 and R20 | met |
| Static IR drop at full load, five feeds per rail | <= 1.6% | 0.35% VDD, 0.38% VSS at 53.9 mW | `signoff --only` ir, R20 | met |
| Idle standard-cell power | <= 15% of full load | 20.41% (8.184 of 40.104 mW) with SPEF; R18 20.28%; R07 20.84% | `make power-workloads`, R20 | open |
| One link at a quarter rate | <= 35% of full load | 33.19% (17.978 of 54.169 mW) with SPEF; R18 33.11%; R07 39.02% | `make power-workloads`, R20 | met |
| BIST power, each pass | below full load | 24.743 mW (banks), 20.853 mW (links) | `make power-workloads` with SPEF, R20 | met |
| Routing | no violation | R18: 0 violations, no open, short or antenna. R20: 0 after the ECO's reroute, but its database was written after extraction, which drops the minimum-area patches: 7,916 Metal2, 1,261 Metal3 and 584 Metal4 min-area, 9 Metal2 spacing and 1 notch markers; one antenna ratio 208.24 against 200 | `signoff` routing and antenna, R18; `signoff --only`, R20 | open on R20 |
| DRC, LVS | clean | R18: DRC 0 markers (main and extra rules; density not checked), LVS clean with SRAMs as black boxes. R20: LVS clean (SRAMs as black boxes); DRC not run | `signoff` drc and lvs, R18; `signoff --only` lvs, R20 | met on R18 |
| No TopMetal2 | none | no shape | `make topmetal2`, R18 and R20 | met |
| Four-state reset simulation, final netlist | no control output unknown | 18,001 samples, 0 unknown (chains end on a reset flop since 15510c9) | `make xprop-netlist`, R18 and R20 | met |
| Crossings | every crossing listed and proved | every item passes (the BIST hold entry renamed in cc2c16f) | `signoff --only` crossings, R15's and R20's databases | met |

Figures of the testbench come from its own runs on the RTL, and power figures from its runs on the routed netlist
with the extracted SPEF at the typical corner. The SRAM figures rest on the kit's Liberty views. The run records in
`runs/` give the reports behind each figure.

## What is open

- Setup on the merge's head compare: -2.036 ns (R20) at the slow corner. The one-cycle loop (four 48-bit time
  compares, the choice, the marker check and the pop into every head register) has about 20 logic levels, and the
  rest of the 8.51 ns goes on wire between the four links' head registers, 950 um apart. Three placements of the loop
  did not route: the head queues lifted after global placement (R12), and the loop held in a window while the rest was
  placed around it, with its logic (R17) and without the head queues' muxes (R19). The next step is in the logic: a
  compare one cycle less deep, or the next heads' order prepared a cycle ahead.
- Electrical limits (R20: 33 slew, 27 capacitance misses; BIST read-back registers and link 3's SRAM address pins),
  clock-pin slew (386.78 ps at the typical corner against 150 ps, 26 pins), core clock skew
  and clock-path slew (see the table), and the idle power ratio (20.41% against 15%; the ungated trees and register
  clock pins above the gates take about 6.2 mW in idle).
- The ECO stage with the data-slew repair (about 3,000 changed nets) does not yet route: the incremental global
  route did not converge in its default 50 rounds (stopped after 53 minutes), and with 5 rounds and the overflow
  allowed, the antenna rounds stop on congestion (GRT-0232) and leave their nets without wires (run R21, 117 nets;
  the stage now fails on such nets). R21's figures (setup -1.172 ns, electrical 20/1, skew 0.959 ns) show what the
  repair gives once it routes. Repairing to 1.0 ns instead changed 2,070 nets, and the incremental global route then
  ended with no overflow in about ten minutes (variant r29, the repair's setup estimate unchanged at -1.039 ns); the
  stage's default is now 1.0 ns. That run's detailed route reached 0 violations, but it stopped before its antenna
  rounds (its script was edited while it ran), so no run at 1.0 ns has reached sign-off yet.
- R20's database lost the router's minimum-area patches, because the ECO stage wrote it after extraction (fixed in
  1552b6e, not yet rerun to sign-off), and keeps one antenna ratio of 208.24 against 200. Its views, built and read
  by `make views` and `make views-read`, carry that GDS.
- The full `make signoff` from a clean checkout (clean rebuild, the ECO stage, sign-off with DRC, own checks) has not
  been run on this commit, and release 1.0 is not made. One such run (commit 4c775a4) was stopped in global routing
  when the ECO stage was seen not to end in the time left; the whole run takes about 5 hours (flow 2 h, ECO stage
  about 50 minutes, finishing 6 minutes, sign-off 92 minutes, own checks about 35 minutes).
- Idle power: the core clock's cells above the gates are 146 `sg13g2_buf_16` of 156 and take 5.03 mW (typical,
  vectorless, R20). Sizing 134 of them down to `sg13g2_buf_8` or `sg13g2_buf_4` (every load under 0.2 ns at the slow
  corner) gave 3.21 mW in the same session, which by arithmetic on R20's figures would put the idle share near 16.6%, but it moved the latest
  register clock from 2.84 to 3.79 ns: the tree has to be built with the smaller buffers, not resized afterwards.

## Power by workload

Run R20's routed netlist with the SPEF of `make finish` at the typical corner, with the activity of the testbench run
named, over its measured window. Every pin took its activity from the simulation. SRAM figures rest on the kit's
Liberty views (`typ_1p20V_25C`). Cells means standard cells outside the clock network.

| Workload | Testbench run | Window (ns) | Total (mW) | Cells (mW) | SRAM (mW) | Clock (mW) |
|---|---|---|---|---|---|---|
| Full load | `workload` | 54,087 to 88,127 | 54.169 | 17.696 | 14.066 | 22.408 |
| Idle | `idle` | 49,303 to 83,340 | 8.189 | 1.945 | 0.004 | 6.239 |
| One link at a quarter rate | `one_link` | 49,487 to 84,681 | 17.978 | 6.045 | 2.318 | 9.616 |
| BIST, bank pass | `bist` | 41,535 to 128,728 | 24.743 | 4.350 | 10.259 | 10.134 |
| BIST, link pass | `bist` | 128,813 to 216,007 | 20.853 | 4.384 | 6.075 | 10.394 |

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
| `make signoff` | a clean rebuild to GDS with the ECO stage, the full sign-off run (its figures written to `runs/signoff.csv`) and every own check |
| `make eco-route` | repair of the routed database against extracted parasitics (data nets to 1.0 ns transition, `ECO_DATA_SLEW`; nets with antenna diodes included, each diode joined again to its pin; hold; setup with `ECO_SETUP=1`), floating clock-gate inputs joined and balanced to their siblings, long clock leaves split with `ECO_CLOCK_SPLIT=1`, a bounded incremental global route and a detailed reroute of every signal net from its guide, with antenna rounds |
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
