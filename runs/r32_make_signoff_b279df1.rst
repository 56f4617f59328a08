=================================================
R32 make signoff from a clean checkout of b279df1
=================================================

Run R32 is ``make signoff NUM_CORES=12`` in a fresh clone of b279df1 (an empty
build folder), started at 14:46 and left alone to its end. It is the first
sign-off of the design since release 1.0: the head queue with its recorded
pop, the output FIFO's entry gates without ``out_ready`` (3d158cd), the tree
step's fix for run R27, the buffer-chain step, the scan-input buffers and two
ECO rounds. Beside it, other jobs ran on the remaining cores.

The flow, stage by stage
========================

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures (the flow's own reports)
   * - synthesis to detailed placement
     - 14:59
     - setup -0.067 ns after placement
   * - clock tree with its repair
     - 15:12
     - setup +0.035 ns, hold +0.049 ns; the buffer-chain step found one chain and cut nothing
   * - global routing with repair after it
     - 15:47
     - setup -0.236 ns, TNS -43.2 ns, hold -0.001 ns, 52,932 cells
   * - detailed routing, antenna rounds, fill
     - 16:17
     - 0 violations (1,246 s of detailed routing)
   * - ECO stage, two rounds
     - 17:59
     - see below

Up to the routed database the run repeats run R31 to the last digit (the same
RTL and the same flow up to the tree; R31 ran 6 threads, R32 12). The tree
builder again left bank 3's BIST clock gate without its clock, and the tree
step joined it and went on.

The ECO stage on its own extraction of the functional mode (slow corner for
setup, both corners for hold):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS
     - Setup TNS
     - Hold, slow and fast
     - Slew and capacitance misses
   * - as routed
     - -0.423 ns
     - -34.0 ns
     - +0.033 and +0.006 ns
     - 13 and 25
   * - round 1, repair estimate (413 cells added, 2,075 nets changed)
     - -0.496 ns
     - -24.0 ns
     - +0.049 and +0.031 ns
     - 1 and 0
   * - round 1, extracted after the reroute
     - -0.632 ns
     - -74.8 ns
     - +0.015 and +0.010 ns
     - 4 and 0
   * - round 2, repair estimate (71 cells added, 286 nets changed)
     - -0.632 ns
     - -73.3 ns
     - +0.092 and +0.030 ns
     - 1 and 0
   * - round 2, extracted after the reroute
     - -0.646 ns
     - -116.7 ns
     - +0.013 and -0.006 ns
     - 2 and 0

Both rounds repair the electrical misses, but each loses setup in its reroute.
The stage routes every signal net again from its guide (the choice of run R16,
after kept wires failed in runs R13 and R20), so the nets that the repair did
not touch come back with other parasitics. Round 2 changed 286 nets and the TNS
still fell from -74.8 to -116.7 ns. Run R25 showed the same loss in its one
round (-1.719 to -2.042 ns).

Where setup is lost
===================

The worst paths after round 1 (its extraction, func, slow), grouped by end
and start:

::

   -0.632   3  u_counters.pending[*]              <- u_link2.bist_dout_low[*]   (window check)
   -0.549   2  u_link1.back_write[*]              <- u_link1.bist_dout_low[*]   (window check)
   -0.361   2  u_link1.stored[*]                  <- u_link1.bist_dout_low[*]   (window check)
   -0.339 235  u_history.g_entry[*].stored_time[*] <- u_link3.popped            (marker take)
   -0.305  12  u_history.newest_time[*]           <- u_link3.popped            (marker take)
   -0.230 142  u_merge.g_queue[*].marker[*]       <- u_link3.popped            (marker take)
   -0.142   1  u_merge.ev_time[*]                 <- u_link3.popped
   -0.111   1  u_history.lk_pulse[*]              <- u_merge.ev_time[*]

``bist_dout_low`` is the capture register of a link's SRAM read. From it the
window check's 48-bit subtract and mask reduction reach the head-queue count,
the ring write pointer and the window-drop counter, 17 levels deep; the marker
take selects the next value of about 1,000 flops in the history and the marker
queue. Both are changed in the RTL since (run R33).

Sign-off
========

``signoff run --record`` ended SIGNOFF FAIL: 26 items passed, crossings
failed, and slack, clocks and electrical are open.

::

   FAIL  crossings    10 of 13 items passed
         fail reset/link0_rst_n: u_mbist.bist_hold: matches no crossing that an earlier entry has not taken
   OPEN  slack        setup -0.64616 ns, func and bist, slow; 648 of 14147 endpoints, 116.7 ns in all
                      hold -0.006487 ns, func and bist, fast; 1 of 14036 endpoints
   OPEN  clocks       clock-pin slew 158.76 ps at typical (at most 150), 6 of 6278 pins
   OPEN  electrical   2 slew pins at bank 1's A_BIST_DIN[8] and [9] (0.6139 against 0.5952 ns);
                      port_buffers: scan_out[11]
   PASS  drc          3 of 3 items passed, 5345 s

The other items passed: lock, design, bench (18 of 18), coverage (99.34% of
lines, 96.03% of branches), mutants (27 of 30, 19 of 20), gatesim (20 of 20),
size, equiv, rtl, structure, placement, macros, grid, routing, antenna, power
(52.87 mW), IR (0.38% VDD, 0.39% VSS), LVS (SRAMs as black boxes), corners,
parasitics, sdc, constrained, exceptions, goals and faults.

The crossings check failed on a name. The MBIST's ``busy`` and ``bist_hold``
are equal registers, and synthesis merged them and kept ``busy``, while the
reset crossing into the links' hold synchronizers is listed under
``u_mbist.bist_hold`` (in R25's netlist both registers stood). Since 9deaa51
``bist_hold`` is assigned from ``busy`` in the RTL, synthesis names the one
register after ``bist_hold``, and ``signoff run --only crossings`` passes on
that netlist (placed database of the flow to global placement). The port
buffer miss is the last flop of chain 11 driving both its own loads and
``scan_out[11]``; since 9deaa51 every ``scan_out`` port gets a buffer after the
stitching (16 of 16 in the flow to global placement, and the floorplan check
traces each chain through it).

Own checks
==========

``make signoff`` ended ``SIGN-OFF FAIL: power-workloads signoff clock-check``.

.. list-table::
   :header-rows: 1

   * - Check
     - R32
     - R25
   * - Scan shift, four-state reset, TopMetal2, floorplan
     - pass
     - pass
   * - Gating share
     - 95.32% (5,984 of 6,278 flops, 139 gates)
     - 95.31%
   * - Idle standard-cell power (limit 15%)
     - 19.59% (7.647 of 39.048 mW)
     - 20.34%
   * - One link at a quarter rate (limit 35%)
     - 35.34% (18.769 of 53.113 mW)
     - 33.13%
   * - Core clock skew, slow (limit 0.6 ns)
     - 1.010 ns (typical 0.719, fast 0.531)
     - 0.824 ns
   * - Clock-path slew, slow (limit 0.24 ns)
     - 0.491 ns at ``clkbuf_leaf_26_core_clk/A``, 4 pins over
     - 0.450 ns, 28 pins over

The worst skew pair at the slow corner is ``u_fifo.g_entry[4].word[52]``
(late, behind its entry gate) against ``u_link2.drop_gray_previous[2]``
(early, outside every gate). The clock-path slew is set by one net of the
tree, ``clknet_3_1_0_core_clk``, which drives two leaf buffers at y = 837 um
and two at y = 305 um from y = 627 um.

Power at the typical corner with sign-off's SPEF (``make power-workloads``):

::

   workload   +test=workload   54087-88127   total 53.113  cells 16.985  SRAM 14.066  clock 22.063 mW
   idle       +test=idle       49303-83340   total  7.652  cells  1.958  SRAM  0.004  clock  5.689 mW
   one_link   +test=one_link   49487-84681   total 18.769  cells  6.937  SRAM  2.318  clock  9.514 mW
   bist_banks +test=bist       41535-128728  total 24.331  cells  4.410  SRAM 10.259  clock  9.662 mW
   bist_links +test=bist      128813-216007  total 20.464  cells  4.465  SRAM  6.075  clock  9.924 mW

What was not run
================

``signoff run --release`` was not run on R32. ``make views`` and
``make views-read`` ran on its final database after the sign-off and passed
every check (50,027 nets in each mode, each corner's model within 0.05 ns at
its 48 port groups and arcs); the integration notes were not brought to R32.
