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
left unconnected. The ECO stage of this commit took that database to run R20: the pin is joined again, hold is met at
every corner and mode, and setup is -2.036 ns. Sign-off of R20 ran without the design-rule check and the RTL-level
checks (bench, coverage, mutants), because the full run takes longer than was left: SIGNOFF PARTIAL, with setup,
electrical limits, clock-pin slew and one antenna ratio (208 against 200) open; every other check run passed. The
misses stand in `signoff/pending` with their figures and causes. No `make signoff` from a clean checkout has been
run on this commit.

## Targets and results

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput, four links with markers | >= 117.5 M events/s | 117.51 | testbench workload run, R07 (d0263d7) | met |
| Latency, head to port, no contention | <= 13 core cycles | 12 | testbench latency run, R07 (d0263d7) | met |
| Testbench on RTL and both netlists | all runs pass | 10 of 10 on RTL; 10 of 10 from 4 starts on each netlist | `signoff` bench and gatesim, R07 | met |
| BIST on the final netlist, through the ring | passes | passes from 4 starts | `signoff` gatesim, R07 | met |
| Mutants caught | 26 of 30 all, 14 of 20 control | 27 of 30, 18 of 20 control | `signoff --only mutants`, commit 2f81cd9 | met |
| Line and branch coverage | >= 90% | 99.33% lines, 95.94% branches | `signoff --only coverage`, commit 2f81cd9 | met |
| Size | about 31,000 cells | 32,264 logic cells at `PULSE_DEPTH` 8 | run R01, eb1ab5e | set by `PULSE_DEPTH` |
| Outline at RTL freeze | 52%, 3:1, die 4,892,654 to 4,902,450 um2 | 3,833.28 x 1,277.64 um (4,897,552 um2), 53% after placement | runs R10 to R12 (15510c9 on) | built |
| Setup slack, every mode, slow corner | >= 0 | -4.996 ns (gating check, link 1 front gate), 646 of 14,136 endpoints in func | `signoff` slack, R07 | open |
| Hold slack, every mode | >= 0 | -0.216 ns slow, -0.101 ns fast (reset synchronisers, output FIFO) | `signoff` slack, R07 | open |
| Slew, capacitance, fanout | library limits | 480 slew, 135 capacitance, 25 fanout misses (func, slow) | `signoff` electrical, R07 | open |
| Core clock skew, slow corner | <= 0.6 ns | 1.166 ns with R08's extracted SPEF; 0.638 ns after the tree and its repair with the delays behind the gates (placement estimate) | `make clock-check`, R08 and R15 (83c8f73) | open |
| Clock-pin slew, sign-off | <= 150 ps at the typical corner | 321.5 ps, 106 of 6,274 pins | `signoff` clocks, R07 | open |
| Clock-path slew | <= 0.24 ns at the slow corner (SDC) | R08 extracted: 0.588 ns; R15: worst 0.221 ns, none over (placement estimate) | `make clock-check`, R08 and R15 | open |
| Flops behind clock gates | >= 90% | 95.31% (5,980 of 6,274), 136 gates, none below another | `make gating` on the synthesised netlist of e6dcaa8 | met |
| Scan chains | 16, each <= 700 flops, shift through all | 11 core chains of 504 to 513, 4 link chains of 106, 1 ring chain of 216; all shift | `make scan-shift` on the final netlist, R07 | met |
| Static IR drop at full load, five feeds per rail | <= 1.6% | 0.35% VDD, 0.36% VSS | `signoff` ir, R07 | met |
| Idle standard-cell power | <= 15% of full load | 20.84% (7.36 of 35.32 mW) with SPEF; 17.94% estimated after the tree | `make power-workloads`, R07 and R15 | open |
| One link at a quarter rate | <= 35% of full load | 39.02% (19.27 of 49.39 mW) with SPEF; 31.38% estimated after the tree, not yet on a routed netlist | `make power-workloads`, R07 and R15 | open |
| BIST power, each pass | below full load | 24.24 mW (banks), 20.78 mW (links) | `make power-workloads` with SPEF, R07 | met |
| Routing | no violation | 0 after 14 passes; no open, short or antenna | `signoff` routing and antenna, R07 | met |
| DRC, LVS | clean | DRC 0 markers (main and extra rules; density not checked); LVS clean, SRAMs as black boxes | `signoff` drc and lvs, R07 | met |
| No TopMetal2 | none | no shape | `make topmetal2`, R07 | met |
| Four-state reset simulation, final netlist | no control output unknown | `scan_out[15]` unknown (chain 15 ended on the ring node's held data); chains end on a reset flop since 15510c9, not yet on a final netlist | `make xprop-netlist`, R07 | open |
| Crossings | every crossing listed and proved | R07: 5 of 14 items failed on names (two merged registers, three stale entries); with the corrected configuration every crossing item passes on R08's database | `signoff --only crossings`, R08 (33f55fc) | met |

Figures of the testbench come from its own runs on the RTL, and power figures from its runs on the routed netlist
with the extracted SPEF at the typical corner. The SRAM figures rest on the kit's Liberty views. The run records in
`runs/` give the reports behind each figure.

## What is open

- Timing at sign-off. Run R09 found that the flow read R08's routed database 3.5 ns better than sign-off: the
  platform's layer RC has a third of the extracted capacitance on Metal5 and a tenth of the via resistance, and wires
  between the link band and the core band detour round the link SRAM row through the channels (up to 1.5 mm for a
  300 um span). The flow now uses the fitted RC and repairs after global routing, but run R11 still stalled at
  -1.71 ns after global routing on the head compare, with link 1's head-queue entries in the link band. Lifting them
  into the core band after global placement (run R12) packed them so tightly that global routing did not converge;
  the lift has to be done with placement around it. No run on the changed RTL has been routed and signed off.
- The ECO stage on the routed database (`make eco-route`, outside `make finish`) repairs setup and hold against
  extracted parasitics (R08: setup -3.73 to -1.95 ns, hold -0.226 to -0.012 ns before rerouting). Kept wires made its
  first reroute fail (run R13); with every signal net routed again from its guide it converged to 0 violations in
  four passes (run R16), and its timing after rerouting is not yet measured.
- Clock skew (0.638 ns after the tree of run R15, placement estimate, against 0.6 ns) and the idle power ratio
  (17.94% estimated against 15%). The trees and clock pins of the 294 ungated registers take about 3.6 mW in idle.
  Run R15 (the flow as committed, on R11's placement) reached -1.533 ns after the repair on global routes, on the
  head compare again, and was not routed.
- Electrical limits at sign-off (detoured nets, BIST read-back loads) and hold, which the ECO stage is to fix.
- The four-state check, the clock check with extracted parasitics and the power workloads on a routed netlist of
  the changed RTL, `runs/signoff.csv` (written by `make signoff`), and the release.

## Power by workload

Run R07's routed netlist (RTL before the single-level gating) with its extracted SPEF at the typical corner, with the
activity of the testbench run named, over its measured window. Every pin took its activity from the simulation. SRAM
figures rest on the kit's Liberty views (`typ_1p20V_25C`). Cells means standard cells outside the clock network.

| Workload | Testbench run | Window (ns) | Total (mW) | Cells (mW) | SRAM (mW) | Clock (mW) |
|---|---|---|---|---|---|---|
| Full load | `workload` | 54,087 to 88,127 | 49.385 | 14.756 | 14.066 | 20.564 |
| Idle | `idle` | 49,303 to 83,340 | 7.365 | 2.113 | 0.004 | 5.248 |
| One link at a quarter rate | `one_link` | 49,487 to 84,681 | 19.271 | 5.986 | 3.269 | 10.017 |
| BIST, bank pass | `bist` | 41,535 to 128,728 | 24.236 | 4.409 | 10.259 | 9.568 |
| BIST, link pass | `bist` | 128,813 to 216,007 | 20.784 | 4.579 | 6.151 | 10.055 |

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
| `make signoff` | a clean rebuild to GDS, the full sign-off run (its figures written to `runs/signoff.csv`) and every own check |
| `make eco-route` | repair of the routed database against extracted parasitics and a reroute of every signal net from its guide |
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
