=======================================
R03 own checks on good and bad inputs
=======================================

Each of the project's own checks ran once on the design and once on a
damaged copy, to show that it can fail. The damaged inputs were made in
scratch folders under ``build/`` and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Good input and result
     - Damaged input
     - Result on the damaged input
   * - ``scripts/check_floorplan.tcl``
     - placed database of run R02: ``FLOORPLAN CHECK PASS``
     - table bank 2 turned to MY
     - ``FAIL macro_place ... wants R0, flush north``, ``FAIL keep_out 56 rows
       within 20 um of a macro``, ``FLOORPLAN CHECK FAIL (2)``, exit 2
   * - ``scripts/scan_shift_check``
     - netlist written from the placed database of run R02: 16 chains, 11 x
       502, 4 x 106, 1 x 216, ``SCAN PASS`` in 20 s
     - scan data of one flop on chain 12 tied low; the same flop with its scan
       enable tied low; the same flop clocked by ``core_clk``
     - ``trace broken after 50 flops``; ``shift pattern never seen at
       scan_out``; ``trace crosses into core_clk``; each ``SCAN FAIL``
   * - ``scripts/xprop_check.sh``
     - RTL: ``XPROP PASS``, 18,001 samples, none unknown; a Yosys netlist of
       the RTL: ``XPROP PASS``
     - reset of ``out_valid`` removed in the RTL; the same flop's reset tied
       off in the netlist
     - ``XPROP FAIL``, 22 and 18,001 unknown samples
   * - ``scripts/gating_share.sh``
     - synthesised netlist of run R02: 5,868 of 6,162 flops, 95.23%,
       ``GATING PASS``
     - the 18 output FIFO gates replaced by buffers (earlier netlist)
     - 78.68%, ``GATING FAIL``
   * - ``scripts/check_topmetal2.py``
     - a test GDS with the kit's SRAM and cell views: ``TOPMETAL2 PASS``
     - the same with one box on TopMetal2 (134/0)
     - ``TOPMETAL2 FAIL: 1 shape``

Not yet run: the TopMetal2 check on the design's own GDS (no GDS yet), and
the four-state simulation and gating share on the final netlist.

Three of these damaged inputs are now planted by the sign-off command itself
(``[[fault]]`` entries ``rotated_bank``, ``ungated_fifo`` and
``out_valid_reset``, built by the scripts in ``tests/faults/``).
``signoff run --only faults`` passed all three: each check passed on a clean
copy and failed with its FAIL line on the damaged one.
