# Malanga-TOF

Malanga-TOF is the time-of-flight stamper and wavelength converter of the Malanga neutron event aggregator. It takes
64-bit events from four detector links on their own clocks, merges them in time order with the source-pulse markers,
finds the pulse that each event belongs to, reads the pixel's calibration entry and sends one 64-bit word (pixel,
TOF, wavelength) per 117.5 MHz core cycle to the output framer. A register ring on its own clock reaches the
calibration table, the counters and the memory BIST. The block is one flat level, `malanga_tof`, on IHP SG13G2 with
twelve of the kit's SRAMs, in a 3:1 strip between the link deserializers (south) and the framer (north).

![Layout of run R49](doc/layout.png)

The picture is the final GDS of run R49 (drawn by `make layout-image` with the kit's layer colours, cell layers
hidden): the four table banks along the north edge, the two buffer rows of the four links along the south, the
Metal5 and TopMetal1 grid, and the signal routing between them.

**The design is not signed off. Release 1.0 is commit 628a986, released with its misses listed** (see Release 1.0
below). The last complete `make signoff` from a clean checkout is run R50 (0ca84cc). It repeated every figure of run
R48 up to the routed database and of run R49 after it; R49 had taken R48's routed database through the ECO stage of
f70152c, finish, the full sign-off run and every own check. R50's sign-off run ended SIGNOFF PASS, 30 items passed:
setup +0.153 ns and hold +0.085 ns at the slow corner, hold +0.020 ns at the fast corner, no slew, capacitance or
fanout miss, clock-pin slew 102.31 ps, IR 0.360%, crossings 15 of 15, gate-level runs 24 of 24, DRC and LVS (SRAMs as
black boxes) clean. `make signoff` ended `SIGN-OFF FAIL: clock-check`: of the own checks only the clock check failed,
on core clock skew 0.869 ns at the slow corner against 0.6 ns (0.534 typical, 0.374 fast), which stands in
`signoff/pending` with its figures and cause. Idle power 12.75% of full load, one link at a quarter rate 30.61%, BIST
power, clock-path slew (0.197 ns, no pin over), scan shift, four-state reset, gating share (97.98%), TopMetal2 and the
floorplan check passed.

## Since run R48, through run R49

The items below went through run R49 (ECO stage and later, on R48's routed database) and run R50 (`make signoff` of
0ca84cc from a clean checkout), which gave the same figures.

- The ECO stage's first round sizes the always-on clock tree (e3e3872, `flow/clock_power.tcl`). Every cell of the
  tree between a clock port and the clock gates, the ungated registers and the SRAM clock pins toggles at every edge
  in every workload, and in R48 these cells drew 4.24 of the 5.38 mW that the power session totals for idle, most of
  it in 153 `sg13g2_buf_16`. Each such buffer becomes a `sg13g2_buf_8` where every load of it then sees at most
  0.15 ns of transition at the slow corner (`ECO_CLOCK_SIZE`, `ECO_CLOCK_SIZE_SLEW`), and stays otherwise. In R49
  128 of 153 were replaced, and idle standard-cell power went from 15.30% to 12.75% of full load (idle clock 4.457
  to 3.406 mW), one link at a quarter rate from 32.05% to 30.61%. Placing the drop parity synchronisers beside their
  links, the other cause named after R48, would have saved an estimated few tens of microwatts against the 0.105 mW
  that 15% needed, and was not done. The drop-count repair is unchanged: the testbench's `overflow` run with stopped
  link clocks passed in R49's sign-off (bench 20 of 20, gate-level runs 24 of 24), and `make formal-drop-gate`
  passes on main.
- A third ECO round (f70152c, `5_6_eco3`, the default `ECO_ROUNDS=3`) repairs only hold, to a 0.06 ns margin
  (`ECO_HOLD_MARGIN`), and the limits, on the second round's extraction. In R49 the second round's reroute left
  bank 2's `A_DIN[34]` at -0.011 ns of hold at the slow corner and -0.001 ns at the fast corner (its own estimate
  had been +0.043 ns), and that result failed sign-off's slack items. The third round added 84 cells and sized 8,
  and sign-off then read hold +0.085 ns slow and +0.020 ns fast, setup +0.153 ns.

## Since run R47, through run R48

The items below went through run R48, `make signoff` of f20c641 from a clean checkout. The checkout moved on to
e25f988 during the run; the commits between change only the testbench, the documents and the formal targets, so
the flow built f20c641 and sign-off judged it with e25f988's testbench.

- The ring node's held request (`req_write`, `req_addr`, `req_wdata`) has no reset. It is cleared at a ring edge at
  which the node sees the core in reset with `req` low, and a frame that moves for execution at that edge loads it
  instead (f20c641). A frame for this node whose last byte is sampled at or after the first ring edge after
  `core_rst_n` rises is executed. The testbench run `ring_reset_edge` sends one frame per core reset with its last
  byte from three ring edges before to six after that edge, writing and reading `CONTROL` and `TABLE_ADDR` and
  reading each back: 75 cases, 45 answered 0x01 and 30 answered 0x02, every one from edge 0 on answered 0x01 with
  its effect. On 973f324's RTL, where an asynchronous clear could catch the load, it fails with 23 errors (writes
  answered 0x01 without effect, reads answered 0x01 with the value of `ID`). `make formal-held-request` proves on
  the ring node that the held request equals the frame loaded last whenever `req` is high.
- The drop count of each link crosses behind a gate that follows a parity flag (f20c641). The link toggles the flag
  with every drop, the core synchronises it on the ungated clock (two flops per link), and `u_drop_gate` is open
  while the synchronised flag differs from the parity of the counted value, for one edge after, and while the
  drop-count synchroniser differs from the counted value. A drop at any time, a stopped link clock included, reaches
  `LINK_DROPS` within six core cycles of the last change. `make formal-drop-gate` proves this with the count
  changing no faster than a 16 ns link clock and either value taken near an edge (five cycles are not enough, and
  the gate without the settle flag or without the parity term fails). The `overflow` run ends with four link clocks
  stopped low or high while their buffers overflow, drained and restarted: `LINK_DROPS` equals the overflow pulses
  (92, 92, 39 and 63); on 973f324's RTL every case read two short. `make formal-head-queue` passes with the drop-count
  registers compared through their sums.
- Specification: `PULSE_DEPTH` defaults to 8, `TABLE_RDATA_LO` has no reset value, clock periods are minimums, and
  ten further rules are stated (Malanga-TOF interface and integration notes).

## Since run R45, through run R47

The items below went through run R47 (ECO stage and later, on R45's routed database), except where marked.

- The ECO stage mends every macro input whose extracted transition passes 0.55 ns (`ECO_MACRO_SLEW`), besides the
  misses against the limits (f16a8cd, in R45). Each round routes every signal net again after its mending, and in
  R38, R43 and R45 that reroute took SRAM inputs past their 0.595 ns limit. In R45 the listing named 33 pins but kept
  only the 8 of link SRAMs, because it looked each instance up in the database by the timer's unescaped name, and
  bank 3's `A_DIN[33]` (0.560 ns as listed) ended at 0.629 ns. Since 8e201b3 each pin is found through the timer.
  In R47 the listing kept 131 pins in the first round and 17 in the second, and sign-off found no electrical miss
  (worst slew bank 3's `A_MEN`, 0.578 ns against 0.595 ns). The first round's mending cost setup before its reroute
  (-0.098 to -0.255 ns); the second round's sizing took it back (+0.006 ns on its extraction, +0.037 ns at sign-off).
- A clock net whose loads see more than 0.22 ns of transition at the slow corner (`ECO_CLOCK_SLEW`) gets a repeater
  halfway to its far group of loads, fed from the net itself (`ECO_CLOCK_SPLIT=repeat`, the default since 00fe520;
  the repeater's net is `clock_split_N_out` since f951ee9). In run R46, with the trim below, four nets were split in
  the first round and one in the second, and with sign-off's SPEF no clock-path pin passed 0.24 ns at any corner
  (worst 0.211 ns at the slow corner, against R45's 0.260 ns on 5 pins). In R47, without the trim, the same four nets
  were split in the first round and none in the second, and the worst clock-path slew with sign-off's SPEF was
  0.204 ns at the slow corner, no pin over in any mode or corner. R46's netlist, with instance and net both named
  `clock_split_N`, did not build for the power workloads; R47's did.
- The ECO stage can set the core clock's arrivals again from the extracted parasitics (`flow/clock_trim.tcl`,
  `ECO_CLOCK_TRIM=1`, run R46): leaf chains shortened or lengthened to a target, early subtrees and registers delayed
  below their gates, each move bounded by setup. On R43's final database with sign-off's SPEF it took the skew from
  1.092 to 0.525 ns at the slow corner as estimated. In R46, on R45's routed database, the registers that it delayed
  arrived up to 0.17 ns later once routed than estimated, the second round's target rose from 2.964 to 3.061 ns, link
  3's low buffer SRAM stayed at 2.59 ns (held by its read path's setup slack), and sign-off's SPEF gave 0.888 ns slow
  and 0.517 ns typical, with setup -0.087 ns and hold -0.033 ns. It is off by default and was not in R47.
- After global routing and its repairs, the core clock's delay chains can be set again from the global-route
  parasitics (`flow/clock_balance.tcl`, `CLOCK_BALANCE=1`, run R44). Each gated subtree arrives within about 0.1 ns,
  but on R42's database, which R43 repeats, the subtrees arrived from 2.65 to 3.31 ns at the slow corner: their
  chains had been sized on the placement estimate. One pass changed 75 of 124 chains (50 buffers removed, 42 added)
  and took core clock skew from 0.978 to 0.643 ns at the slow corner and from 0.682 to 0.432 ns at the typical corner
  on that database. In the flow's global-route stage it gave 0.677 and 0.450 ns, but the full route after the
  incremental one routed a leaf net across the link SRAM row again and left six register clock pins over 150 ps
  (worst 239 ps at the typical corner), so the step is off by default. Not yet routed in detail; not in R47.
- The `bist` run checks March C- at the BIST pins of all twelve SRAMs (element order, addresses, operations, write
  data, idle edges, the two passes). The SRAMs' `[[macro]]` models in `tb/sram_models.sv` wrap the kit's
  behavioural cores and hand the pins to the testbench, which may not reach inside the design, so the check runs on
  the RTL and on every netlist. It failed on twelve faulty variants of the engine and the SRAM wrappers, eight of
  them seen by no other check of the run, and on a synthesised netlist with two BIST address pins swapped, and it
  passes on the RTL of 26a31da and on its synthesised netlist from all four starts. The mutants check gives the same
  scores before and after it (29 of 30 and 19 of 20) with the same two survivors, because neither changes an SRAM
  access. `make formal-gate-reset` and `make formal-mbist-address` prove that the two survivors of R43 and the
  candidate-gate survivor of R38 change no port (Malanga-TOF surviving mutations). In R47 sign-off's bench, gatesim
  (22 of 22 on the final netlist) and mutants (29 of 30, 19 of 20) ran with it and passed.

## From run R38 to run R43

The items below went through run R43 together. Their "not yet" notes are those of the time before it.

- The gating of run R39 is in main (f7ef25c). It is run R37's: the read-pointer and link-side synchronisers, the
  drop-count synchroniser, the register file's handshake state, the head queue's loads and the FIFO's writes behind
  registered gates, and the idle links' and the marker port's data masked with their valid flags. The head queue
  now chooses its shown entry with a flop (`show_second`) loaded with the pop, so the entry count stays off the
  merge's one-cycle compare, where R37's select had cost 1.45 ns. At the clock tree (placement parasitics, typical
  corner) idle is 12.72% and one link 30.23% of full load (main's RTL there: 18.60% and 35.36%). Setup at global
  routing reads -0.144 ns on 6 endpoints with the functional constraints (R36 -0.05 ns), all from
  `u_link1.show_second` through the merge's compare. Bench 19 of 19, coverage 99.35% and 97.53%, mutants 29 of 30
  and 19 of 20, the four formal targets of that time (head queue, window check, marker take and gating), four-state
  reset and crossings at the tree (14 of 14) passed. 121 flops stay outside every gate (98.09%).
- The clock tree's steps (e27caa4, run R40): the early-pin alignment groups registers by place too (one band
  between macro rows, 150 um), and a leaf buffer whose registers lie together across a macro row moves to them.
  On R36's placement at global routing, core clock skew went from 0.984 to 0.720 ns, register clock pins over
  150 ps at the typical corner from 22 to 6, and clock-path pins over 0.24 ns from 29 to 12, while the worst
  clock-path slew rose from 0.382 to 0.455 ns at the inputs of `u_link1.head_clk`'s leaf buffers, whose parent
  net still crosses the row. Setup there went from -0.024 to -0.049 ns.
- The ECO stage's second round sizes cells on its failing setup paths (b035bf5, run R41), and its antenna rounds
  end when `check_antennas` finds nothing (de96f7a): `repair_antennas` had returned true after rounds that found
  no violation, so every round ran three extra detailed routes of the whole block.
  Since 3aca569 the sizing works to a margin of 0.3 ns. On R38's first-round result that round ended at +0.034 ns
  after its reroute, where R38's own round without margin ended at -0.084 ns, and sign-off's slack items then
  passed in every mode and corner (hold +0.006 ns at the fast corner); 3 slew misses at SRAM BIST inputs remained.
- Run R42 took main (de96f7a) to global routing: setup -0.080 ns in the flow's report and -0.171 ns on the own read,
  every register clock pin under 150 ps at the typical corner, 7 clock-path pins over 0.24 ns (worst 0.305 ns),
  core clock skew 0.978 ns at the slow corner, and idle 12.73% and one link 30.24% of full load at the tree.


## Since release 1.0

Runs R32 (b279df1) and R38 (b035bf5) are the complete sign-offs since the release. The items below led up to R38.

- Run R34, `make signoff` of c6e5d97, stopped in its first global route: 23 overflows, all in gcells under
  TopMetal1 straps (x = 1,598 and 1,612 um at the centre, 1,289 um), where the supply via stacks from the Metal1
  rails take Metal5 tracks and the east-west traffic is heaviest. With the Metal5 adjustment at 0.10 instead of
  0.15 (636ec18) the same tree routes without overflow.
- The ECO stage's repair no longer runs `repair_design` on placement estimates (e9ff1b3, default since f43ecc3). On
  R32 that repair had added 378 buffers and resized 455 cells, among them a `sg13g2_buf_1` that took eight loads of
  a capture register's `buf_4` and cost the window check 0.85 ns, and the round lost 0.209 ns. The round now mends
  only the nets that its extraction shows over 1.0 ns or over the library's load limit, by sizing the driver up or
  adding a `sg13g2_buf_8`. On R33b's routed database (run R35) that round gained 0.122 ns (-0.422 to -0.300 ns).
- The flow's constraints repair data nets to 1.0 ns of transition at the slow corner (735faa7), where only the ECO
  stage did before. In run R36 setup after the tree went from -0.507 ns (R33b) to +0.042 ns, at global routing from
  -0.700 to -0.02 ns (flow report), and as routed from -0.422 to -0.136 ns with 4 endpoints left (the pulse lookup
  and bank 3's `A_REN`), for 1,927 more cells (54,732 at global routing).
- Run R36's one ECO round moved setup to -0.211 ns and fast hold to -0.071 ns (bank 1's `A_DIN[48]`, whose hold time
  is 0.361 ns) in its reroute of every signal net; its repair had estimated +0.030 ns of hold. The stage's second
  round, which reads that extraction, was not run.
- Run R37 found where idle and one-link power go (R32's reports): about 6.8 mW in every workload is the tree above the
  gates and the 294 ungated registers. The write-pointer and reset synchronisers that must see every edge stay
  outside; the read-pointer and link-side synchronisers, the drop-count synchroniser, the register file's handshake
  state, the head queue's loads and the FIFO's writes now sit behind registered gates, and the idle links' and the
  marker port's data are masked with their valid flags. 121 flops stay outside every gate (share 98.09%). At the tree
  (placement parasitics, typical corner) idle goes from 18.60% to 12.66% and one link from 35.36% to 30.12% against
  c6e5d97 at the same stage; setup there is -0.144 ns against +0.011 ns. A formal proof showed the FIFO and the
  register file equal at their ports to c6e5d97, the head-queue proof passed with new invariants, and the bench,
  coverage, mutants (28 of 30, 19 of 20), crossings, gate-level runs and equivalence passed on it. Merged with
  the flow changes above (5ce399a), it reached global routing without overflow only with Metal3 at 0.45, and the
  functional constraints there read -1.452 ns, TNS -76.2 ns (R36 -0.05 ns), from `u_link2.stored[1]` through the
  head compare into the link credits and the merge's event registers: the head queue now shows its second entry
  only when that entry holds the next event, which lengthens the merge's one-cycle path. The gating RTL was taken
  out of main again (its record stays), and returned with the select registered as run R39 (above).

- Run R32. Up to the routed database it repeats run R31 exactly: global
  routing -0.236 ns, TNS -43.2 ns; as routed, on the ECO's extraction, -0.423 ns, TNS -34.0 ns, 13 slew and 25
  capacitance misses. Both ECO rounds mend the electrical misses and lose setup in their reroute, which routes
  every signal net again from its guide: -0.632 ns after the first round and -0.646 ns (TNS -116.7 ns) after the
  second, equal to sign-off's figure. After the first round the worst paths were the window check out of a link's
  SRAM capture register (-0.632 ns) and the marker take into the pulse history and the marker queue (-0.339 ns,
  about 390 endpoints).
- The window check is split at the mask edge in the RTL (f0fbcd1). The link ingress no longer forms the captured
  time's 48-bit offset from the window base: it compares the upper bits with the base, or with a registered window
  end after a borrow in the lower bits, and the lower bits with the end (Malanga-TOF plan, Window bounds).
  `make formal-window-check` proves the new check equal to the subtract for every bound that the history can hold,
  and the history's bound register to that form by induction.
- The marker take is recorded in one flop (604c91b), and the marker queue and the history entries move one edge
  later, so the late take no longer selects the next value of about 1,000 flops. `make formal-marker-take` proves
  the merge and history equal at their ports to those of b279df1 (k-induction, BMC from reset, a variant that must
  fail). Both changes together (b3215e6): testbench 18 of 18, coverage, mutants 27 of 30 and 19 of 20 (the same four
  surviving mutations as b279df1), `make formal-head-queue` passes (now on z3).
- Run R33 took the two changes through the flow of b279df1 to
  global routing and detailed routing. With both, the functional constraints at global routing leave 5 endpoints
  at -0.24 ns, TNS -0.62 ns (R32's database, read the same way: 338 endpoints, -0.20 ns, TNS -21.75 ns): the
  marker-take and window-check paths are gone, and the link credit counters behind the merge's issue remain.
  As routed, on the ECO stage's extraction, setup is -0.422 ns with TNS -5.44 ns (R32 -0.423 ns, TNS -34.0 ns):
  the worst path is still the window check, now slow by drive rather than depth (the capture flop and a
  `sg13g2_buf_1` after it each drive about 0.3 pF at 1.8 ns of transition), and the pulse lookup follows at
  -0.308 ns. The ECO rounds, sign-off and power were not run on it.
- R32's crossings check failed because synthesis had merged the MBIST's equal `busy` and `bist_hold` registers
  and kept the name `busy`. `bist_hold` is now assigned from `busy` (9deaa51), synthesis names the one register
  after `bist_hold`, and the check passes on that netlist (`signoff run --only crossings` on a placed database).
  The scan stitching now also puts a buffer at every `scan_out` port (R32 left `scan_out[11]` without one).
- The testbench has an eleventh run, `scan_reset`. Of the four mutations that survived on b3215e6 and 9deaa51, it
  catches the only one that the ports can show, the counters' increment register without its reset. A functional
  core reset clears that register anyway at the first edge inside the reset, because the unit gate opens during
  reset and every increment is then zero. In test mode the reset synchronisers pass `core_rst_n` straight to the
  clears, so the run stops `core_clk` after the edge that registers a count (an event's transport on each link, and
  a range drop), pulses the core reset in test mode and reads that counter back as 0 in function mode. A pulse under
  backlog, with words waiting at the port, follows. On 4506927 the bench passes 19 of 19 items, coverage is 99.34%
  of lines and 97.48% of branches, and 28 of 30 and 19 of 20 mutants are caught. Outside `signoff`, `scan_reset`
  also passes on R32's synthesised and final netlists from all ones and three random starts.
- The RTL's assertions are checked only at core edges after one that has sampled the synchronised core reset low
  (d531b79, 2ec5ed8). The two synchroniser flops have no clear, so from all ones or random register values the core
  ran for up to two edges before the reset reached it, and a Verilator run of the testbench stopped at the first core
  edge (6 ns) on the history's window bounds or take check. Other random starts fired the checks of the link
  ingress, the merge, the output FIFO and the SRAM wrappers' BIST pins. The wrappers take the reset of their BIST
  pin registers on a port of their own (`bist_rst_n`). Their functional checks are unchanged, because every instance
  forms `MEN` from `REN` and `WEN` or ties one of them high. Every run of the testbench now passes from all ones and
  from three random starts, and `workload` from twenty more. Each changed assertion still fails the testbench on a
  faulty variant of the RTL, and the three formal targets pass with their variants failing. On 6980a88 the bench
  passes 19 of 19 items, coverage is 99.35% of lines and 97.53% of branches, and 28 of 30 and 19 of 20 mutants are
  caught, with the same three survivors as below.
- Three mutations still survive, and none of them changes a port. Bank 2's SRAM gate without its reset term gives
  that SRAM no clock edge during a core reset, while its `MEN` is low. The compute candidate gate with its reset
  term inverted is open in every cycle outside reset. The stage after it takes the candidate registers only at the
  edge after one with the lookup valid flag set, when both versions loaded them from the same inputs, and during
  reset their asynchronous clear holds them. The MBIST address bit 1 inverted outside the `RUN` step toggles only in
  the guard and drain steps, an even number of edges each, while every BIST enable is low. `signoff` proves or sets
  aside such mutations, but its proofs of these three run out of time on this design.
- Runs R27 to R31 led up to b279df1: the tree step's fix for a clock-gate input that the tree builder left open
  (419ea47), the head queue with its recorded pop and the FIFO's entry gates without `out_ready` (3d158cd, proven
  equal to release 1.0's link ingress by `make formal-head-queue`), the buffer-chain step (R30), and the
  clock-crossing step of R29, which is off by default (`CLOCK_CROSSING_LIMIT=none`) after it lost setup on R31's
  placement.
- `make views` and `make views-read` were run on R32's final database after its sign-off: every check passed (50,027
  nets in each mode, no loaded net without parasitics, each corner's model within 0.05 ns at its 48 port groups and
  arcs). The pin table is unchanged, and the integration notes give R32's figures. Against R25, `core_clk` reaches
  the registers 0.197 ns later at the slow corner and `link2_clk` 0.166 ns earlier, so a chip tree balanced to
  release 1.0's arrivals must be balanced again.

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
| Core clock skew, slow corner | 0.824 ns | <= 0.6 ns |
| Clock-path slew, slow corner | 0.450 ns at the input of `clkbuf_leaf_27_core_clk`, 28 of 12,349 pins over | <= 0.24 ns (SDC) |
| Idle standard-cell power | 20.34% of full load | <= 15% |

## Targets and results

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput, four links with markers | >= 117.5 M events/s | 117.51 | testbench workload run, R32 (`signoff` bench) | met |
| Latency, head to port, no contention | <= 13 core cycles | 12 | testbench latency run, R32 | met |
| Testbench on RTL and both netlists | all runs pass | bench 20 of 20 items, gate-level 24 of 24 (R49) | `signoff` bench and gatesim, R49 | met |
| BIST on the final netlist, through the ring | passes | passes on R49, R48, R47, R45, R43, R38, R32 and R25, with the March C- check at every SRAM's BIST pins since R47; failed on R18 (status 0x6, bank 0) | `signoff` gatesim, R49 | met |
| Mutants caught | 26 of 30 all, 14 of 20 control | 28 of 30, 17 of 20 control on R49; the five survivors are proved to change nothing that the core or a port sees (Malanga-TOF surviving mutations) | `signoff` mutants, R49 | met |
| Line and branch coverage | >= 90% | 99.35% lines, 97.53% branches | `signoff` coverage, R47 | met |
| Size | about 31,000 cells | 32,264 logic cells at `PULSE_DEPTH` 8 | run R01, eb1ab5e | set by `PULSE_DEPTH` |
| Outline at RTL freeze | 52%, 3:1, die 4,892,654 to 4,902,450 um2 | 3,833.28 x 1,277.64 um (4,897,552 um2); 56.6% of the core with cells and macros (R49, 54,902 cells) | runs R10 to R12 (15510c9 on), R49 | built |
| Setup slack, every mode, slow corner | >= 0 | R49: +0.153 ns (func and BIST), +6.632 ns (shift). R48 +0.071 ns; R47 +0.037 ns; R45 +0.023 ns; R38 -0.084 ns; R32 -0.646 ns | `signoff` slack, R49 (f70152c) | met |
| Hold slack, every mode | >= 0 | R49: +0.085 ns slow, +0.051 ns typical, +0.020 ns fast. R48 +0.002 ns slow; R47 +0.024 ns fast | `signoff` slack, R49 | met |
| Slew, capacitance, fanout | library limits | R49: 0 slew, 0 capacitance, 0 fanout (28 of 28 items). R48 0/0/0; R45 1/0/0; R07 480/135/25 | `signoff` electrical, R49 | met |
| Core clock skew, slow corner | <= 0.6 ns | R49: 0.869 ns (typical 0.534, fast 0.374); R48 0.920 ns; R47 1.096 ns; R45 1.088 ns. Attempts: leaf moves and place groups (R40), chains set again at global routing (R44), the ECO's clock trim (R46, 0.888 ns) | `make clock-check` with sign-off's SPEF, R49 | open |
| Clock-pin slew, sign-off | <= 150 ps at the typical corner | R49: 102.31 ps; R48 105.77 ps; R47 143.91 ps | `signoff` clocks, R49 | met |
| Clock-path slew | <= 0.24 ns at the slow corner (SDC) | R49: 0.197 ns at `clkbuf_regs_5_link0_clk/A`, 0 of 12,397 pins over; R48 0.196 ns | `make clock-check` with sign-off's SPEF, R49 | met |
| Flops behind clock gates | >= 90% | R49: 97.98% (6,215 of 6,343); R47 98.09% | `make gating` on R49's final netlist | met |
| Scan chains | 16, each <= 700 flops, shift through all | 16 chains, all shift | `make scan-shift` and `signoff` placement, R49 | met |
| Static IR drop at full load, five feeds per rail | <= 1.6% | R49: 0.360% | `signoff` ir, R49 | met |
| Idle standard-cell power | <= 15% of full load | R49: 12.75% (4.310 of 33.810 mW without SRAM) with SPEF; R48 15.30%; R47 14.65%; R38 21.12% | `make power-workloads`, R49 | met |
| One link at a quarter rate | <= 35% of full load | R49: 30.61% (14.653 of 47.876 mW); R48 32.05% | `make power-workloads`, R49 | met |
| BIST power, each pass | below full load | R49: 21.909 mW (banks), 18.020 mW (links) | `make power-workloads` with SPEF, R49 | met |
| Routing | no violation | R49: 0 violations, no open net, antenna clean | `signoff` routing and antenna, R49 | met |
| DRC, LVS | clean | R49: DRC 3 of 3 items (5,671 s), LVS clean with SRAMs as black boxes | `signoff` drc and lvs, R49 | met |
| No TopMetal2 | none | no shape | `make topmetal2`, R49 | met |
| Four-state reset simulation, final netlist | no control output unknown | 0 unknown after reset | `make xprop-netlist`, R49 | met |
| Crossings | every crossing listed and proved | R49: 15 of 15 items | `signoff` crossings, R49 | met |

Figures of the testbench come from its own runs on the RTL, and power figures from its runs on the routed netlist
with the extracted SPEF at the typical corner. The SRAM figures rest on the kit's Liberty views. The run records in
`runs/` give the reports behind each figure.

## What is open

- Core clock skew (R49: 0.869 ns at the slow corner, 0.534 ns typical, against 0.6 ns), pending after three attempts
  (R40, R44, R46), each off by default.
- Five mutations survive (28 of 30 and 17 of 20): bank 2's SRAM gate without its reset term, an MBIST address bit
  outside the `RUN` step, and three in the held request's clear branch. `make formal-gate-reset`,
  `make formal-mbist-address` and `make formal-held-request` prove that they change nothing that a port or the core
  sees.

## Power by workload

Run R49's routed netlist with the SPEF of `make finish` at the typical corner, with the activity of the testbench run
named, over its measured window (`make power-workloads`). Every pin took its activity from the simulation. SRAM
figures rest on the kit's Liberty views (`typ_1p20V_25C`). Cells means standard cells outside the clock network.

| Workload | Testbench run | Window (ns) | Total (mW) | Cells (mW) | SRAM (mW) | Clock (mW) |
|---|---|---|---|---|---|---|
| Full load | `workload` | 54,087 to 88,127 | 47.876 | 15.598 | 14.066 | 18.212 |
| Idle | `idle` | 49,303 to 83,340 | 4.314 | 0.904 | 0.004 | 3.406 |
| One link at a quarter rate | `one_link` | 49,487 to 84,681 | 14.653 | 5.324 | 2.318 | 7.011 |
| BIST, bank pass | `bist` | 41,535 to 128,728 | 21.909 | 3.814 | 10.259 | 7.835 |
| BIST, link pass | `bist` | 128,813 to 216,007 | 18.020 | 3.872 | 6.075 | 8.073 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `malanga_tof` |
| `tb/`, `model/` | top-level testbench with the SRAM models that report the BIST pins, reference model, Murphi models of the merge |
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
(`apt-get install rumur`) and a C compiler, `make formal-head-queue`, `make formal-gate-reset` and
`make formal-mbist-address` SymbiYosys with z3, `make formal-drop-gate` and `make formal-held-request` SymbiYosys
with Yices, and `make formal-marker-take` and `make formal-gating` SymbiYosys with Yices and z3.
`make formal-window-check` needs only Yosys.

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
| `make eco-route [ECO_ROUNDS=3]` | in the first round, each always-on clock `sg13g2_buf_16` replaced by `sg13g2_buf_8` where none of its loads then sees more than 0.15 ns at the slow corner (`ECO_CLOCK_SIZE`, `ECO_CLOCK_SIZE_SLEW`); repair of the routed database against extracted parasitics (data nets to 1.0 ns transition, `ECO_DATA_SLEW`; then every slew and capacitance miss that the timer still reads with the untouched nets' extracted parasitics, by sizing the driver up or buffering it; nets with antenna diodes included, each diode joined again to its pin; every macro input over 0.55 ns, `ECO_MACRO_SLEW`; hold; in the second round the cells of failing setup paths sized, `ECO_SETUP=size`, and full setup repair with `ECO_SETUP=1`), floating clock-gate inputs joined and balanced to their siblings, a repeater for the far loads of each clock net over 0.22 ns (`ECO_CLOCK_SPLIT=repeat`, `ECO_CLOCK_SLEW`), the core clock trimmed on the extraction with `ECO_CLOCK_TRIM=1`, a bounded incremental global route and a detailed reroute of every signal net from its guide, with antenna rounds. The second round (`5_5_eco2`) repairs the first round's routed result against the first round's extraction, and the third (`5_6_eco3`, the default last) repairs only hold, to a 0.06 ns margin (`ECO_HOLD_MARGIN`), and the limits on the second's extraction |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make scan-shift NETLIST=...` | shifts a pattern through every scan chain of a netlist |
| `make xprop-rtl`, `make xprop-netlist NETLIST=...` | four-state reset simulation in Icarus |
| `make gating NETLIST=...` | share of flip-flops behind clock gates |
| `make topmetal2 GDS=...` | checks that the GDS holds no TopMetal2 shape |
| `make model` | the Murphi models of the merge |
| `make formal-head-queue` | the link ingress against release 1.0 in SymbiYosys: k-induction, BMC from reset, coverage, and a variant that must fail (Malanga-TOF head queue equivalence) |
| `make formal-window-check` | the link ingress's window check against the subtract form for any captured word and any bounds that the pulse history holds, and the history's bounds register against that form by induction, in Yosys's SAT solver, each with a variant that must fail (Malanga-TOF plan, Window bounds) |
| `make formal-marker-take` | the merge and pulse history against their copies of b279df1 in SymbiYosys: k-induction, BMC from reset, coverage, and a variant that must fail (Malanga-TOF marker take equivalence) |
| `make formal-gating` | the output FIFO and the register file against their copies of c6e5d97, from before their entry and control gates were narrowed, in SymbiYosys: k-induction, BMC from reset, coverage, and a variant of each that must fail (run R37) |
| `make formal-gate-reset` | the compute stages against a copy with the candidate gate's reset term inverted, and each table bank's `MEN` against its SRAM gate's enable, in SymbiYosys, each with a variant that must fail (Malanga-TOF surviving mutations) |
| `make formal-mbist-address` | the MBIST against a copy whose address toggles bit 1 in the guard and drain steps, at every output and at each SRAM address while its enable is high, in SymbiYosys, with a variant that must fail (Malanga-TOF surviving mutations) |
| `make picture` | `doc/placed.png` from the placed database |
| `make layout-image` | `doc/layout.png` from the final GDS |
| `make views` | hand-off views in `build/views` from the final database: GDS, LEF abstract, Liberty and SPEF per corner, netlist, SDC per mode |
| `make views-read` | reads every view once in fresh sessions and compares each Liberty model with the block's own port timing |
| `make views-table` | the pin table of the integration notes, from the LEF that `make views-read` listed |
| `make decap-drc` | both decap cells of the kit abutted to every cell type of the netlist, through the kit's Metal1 rules |
