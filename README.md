# Malanga-TOF

Malanga-TOF is the time-of-flight stamper and wavelength converter of the Malanga neutron event aggregator. It takes
64-bit events from four detector links on their own clocks, merges them in time order with the source-pulse markers,
finds the pulse that each event belongs to, reads the pixel's calibration entry and sends one 64-bit word (pixel,
TOF, wavelength) per 117.5 MHz core cycle to the output framer. A register ring on its own clock reaches the
calibration table, the counters and the memory BIST. The block is one flat level, `malanga_tof`, on IHP SG13G2 with
twelve of the kit's SRAMs, in a 3:1 strip between the link deserializers (south) and the framer (north).

![Placed design](doc/placed.png)

The picture shows the placed design of run R02 (generated from its database by `make picture`): hatched boxes are
the SRAMs (table banks along the north edge, the two buffer rows of the four links along the south), coloured dots
are the flip-flops of each unit (blue link ingress, red merge and pulse history, green compute and table, orange
output FIFO and counters, purple ring, registers and BIST) and grey dots all other cells.

**The design is not signed off.** It has been synthesised, placed, given clock trees and routed globally (run R04).
Detailed routing has not converged yet, so there is no GDS, and the full sign-off run is still to come.

## Targets and results

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput, four links with markers | >= 117.5 M events/s | 117.51 | testbench workload run, 61b96bf | met (RTL) |
| Latency, head to port, no contention | <= 13 core cycles | 12 | testbench latency run, 61b96bf | met (RTL) |
| Testbench, ten runs | all pass | all pass, 53 s in CI | `signoff run --only bench`, 39982b6 | met |
| Mutants caught | 26 of 30 all, 14 of 20 control | 26 of 30, 17 of 20 | `signoff run --only mutants`, 61b96bf | met |
| Line and branch coverage | >= 90% | 99.3% lines, 95.8% branches | `signoff run --only coverage`, 61b96bf | met |
| Size | about 31,000 cells | 32,264 logic cells at `PULSE_DEPTH` 8 | run R01, eb1ab5e | set by `PULSE_DEPTH` |
| Outline and utilisation | 3:1, 52% | 3,821.76 x 1,273.86 um, 52.3% at floorplan and placed (sized at 52.0%) | run R02, 39982b6 | met |
| Placed setup slack, func, slow corner | >= -0.43 ns at placement | -0.007 ns (R02), +0.003 ns (R04) | runs R02 and R04, 39982b6 and b7cd526 | met |
| Setup slack after the clock tree, func, slow corner | >= 0 | -1.812 ns (clock-gating checks), TNS -33.9 ns | run R04, b7cd526 | open |
| Hold slack after the clock tree, fast corner | >= 0 | -0.026 ns (link 0 input ports) | run R04, b7cd526 | open |
| Global routing overflow | 0 | 0 | run R04, b7cd526 | met |
| Flops behind clock gates | >= 90% | 95.23% (synthesised netlist) | `make gating`, 39982b6 | met |
| Scan chains | 16, each <= 700 flops | 11 x 502, 4 x 106, 1 x 216 | scan shift check on the placed netlist, 39982b6 | met |
| Core clock skew, slow corner | <= 0.6 ns | 0.931 ns with the stock tree | `make clock-check` on the tree of run R04, b7cd526 | open |
| Clock-path slew | <= 0.3 ns (SDC) | 0.718 ns worst, at a table bank's BIST clock pin | `make clock-check`, run R04 | open |
| Static IR drop at full load | <= 1.6% | not run | | open |
| Idle standard-cell power | <= 15% of full load | 14.79% placed, 20.31% with the stock clock tree (estimates) | run R05 | open |
| One link at a quarter rate | <= 35% of full load | 32.55% placed, 39.33% with the stock clock tree (estimates) | run R05 | open |
| DRC, LVS, antennas | clean | not run | | open |

Figures marked RTL come from the testbench on the RTL. The run records in `runs/` give the reports behind each
figure. The SRAM figures rest on the kit's Liberty views.

## What is open

- Detailed routing (it stopped improving after three passes, with about 14,000 violations, most on Metal2; the
  global-route layer adjustments never reached the router in run R04), fill, GDS and the full sign-off run in the
  modes func, bist and shift.
- The scripted core clock trunk of the plan, since the stock tree misses the skew limit (run R04).
- A new flow run on the RTL of commit c5b750c, which clocks the head queues from the merge's branch and gives each
  SRAM group its own BIST port registers. Those were the causes of run R04's worst misses (clock-gating checks at
  -1.81 ns, BIST write data at -1.75 ns after global routing). The testbench and mutants pass on it, and its timing
  has not been run yet.
- The Metal5 straps over the whole core, which the plan asks for: the grid as built has Metal1 follow-pins, TopMetal1
  straps and Metal5 macro grids over the SRAMs only, because pdngen stopped with PDN-0178 and PDN-0179 on every
  core-wide Metal5 variant tried (run R02).
- Power of the four workloads on the routed design with extracted parasitics. The estimates of run R05 pass both
  ratios on the placed design and fail both once the stock clock tree is in, which is mostly clock power.
- IR drop, which needs the routed design.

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
| `make clock-check [CLOCK_STAGE=4_cts]` | core clock skew and slew at every clock-tree pin, each mode and corner |
| `make power-workloads NETLIST=... ODB=... [SPEF=...]` | power of the four workloads and their ratios |
| `make signoff` | a clean rebuild to GDS, the full sign-off run and every own check |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make scan-shift NETLIST=...` | shifts a pattern through every scan chain of a netlist |
| `make xprop-rtl`, `make xprop-netlist NETLIST=...` | four-state reset simulation in Icarus |
| `make gating NETLIST=...` | share of flip-flops behind clock gates |
| `make topmetal2 GDS=...` | checks that the GDS holds no TopMetal2 shape |
| `make model` | the Murphi models of the merge |
| `make picture` | `doc/placed.png` from the placed database |
