=========================================
R37 idle and one-link power at the tree
=========================================

Run R32 left two power targets open: idle standard-cell power at 19.59% of
full load (limit 15%) and one link at a quarter rate at 35.34% (limit 35%,
R25 33.13%). Run R37 finds where the power goes in R32's reports, changes the
RTL at the causes, and measures c6e5d97 and the change through the flow to
the clock tree.

Where the power went in R32
===========================

R32's routed netlist with its SPEF at the typical corner, read again with
R32's activity and split by instance (clock cells by what they feed,
registers by unit, combinational cells by the unit of the registers that
they feed):

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Idle
     - One link
     - Full load
   * - Clock tree above the gates, to the 294 ungated registers
     - 3.06
     - 3.06
     - 3.06
   * - Clock tree above the gates, to the 139 gates (and 14 cells that feed
       nothing)
     - 2.40
     - 2.40
     - 2.40
   * - Clock pins of the 294 ungated registers
     - 1.11
     - 1.07
     - 0.95
   * - Gate cells
     - 0.22
     - 0.31
     - 0.42
   * - Trees below the gates
     - 0.01
     - 3.75
     - 16.19
   * - Other register power (gated registers, data pins)
     - 0.49
     - 3.39
     - 10.98
   * - Combinational cells
     - 0.36
     - 2.48
     - 5.05
   * - SRAM
     - 0.00
     - 2.32
     - 14.07
   * - Total
     - 7.65
     - 18.77
     - 53.11

About 6.8 mW is spent in every workload: the tree above the gates, the
ungated registers' clock pins and the gate cells. That is 89% of idle and
36% of one link. In idle, another 0.48 mW is the idle links' and the marker
port's changing data switching inside the input flops, whose gates hold the
clock low and so leave their master latches open.

Of the ungated registers, 157 are on ``core_clk`` (their clock pins and tree
3.17 mW in idle), 27 on each link clock (0.25 mW each) and 29 on ``ring_clk``
(0.09 mW):

.. list-table::
   :header-rows: 1

   * - Registers (flops)
     - Clock
     - Why they were ungated
   * - Write-pointer synchroniser (4 x 20)
     - core
     - synchroniser: the core cannot know when the link writes
   * - Drop-count synchroniser and its previous value (4 x 12)
     - core
     - synchroniser and a delta register that follows it
   * - Link-reset synchroniser (4 x 2)
     - core
     - synchroniser of an asynchronous reset
   * - Core-reset synchroniser (2)
     - core
     - synchroniser with synchronous assertion
   * - Register file: request synchroniser (2), handshake state, ``ack``,
       ``tab_req``, settle and armed flags, ``CONTROL`` (16)
     - core
     - the synchroniser, and state that had to see the request whenever it came
   * - ``marker_taken`` (1, b279df1 only)
     - core
     - state that must see every edge (recorded in the merge since b3215e6)
   * - Read-pointer synchroniser (4 x 20)
     - link
     - synchroniser
   * - Link-side hold and core-reset synchronisers (4 x 6, after synthesis
       merges the pointer reset synchroniser into the hold one), input valid
       (4 x 1)
     - link
     - reset synchronisers must see edges at release, and the valid flag
       samples every edge
   * - Ring node: reset, acknowledge and core-reset synchronisers (6), frame,
       access and send state (23)
     - ring
     - synchronisers, and state at 20 MHz

The one-link share rose from R25's 33.13% to R32's 35.34%, by 0.78 mW, all in
standard cells outside the clock network (6.101 to 6.937 mW; clock 9.573 to
9.514 mW, SRAM unchanged), while full load fell by 1.2 mW. R25's build is
gone, so the parts come from R32's split and the RTL of 3d158cd, and the tree
runs below confirm them:

* The output FIFO wrote every word into the entry at the write index, also
  when the word went straight to the port register (1,024 entry flops 0.37 mW
  in one link).
* The head-queue gate opened on every recorded pop and every capture and
  clocked both head registers each time (0.33 mW in link 0).
* After a lone event left, ``head_data`` showed the stale second entry for a
  cycle, and the merge's 48-bit compares switched twice per event. The
  merge's logic took 1.02 mW in one link against 0.88 mW at full load.

The change
==========

The causes are answered in the RTL, one commit each (e9eaa41 to 88ac96b), and
the clock gating section of the plan gives the reasoning:

* ``u_pointer_gate`` on each link clock: the read-pointer synchroniser, the
  link-side reset synchronisers and the input valid flag. It closes once the
  synchronised read pointer equals the write pointer.
* ``u_drop_gate`` in each link: the drop-count synchroniser and its previous
  value. It opens on a fill of 256 or more and during a flush.
* ``u_control_gate`` in the register file: the handshake state and
  ``CONTROL``.
* The head gate opens only on a load, and the second entry is shown only
  while it holds the next event.
* A word that finds the FIFO and the port register empty leaves the entries
  alone.
* The link input data and the marker port data are ANDed with their valid
  flags.

What stays ungated (121 flops after synthesis, against 293 for c6e5d97): the
write-pointer and link-reset synchronisers of each link (22 flops each), the
core-reset and ring-request synchronisers (2 each), and the ring node (29 at
20 MHz). The core cannot know when a link writes or resets, or when the ring
requests, so those synchronisers must sample every edge.

Verification
============

* ``signoff run signoff/malanga_tof.toml --only lock,design,bench,coverage,mutants``
  on the final RTL (``build/check_2``): bench 18 of 18, coverage 99.34% of
  lines and 96.08% of branches, mutants 28 of 30 and 19 of 20. The survivors
  are the mutations that survive on c6e5d97 too (a clock gate's reset input
  stuck, ``pending`` without reset, a BIST address bit); c6e5d97 has one more.
  The first pass without the masks (``build/check_1``) gave the same figures.
* ``make xprop-rtl`` passes (0 unknown after reset, 2 of 2 ring answers).
* ``make formal-head-queue`` passes with the new invariants (k-induction
  162 s, BMC to cycle 18 443 s, sixth credit fails at cycle 15).
  ``make formal-window-check`` passes (30 s), and ``make formal-marker-take``
  passes on the masked marker port (868 s).
* ``make formal-gating``, a target that came with the gated RTL, proved the output FIFO and the register file
  equal at their ports to c6e5d97 by k-induction, and its two fault variants
  fail the BMC at cycles 4 and 5 (52 s in all).
* The link ingress asserts at every edge in the testbench that a closed
  pointer or drop gate holds registers whose inputs equal their outputs; no
  run fires them.
* ``signoff run --only crossings`` on the tree database of 57af927 (a copy of
  the configuration pointing at ``4_cts.odb``): 14 of 14 items, 40 + 16 + 40
  crossings through the write-pointer, drop-count and read-pointer
  synchronisers. The check takes a gated clock as its master's, so the gated
  synchronisers need no new setting. The drop count has an entry of its own
  only so that its reason can describe its gate.
* ``signoff run --early`` on the placed database of 57af927: lock, sdc,
  constrained and exceptions pass.

Power at the tree
=================

Each RTL was built from synthesis to the clock tree with the same flow
(``make cts``, 1 or 2 threads, beside other jobs), the netlist written from
``4_cts.odb``, and ``make power-workloads`` run on netlist and database
(placement parasitics, typical corner, every pin annotated). These are
estimates. 88ac96b is the change before the masks.

.. list-table::
   :header-rows: 1

   * - Figure
     - c6e5d97
     - 88ac96b
     - 57af927
   * - Cells after synthesis (macros included)
     - 42,472
     - not kept
     - 43,485
   * - Flops outside every gate, clock gates
     - 293, 139
     - 121, 148
     - 121, 148
   * - Full load (mW)
     - 46.998
     - 45.318
     - 44.975
   * - Idle (mW)
     - 6.129
     - 4.769
     - 3.916
   * - One link (mW)
     - 16.620
     - 14.240
     - 13.546
   * - Idle standard-cell power / full load's (limit 15%)
     - 18.60%
     - 15.25%
     - 12.66%
   * - One link / full load (limit 35%)
     - 35.36%
     - 31.42%
     - 30.12%
   * - BIST bank pass, link pass (mW)
     - 22.041, 18.238
     - 22.072, 18.265
     - 21.404, 17.564
   * - Setup after the tree's repair, func slow (flow report at ``4_cts``)
     - +0.011 ns
     - -0.716 ns, TNS -4.98 ns
     - -0.144 ns, TNS -0.27 ns

Split by part, idle and one link (mW, c6e5d97 against 57af927):

::

   part                    idle             one link
   tree above the gates    3.959 -> 2.902   3.959 -> 2.902
   registers               1.612 -> 0.512   4.516 -> 3.340
   combinational           0.315 -> 0.246   2.289 -> 1.675
   trees below the gates   0.010 -> 0.011   3.230 -> 2.991
   gate cells              0.225 -> 0.239   0.309 -> 0.320

The link clocks' trees above the gates fell from 0.18 to 0.04 mW each, and
the core's from 3.16 to 2.64 mW. In one link, the merge's logic fell from
0.81 to 0.44 mW, and the FIFO's registers and their trees from 0.88 to 0.65 mW.

The worst setup paths after the tree are the merge's unit-gate enable from
``pulse_valid`` (a weak driver far from the gate) and the merge's issue into
``ev_pixel``. The change leaves both paths' logic as it was, but the masks
add 64 AND inputs to ``pulse_valid``. The tree runs of 88ac96b and 57af927
differ by 0.57 ns on these paths, and R33b had -0.507 ns at the same point,
so the figures at this stage say little. The 88ac96b tree also added 80
early-pin buffers where the others added 5 or none.

Not run
=======

Global and detailed routing, the ECO stage, extraction and sign-off were not
run on the gated RTL, so no routed or SPEF power exists for it yet, and the
pending rows keep R32's figures. On the tree database of 57af927 (the same
copy of the configuration), sign-off's gate-level runs pass on the
synthesised and the tree netlist (20 of 20 items, 780 s), and equivalence of
the tree netlist with the synthesised one and with the RTL passes (6 of 6
items each, with ``scan_en`` at 0). ``make scan-shift`` (16 of 16 chains
shift) and ``make xprop-netlist`` (0 unknown after reset) pass on the tree
netlist. The ring node's 29 ungated flops (0.12 mW with their tree) were left
as they are.

Global routing
==============

The gated RTL, merged with the flow changes of run R36 (5ce399a), was taken to
global routing at 12 threads. Its tree met setup (+0.049 ns), its first global
route needed Metal3 at 0.45 to end without overflow (run R34), and the
functional constraints on the global routes read -1.452 ns, TNS -76.2 ns, from
``u_link2.stored[1]`` through the head compare into the link credits and the
merge's event registers (R36, without the gating: -0.05 ns). The head queue's
second entry, now shown only when it holds the next event, sits on that
one-cycle path. The gating RTL was therefore taken out of main again; the
figures above stay as the record of the attempt, and the head-queue part needs
another form before the gating returns.

