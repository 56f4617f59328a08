==========================================
R40 clock leaves and early groups by place
==========================================

Sign-off's clock-pin slew on run R36 (24 pins over 150 ps at the typical
corner) and the own clock check (core clock skew 1.046 ns, 25 clock-path pins
over 0.24 ns) come from a few clock nets that cross the upper row of link SRAMs
(y 359 to 578 um). We read the 24 pins on R36's final database with sign-off's
typical SPEF. They sit on five nets:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Loads
     - Worst pin, typical
   * - ``clock_early_17329403`` (``sg13g2_buf_4`` at y 604 um)
     - 3 write-pointer synchroniser flops of link 0 in the channel (y 283 to 294 um), 2 in the core band (y 703 to 710 um)
     - 193 ps
   * - ``clock_early_24129471`` (``sg13g2_buf_4`` at y 601 um)
     - 2 drop-count flops of link 3 in the channel, 3 of link 2 in the band
     - 188 ps
   * - ``clock_early_27029500`` (``sg13g2_buf_4`` at x 3,225 um)
     - 8 SRAM control flops of link 3 along the channel, x 2,842 to 3,432 um
     - 161 ps
   * - ``clknet_5_12__leaf_u_link1.head_clk``, ``clknet_5_13__leaf_u_link1.head_clk`` (``sg13g2_buf_16`` in the channel, y 321 to 332 um)
     - 5 head-queue flops of link 1 each, all in the core band (y 601 to 627 um)
     - 190 ps

The first three are buffers of the early-pin alignment after the tree: a group
was every early register of one leaf net that lacked the same number of
buffers, and its buffer went to the group's centre, legalised beside the SRAM
row. The last two are the tree builder's leaf buffers, moved off the SRAMs to
the nearest edge, on the far side from their registers.

Change
======

* The alignment groups registers also by place: a group holds registers in one
  band between macro rows and within 150 um of its first register. On this
  placement 75 groups were split, and the alignment placed 436 buffers
  against 360.
* After the tree, a leaf buffer of the tree builder whose registers lie
  together across a macro row from it (a route more than 150 um longer than
  the straight one, the measure of the crossing step of run R29) moves to the
  centre of its registers. Leaves with registers on both sides stay. Nine
  leaves moved, among them ``clknet_5_11`` and ``clknet_5_13`` of
  ``u_link1.head_clk`` and four of ``core_clk_regs``.

Trial
=====

R36's ``3_place.odb`` (the placement of main's RTL and flow) was taken through
``make do-cts`` and ``do-grt`` with the change, 3 threads at low priority. The
clock figures at global routing come from the own clock check's script with the
global-route parasitics (the flow's fitted layer RC, capacitance scaled by 0.893
for the typical corner), in the functional mode. The same script on R36's own
global route gave 22 register pins over 150 ps and 0.984 ns of skew, where
sign-off's SPEF of R36 gave 24 pins and 1.046 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - R36
     - R40
   * - Core clock skew after the tree, placement estimate, slow / typical / fast
     - 0.771 / 0.634 / 0.564 ns
     - 0.697 / 0.634 / 0.564 ns
   * - Setup / hold after the tree's repair (flow report)
     - +0.042 / +0.049 ns
     - +0.046 / +0.040 ns
   * - Core clock skew at global routing, slow / typical
     - 0.984 / 0.634 ns
     - 0.720 / 0.512 ns
   * - Register clock pins over 150 ps, typical, at global routing
     - 22 (worst 229 ps)
     - 6 (worst 200 ps, ``u_link1.second_data[22]``)
   * - Clock-path pins over 0.24 ns, slow, at global routing
     - 29 (worst 0.382 ns)
     - 12 (worst 0.455 ns, at the inputs of ``u_link1.head_clk``'s leaf buffers)
   * - Setup at global routing, flow report
     - -0.024 ns, TNS -0.069 ns
     - -0.049 ns, TNS -0.079 ns
   * - Hold at global routing, flow report
     - -0.022 ns
     - -0.019 ns
   * - Cells at global routing (hold buffers)
     - 54,732 (144)
     - 54,827 (220)

Skew and the count of slow pins fell by two thirds. The crossing of
``u_link1.head_clk`` moved up one level: its three leaf buffers now stand with
their registers in the band, and the net above them, still in the channel, runs
round the row (0.455 ns at their inputs). A buffer in the gap on such nets (the
R29 step, off since run R31) or the gate's subtree kept on one side would
answer it. The change was not taken through detailed routing, extraction or
sign-off.
