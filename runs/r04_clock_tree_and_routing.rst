===================================
R04 clock trees and first routing
===================================

This run took the design of run R02 from global placement through the capture
register move, the stock clock tree builder, post-tree repair, global routing
and detailed routing (8 threads, corners slow and fast, 8.51 ns). Slack below
is from ``flow/report.tcl`` with the sign-off SDC of each mode, 5% derates and
estimated placement parasitics, with propagated clocks from the tree on.

Capture registers at the SRAM pins
==================================

The ten worst paths of run R02 went from SRAM read data into the capture
registers, because the placer had left those flops away from the pins and the
read nets needed two buffers. ``flow/capture.tcl`` now runs ahead of
``repair_design`` (``PRE_RESIZE_TCL``). It removes the buffers that global
placement had already put on the read nets (83 of them, on link 3 low and
table bank 3) and moves each flop that a ``DOUT`` pin drives to two rows just
outside the SRAM's halo, under its pin. Detailed placement then legalises them
(largest move 25 um).

.. list-table::
   :header-rows: 1

   * - Placed, func, slow corner
     - R02
     - R04
   * - Worst capture path (``*bist_dout*/D``)
     - -0.007 ns
     - +1.003 ns
   * - Setup WNS / TNS
     - -0.007 / -0.007 ns
     - +0.003 / 0.000 ns
   * - Hold WNS, slow and fast
     - -0.003, -0.005 ns
     - +0.001, +0.008 ns

The new worst placed paths are the counters' pending sums and the link
write-back registers, both above zero. The scan-enable net was checked on the
same database. With ``scan_en`` left free in ``constraints/flow.sdc``, the
placer buffers it like any other net, and the unbuffered net of run R02 does
not appear. The worst slew at the 6,288 ``SCE`` pins is 1.94 ns, at the moved
capture registers of table bank 3, against the Liberty limit of 2.51 ns.

Clock tree
==========

The stock builder ran with a cluster size of 8 and a buffer distance of
100 um. It built the trees in 14 s and then balanced the latency of the core
clock's gated subtrees with 282 delay buffers. The insertion delay of the core
clock is 3.4 to 3.9 ns at the slow corner, close to half the period, because
every unit gate and leaf gate adds a gate and a subtree of its own and the
balancer pads every other branch to the deepest one.

.. list-table::
   :header-rows: 1

   * - After the tree (``4_cts``)
     - Slow setup WNS / TNS (ns)
     - Slow hold WNS (ns)
     - Fast setup WNS (ns)
     - Fast hold WNS / TNS (ns)
   * - func
     - -1.812 / -33.922
     - +0.053
     - +1.492
     - -0.026 / -0.418
   * - bist
     - -1.812 / -33.922
     - +0.053
     - +1.492
     - -0.026 / -0.418
   * - shift
     - +6.287
     - +0.053
     - +7.707
     - -0.026 / -0.418

Post-tree repair started from -4.175 ns setup and -0.802 ns hold (flow SDC).
Setup repair was capped at 400 iterations, because it stalls at the same slack
for many minutes, and ended at -1.858 ns with 82 endpoints. Hold repair then
reached +0.050 ns in the flow SDC. Note that the fast-corner hold misses that
are left in every mode (``u_link0.input_data[*]``, -0.03 ns) are input-port
paths, whose budget the mode SDC sets from the mean clock arrival.

Every setup miss of the core clock is a clock-gating check. The worst is the
head-queue entry gate of link 3:

.. code-block:: text

   u_link3.bist_dout_low[5]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)           3.764
   _46104_/Y (sg13g2_o21ai_1)                                          12.198
   u_link3.gen_entry[0].u_entry_gate.u_gate/GATE (sg13g2_slgcp_1)     12.253
   u_link3.gen_entry[0].u_entry_gate.u_gate/CLK                       10.889
   library setup time                                                  -0.424
   slack (VIOLATED)                                                    -1.812

The enable is launched by a capture register that sits behind the link's core
gate, four delay buffers, the capture gate and a four-level subtree (3.76 ns).
The entry gate that it enables is clocked 1.38 ns earlier, straight off the
core gate's subtree. The last stage of the enable is an ``o21ai_1`` with 1.4 ns
of slew on a long wire. The other misses are the remaining entry gates of the
links, the merge's unit gate and the output FIFO's entry gates, all of the same
form. At placement, with ideal clocks, the same paths had slack.

Clock check
===========

``scripts/clock_check`` on the tree (``build/clock_check/4_cts/``):

.. code-block:: text

   CLOCK tree func slow core_clk pins 8398 skew 0.931 ns
   CLOCK pair func slow core_clk late u_table.gen_bank\[0\].u_sram.u_sram/A_BIST_CLK early u_table.bist_dout1\[41\]$_DFF_PN0_/CLK
   CLOCK slew func slow worst 0.718 ns at u_table.gen_bank\[0\].u_sram.u_sram/A_BIST_CLK, limit 0.300 ns, 12450 pins, 32 over

The stock tree misses the 0.6 ns skew limit (0.551 ns at the fast corner), and
32 clock pins at the slow corner and 15 at the fast corner are over the 0.3 ns
clock-path transition limit in every mode. The late end of the worst pair and
most of the slew misses are the SRAMs' BIST clock pins. One ``buf_16`` of the
``bist_clk`` tree drives five BIST clock pins from link 1's buffers to table
banks 0 and 1, about 1 mm apart, on 0.30 pF of wire (0.72 ns of slew).

The head-queue entry gates of each link (``u_link<i>.gen_entry[*].u_entry_gate``)
are clocked from the link's core gate, whose subtree lies in the link band,
while the gates themselves sit at the merge. The net from link 3's core
subtree to its entry gate runs about 1.2 mm without a buffer (0.40 ns of slew
at the gate's ``CLK``). Both the slew and the gating misses above come from
this branch, which spans the link band and the centre.

Global routing
==============

Global routing ran with the layer adjustment of 0.05 on Metal2 to Metal5 that
the platform's ``fastroute.tcl`` set at the floorplan, where the flow reads it.
The larger adjustments that speed up detailed routing on this kit (0.65 on
Metal2, 0.5 on Metal3, 0.15 above) must go into ``PRE_GLOBAL_ROUTE_TCL``, so
that placement does not see them. They were not used in this run. Before
routing, ``flow/antenna.tcl`` puts an ``sg13g2_antennanp`` beside every SRAM
input and beside every gate that an SRAM drives (4,104 diodes), because the
SRAM abstracts carry no antenna values. Timing repair at global routing is
skipped in this pass.

.. code-block:: text

   Metal2          723995        143803           19.86%             0 /  0 /  0
   Metal3          932759        295041           31.63%             0 /  0 /  0
   Total          3331925        580752           17.43%             0 /  0 /  0
   [INFO GRT-0012] Found 360 antenna violations.
   [INFO GRT-0302] Inserted 361 jumpers for 301 nets.
   [INFO ANT-0002] Found 0 net violations.

Global routing took 8 min 17 s with no overflow and no antenna violation
left. The flow's own report at this stage (flow SDC, global-route parasitics)
gives a setup WNS of -2.87 ns and a TNS of -379.7 ns. With the func SDC and
placement parasitics the WNS stays at -1.812 ns and the TNS grows to
-118.9 ns. The new misses are the SRAMs' ``A_BIST_DIN`` pins (-1.75 ns on
table bank 3). Each bit of ``u_mbist.data_value`` feeds every SRAM through a
chain of 25 buffers of fanout 15, with three ``dlygate4sd3`` hold cells
(2.3 ns) in front of it.

Design area is 2,672,698 um2 (56%) after the tree, its repair and the diodes.

Detailed routing
================

Detailed routing started from the global-route database with a cap of 30
iterations. The third pass removed only 8% of the violations, so the run was
stopped at the start of the fourth, after 52 minutes. This run has no routed
database, no fill and no GDS. The last saved database is
``5_1_grt.odb``.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Metal2 shorts / spacing
     - Metal3 shorts / spacing
     - Elapsed
   * - 0
     - 36,252
     - 10,334 / 6,211
     - 9,737 / 1,161
     - 16 min 34 s
   * - 1
     - 15,292
     - 8,169 / 4,879
     - 1,818 / 144
     - 16 min 18 s
   * - 2
     - 14,005
     - 7,568 / 4,235
     - 1,740 / 215
     - 15 min 27 s

Most of what is left is on Metal2, which carries 1,080 mm of wire against
184 mm on Metal4. The next run should set the larger adjustments before global
routing (0.65 on Metal2, 0.5 on Metal3, 0.15 above), so that the global router
moves vertical wiring from Metal2 to Metal4.

What was not checked
====================

- Timing at global routing with global-route parasitics in the mode SDC files
  (the figures above use placement parasitics).
- Detailed routing to the end, fill, the GDS, DRC, LVS and the full sign-off.
- The scripted trunk of the architecture, which the stock tree's skew of
  0.931 ns now calls for.
