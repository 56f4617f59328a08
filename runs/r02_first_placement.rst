=====================
R02 first placement
=====================

The RTL at ``PULSE_DEPTH`` 8 went from a clean build through synthesis,
floorplan, scan replacement, power grid, global placement with chain
stitching, resizing and detailed placement with timing repair (``make timing``,
8 threads, 15 min 16 s). Slack is from ``flow/report.tcl`` at the slow corner
with 5% derates, estimated parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup WNS / TNS (ns)
     - Slow hold WNS (ns)
     - Fast setup WNS (ns)
     - Fast hold WNS (ns)
   * - func
     - -0.007 / -0.007
     - -0.003
     - +2.397
     - -0.005
   * - shift
     - +6.332
     - +0.247
     - +7.718
     - +0.070

The bist mode reads the same as func, because the SRAMs' ``BIST_EN`` pins
carry no timing arcs. The target for this stage was a func WNS of -0.43 ns or
better (5% of the period), and it is met with 0.42 ns to spare.

Worst path (``3_7_timing_func.log``):

.. code-block:: text

   u_link3.u_buffer_low.u_sram/B_DOUT[29] (RM_IHPSG13_2P_512x32_c2_bm_bist)   7.022
   wire22166/X (sg13g2_buf_4)                                               7.312
   place20132/X (sg13g2_buf_4)                                              7.660
   u_link3.bist_dout_low[29]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)                 7.815
   library setup time                                                       -0.446
   slack (VIOLATED)                                                         -0.007

The ten worst paths are all SRAM read data into the capture register beside
the SRAM (link 3 low buffer and table bank 3). The SRAM's clock-to-output,
6.62 ns at the slow corner and 7.02 ns with the late derate, leaves about
0.8 ns for the wire and setup, and the placer put the capture flops away from
the pins, so the nets needed two buffers. The fix is in the floorplan: pull
the capture registers to the SRAM's pin edge. It is not an RTL matter.

The next classes of paths are the merge's compare into ``head_pop`` and the head
queues (+0.04 ns at ``u_link3.head_data``, about 4.3 ns of logic and 2.5 ns of
buffering because the four head queues lie 1.3 mm apart), the counters'
registered increments (+0.13 ns) and the compute multiplier (+0.19 ns).

Size and outline:

- Die 3,821.76 x 1,273.86 um (3.000:1), core inset 4.8 um in x and 7.56 um in y.
- The core was sized from this run's synthesised area plus the scan-flop swap
  (598,003 + 89,443 um2) and the SRAMs (1,805,610 um2), over 0.52.
  ``report_design_area`` then gave 2,508,743 um2 at the floorplan and 2,509,054
  um2 after placement, 52.3% in both (the tool prints 52%). Most of the
  difference from the sizing is the 2,130 tie cells on the SRAM pins.
- 41,062 placed cells, of which 6,674 buffers, 6,162 scan flops and 2,130 tie
  cells on the SRAMs' constant pins.

The floorplan check (``scripts/check_floorplan.tcl``) passed on this database:
outline, utilisation, SRAM rows and orientations, 20 um halos, the eight soft
channel blockages, pin sides, layers and sixteen chains of at most 503 flops,
each in one clock domain. On a copy with table bank 2 turned to MY it failed
with ``FAIL macro_place ... wants R0, flush north`` and
``FLOORPLAN CHECK FAIL (2)``.

Open after this run:

- The power grid leaves out the Metal5 straps over the core that the plan
  asks for. With Metal5 straps in the core grid, pdngen stopped with
  PDN-0178 and PDN-0179 (it could not repair the channels between the SRAM
  rows), in five strap variants. The core is fed by Metal1 follow-pins and
  TopMetal1 straps with stacked vias, and each SRAM by a macro grid of Metal5
  straps across its Metal4 supply pins. IR drop was not run.
- 11 maximum-slew and 24 maximum-capacitance violations at SRAM pins, each
  about 0.01 ns or 0.006 pF over.
- The flow runs on its own SDC (``constraints/flow.sdc``), which leaves
  ``test_mode`` and ``scan_en`` free so that placement buffers the scan enable.
  Under case analysis, repair left the scan-enable net unbuffered (about 261 ns
  of slew at the flops). Sign-off reads the three mode SDC files.
