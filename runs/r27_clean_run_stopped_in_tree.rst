=======================================================
R27 a clean make signoff of bb0dd0d stopped in the tree
=======================================================

Run R27 was ``make signoff NUM_CORES=14`` in a fresh clone of bb0dd0d with an
empty build folder, started at 08:43 on 27 December 2026. Synthesis,
floorplan and placement ended normally. The clock tree stage stopped after
5 min 25 s, in the tree step's own script, before any database was written:

::

   [INFO FLW-0147] Floating clock-gate input u_table.gen_bank\[3\].u_bist_clock_gate.u_gate/CLK joined to delaynet_2_core_clk (core_clk), driver 77.2 um away.
   [ERROR EST-0104] inconsistent parasitics state
   Error: cts.tcl, 90 EST-0104

Cause
=====

The tree builder again left one SRAM BIST clock gate's input unconnected
(CTS-0011), this time bank 3's. The tree step joins such an input to the
nearest ungated net of its clock and then balances the gate's SRAM pin
against the other banks' by reading arrival times. The join changes a net
after the stage's last parasitic estimate, and the timer then stopped on the
first arrival it was asked for. Run R25 had joined bank 0's gate in the same
way without the error, so whether the estimate is asked for depends on the
placement. Since 96140cf the scan inputs carry a buffer each, which moved the
placement of 628a986 enough to change the gate that was left open.

Fix
===

The tree step estimates the parasitics again after any join, and the
balancing estimates them again after each buffer that it adds (only in the
tree step: in the ECO stage the extracted parasitics stay loaded). Rerun of
the tree stage alone on R27's placement (a copy of its ``3_place.odb``, the
stage's ORFS target at 4 threads):

::

   [INFO FLW-0147] Floating clock-gate input u_table.gen_bank\[3\].u_bist_clock_gate.u_gate/CLK joined to delaynet_2_core_clk (core_clk), driver 77.2 um away.
   [INFO FLW-0152] Joined gate u_table.gen_bank\[3\].u_bist_clock_gate.u_gate: u_table.gen_bank\[3\].u_sram.u_sram/A_BIST_CLK from 2.290 to 2.416 ns with 1 buffers, the other 3 pins' mean 2.337 ns.

The step went on through the delay buffers behind the gates, the clock fanout
and the early clock pins, and into the setup repair after the tree:

::

   [INFO FLW-0145] Delay buffers behind clock gates: 101 removed ahead of the gates, 526 added behind 133 gates.
   [INFO FLW-0144] Clock fanout: 46 buffers.
   [INFO FLW-0143] Early clock pins, round 1: target 2.257 ns, 5 groups, 5 buffers so far.

That rerun ran at low priority beside other jobs and was stopped by hand during
the repair (iteration 1,280 of 3,000, setup -0.628 ns in the repair's own
estimate), so it wrote no database and its figures are not a result.

What was not run
================

R27 produced no layout, sign-off or own-check result. The release of the
current design needs a clean ``make signoff`` of a commit with this fix.
