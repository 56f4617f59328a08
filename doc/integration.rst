=============================
Malanga-TOF integration notes
=============================

Malanga-TOF is the aggregator's data path. It sits in the 3:1 strip between
the four link deserialisers to the south and the output framer to the north,
and is delivered as one hard block, ``malanga_tof``. These notes cover what
the chip needs to place, feed, time and run it. The ports and registers are
specified in Malanga-TOF interface, and the behaviour and derivations in
Malanga-TOF plan.

Every figure here names the run that measured it. The views, pins, clock
arrivals and port checks are those of run R32 (``make signoff`` from a clean
checkout of commit b279df1 on the frozen outline, 3,833.28 x 1,277.64 um, with
two rounds of the ECO stage), the latest complete layout. Its views were built
by ``make views`` from the final database after sign-off. Release 1.0
(commit 628a986) was judged by run R25, whose figures are named where they
differ from R32's in a way that matters to the chip.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 48

   * - Clock
     - Function and BIST
     - Shift
     - Runs
   * - ``core_clk``
     - 8.51 ns
     - 40 ns
     - Whenever the block is in use, while ``core_rst_n`` is low, during a
       link reset and during BIST
   * - ``link<i>_clk``
     - 16.0 ns or longer
     - 40 ns
     - May stop at any time
   * - ``ring_clk``
     - 50 ns or longer
     - 40 ns
     - During a core reset, so that a ring access in flight ends with an
       error status instead of waiting

All six clocks are asynchronous to each other. The core reset is
synchronised on assertion too, so it has no effect without ``core_clk``.
When a link clock stops, the core still drains what that link's buffer
holds, the other links carry on and BIST still runs. The link's reset
asserts without its clock but is released only once the clock runs. In scan
shift every clock port runs at 40 ns with ``test_mode`` and ``scan_en``
high and every reset inactive. ``test_mode`` and ``scan_en`` are low in
function and BIST.

Each clock has its own tree inside the block. The table gives each clock's
mean arrival at the block's registers in run R32, measured by ``make
views-read`` in the functional mode with the extracted parasitics. It is the
mean over the registers of the clock, with early and late arrival averaged,
SRAMs and clock gates left out, and counts from the clock edge at the
``sg13g2_buf_8`` that the constraints assume at the clock port. The chip's
clock tree must balance its own sinks against these figures, and the port
budgets below count from them.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - ``core_clk``
     - 2.468
     - 1.580
     - 1.084
   * - ``link0_clk``
     - 1.259
     - 0.805
     - 0.552
   * - ``link1_clk``
     - 1.202
     - 0.770
     - 0.528
   * - ``link2_clk``
     - 1.149
     - 0.736
     - 0.504
   * - ``link3_clk``
     - 1.038
     - 0.658
     - 0.445
   * - ``ring_clk``
     - 1.495
     - 0.954
     - 0.654

Sign-off's clock check reports the same means. Compared with run R25, whose
figures came with release 1.0, ``core_clk`` arrives 0.197 ns later at the
slow corner (0.128 ns typical, 0.092 ns fast) and ``link2_clk`` 0.166 ns
earlier (0.103 ns and 0.070 ns). The other clocks moved by less than
0.08 ns. A chip tree that was balanced against R25's arrivals must be
balanced again for these two clocks, because the port budgets below count
from the table.

Port budgets
============

A port budget counts from the mean clock arrival at the block's registers,
not from the clock port. An input with a budget of 6.4 ns must be valid at
the block's pin no later than 6.4 ns after the clock edge has reached the
block's registers at their mean latency (the table above), and must hold its
previous value until that edge. An output with a budget of 3.8 ns is valid at
the pin 3.8 ns before the next edge reaches the block's registers, and holds
its previous value until that edge. In the constraints each delay is set
against a reference pin, the clock pin of the register nearest the mean. The
written SDC views carry the pins chosen with the slow corner's parasitics.
In run R32 no port register is further than 0.294 ns from its clock's mean
arrival (``core_clk`` at the slow corner, against sign-off's limit of
0.5 ns).

Every input is driven by ``sg13g2_buf_4`` (clock ports by ``sg13g2_buf_8``)
and every output carries 10 fF. Every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Ports
     - Clock
     - Function and BIST
     - Shift
   * - ``link<i>_valid``, ``link<i>_data``
     - ``link<i>_clk``
     - input 6.4 ns
     - input 16 ns
   * - ``link<i>_overflow``
     - ``link<i>_clk``
     - output 6.4 ns
     - output 16 ns
   * - ``pulse_valid``, ``pulse_time``, ``pulse_id``, ``out_ready``
     - ``core_clk``
     - input 4.7 ns
     - input 16 ns
   * - ``out_valid``, ``out_data``
     - ``core_clk``
     - output 3.8 ns
     - output 16 ns
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - input 25 ns
     - input 16 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - output 25 ns
     - output 16 ns
   * - ``scan_in[k]``, ``scan_out[k]``
     - chain's own
     - 40% of the chain clock's period (``scan_in`` unused)
     - input and output 16 ns
   * - ``test_mode``, ``scan_en``
     - ``core_clk``
     - static, held low
     - static, held high
   * - ``core_rst_n``, ``ring_rst_n``, ``link<i>_rst_n``
     - own domain
     - asynchronous, at most 8.51 ns to the synchronisers
     - held high

Chains 0 to 10 run on ``core_clk``, 11 to 14 on ``link0_clk`` to
``link3_clk`` and 15 on ``ring_clk``. The marker inputs have the shorter
budget because the timing receiver sits across the die, and the receiver
must also meet the marker lead time of Malanga-TOF plan, section Merge and
markers, which has no margin in core edges.

Resets
======

The three kinds of reset are independent, and any may be asserted alone. A
link reset affects only its link, a ring reset only the ring node, and a
core reset everything but the ring node and the calibration table. Every
reset is asserted low and may be asynchronous to every clock.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Reset
     - Minimum low time
     - Clocks that must run while it is low
   * - ``core_rst_n``
     - 200 ns and at least 4 ring periods
     - ``core_clk`` and ``ring_clk``. Link clocks are needed only for the
       release.
   * - ``link<i>_rst_n``
     - 64 ns
     - ``core_clk``. ``link<i>_clk`` is needed only for the release.
   * - ``ring_rst_n``
     - 150 ns and at least 3 ring periods
     - ``core_clk``. ``ring_clk`` is needed only for the release.

The lengths are derived in Malanga-TOF plan, section Resets. At power-up we
suggest this order:

1. Assert every reset and start every clock.
2. Hold ``core_rst_n`` low for at least 200 ns and 4 ring periods with
   ``core_clk`` and ``ring_clk`` running, and the other resets for their own
   minimum.
3. Release the resets, in any order.
4. Load the calibration table over the ring.
5. Start the markers, then the links.

The first transfer accepted after each release is given in Malanga-TOF
interface, section Resets at the ports. Events that arrive before the first
marker are unresolved and counted, so the order of the last step only avoids
needless drops. The clock gate of every register with a reset is open while
that reset is asserted, so the block draws more clock power in reset than when
idle.

Register ring
=============

The block is one node of the register ring. A frame is exactly 8 bytes, with
``ring_in_valid`` high for 8 consecutive ring cycles. Byte 0 is the command
(bit 0 set for a write), byte 1 the hop count (0 for this node), byte 2 the
word address, bytes 3 to 6 the data, least significant byte first, and byte 7
the status that the node writes. The master must observe these rules.

* Frames that this node only forwards may follow each other with no gap.
* After a frame for this node, send at most one more frame before its answer
  has left the node, or wait as stated in Malanga-TOF interface, section
  Overrun. An overrun is reported in bit 7 of the status of the next access to
  end.
* On status 0x02, read the block's state again once the core is out of reset
  or BIST has ended, and repeat the access. On status 0x03, the address is
  wrong.
* The answer leaves at most 24 ring cycles after the frame's last byte while
  the core runs, which allows a timeout. A master that sees no answer after a
  ring reset of this node must send the frame again.

Calibration table
-----------------

The table must be loaded after power-up and after every BIST run, which
leaves it all zeros. A core reset keeps it, unless the reset interrupted
BIST. An entry takes two frames (``TABLE_WDATA_LO``, then
``TABLE_WDATA_HI``), and one ``TABLE_ADDR`` write starts a run of
consecutive entries. With one frame per answer, a full load of 2,048
entries takes at most about 4,096 x 40 ring cycles, about 8 ms. Table
accesses during traffic are allowed. Each costs at most one event slot, and
each event sees either the old or the new entry.

Memory BIST
-----------

BIST runs March C- on all twelve SRAMs and is started and read through the
ring.

1. Write ``CONTROL`` (address 0x01) with bit 8 (``BIST_START``) set and the
   wanted ``WINDOW_LOG2`` in bits 5:0, since both share the register.
2. Read ``STATUS`` (address 0x02) until bit 0 (``BIST_BUSY``) is 0 and bit 1
   (``BIST_DONE``) is 1. A run keeps ``BIST_BUSY`` high for 20,520 core
   cycles (174.6 us), as derived in Malanga-TOF plan, section Memory BIST,
   and not yet measured at the ports.
3. Read bit 2 of ``STATUS`` (``BIST_FAIL``). When it is set, ``BIST_FAIL``
   (address 0x03) names the SRAMs that failed: bits 3:0 the table banks,
   bits 4 + 2i and 5 + 2i the low and high buffer of link *i*.
4. Reload the calibration table.

Events offered during BIST are lost without being counted, and markers are
still taken. Table accesses during BIST are refused with status 0x02. While
BIST runs, a ``CONTROL`` write still sets ``WINDOW_LOG2``, its ``BIST_START``
is ignored, and the answer is 0x01. ``core_clk`` must run throughout. A core
reset stops BIST, and the table must then be reloaded.

Pins and layers
===============

Every signal pin is 0.3 x 1.0 um and touches the die edge. Signals route on
Metal2 to Metal5 (Metal1 inside the cells). The block's grid uses Metal1,
Metal5 and TopMetal1, and the block draws nothing on TopMetal2, which belongs
to the chip. The LEF abstract of run R32 obstructs Metal1 to Metal5 and
TopMetal1 from x = 0 to 3,828.48 um over the full height, the extent of the
block's own shapes, so the last 4.80 um at the east edge are free.

The table is generated from the LEF abstract of run R32 by ``make
views-read`` and ``make views-table``, and must not be edited by hand. It is
the same as run R25's table. Positions are pin centres in um from the die's
lower left corner, x along the south and north edges and y along the west
edge. Bus pins run in bit order from the first position to the last.

.. pin table start

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 12 38

   * - Edge
     - Ports
     - Dir
     - Layer
     - Pin centre (um)
   * - South
     - ``link0_clk``
     - input
     - Metal2
     - x 26.40
   * - South
     - ``link0_rst_n``
     - input
     - Metal2
     - x 29.76
   * - South
     - ``link0_valid``
     - input
     - Metal2
     - x 33.12
   * - South
     - ``link0_data[0:63]``
     - input
     - Metal2
     - x 36.48 to 250.08, mean pitch 3.39
   * - South
     - ``link0_overflow``
     - output
     - Metal2
     - x 253.44
   * - South
     - ``link1_clk``
     - input
     - Metal2
     - x 982.56
   * - South
     - ``link1_rst_n``
     - input
     - Metal2
     - x 985.92
   * - South
     - ``link1_valid``
     - input
     - Metal2
     - x 989.28
   * - South
     - ``link1_data[0:63]``
     - input
     - Metal2
     - x 992.64 to 1,205.76, mean pitch 3.38
   * - South
     - ``link1_overflow``
     - output
     - Metal2
     - x 1,209.12
   * - South
     - ``link2_clk``
     - input
     - Metal2
     - x 1,938.24
   * - South
     - ``link2_rst_n``
     - input
     - Metal2
     - x 1,941.60
   * - South
     - ``link2_valid``
     - input
     - Metal2
     - x 1,944.96
   * - South
     - ``link2_data[0:63]``
     - input
     - Metal2
     - x 1,948.32 to 2,161.92, mean pitch 3.39
   * - South
     - ``link2_overflow``
     - output
     - Metal2
     - x 2,165.28
   * - South
     - ``link3_clk``
     - input
     - Metal2
     - x 2,894.40
   * - South
     - ``link3_rst_n``
     - input
     - Metal2
     - x 2,897.76
   * - South
     - ``link3_valid``
     - input
     - Metal2
     - x 2,901.12
   * - South
     - ``link3_data[0:63]``
     - input
     - Metal2
     - x 2,904.48 to 3,117.60, mean pitch 3.38
   * - South
     - ``link3_overflow``
     - output
     - Metal2
     - x 3,120.96
   * - North
     - ``out_data[0:31]``
     - output
     - Metal2
     - x 1,637.76 to 1,896.00, mean pitch 8.33
   * - North
     - ``out_valid``
     - output
     - Metal2
     - x 1,904.16
   * - North
     - ``core_clk``
     - input
     - Metal2
     - x 1,912.32
   * - North
     - ``core_rst_n``
     - input
     - Metal2
     - x 1,920.96
   * - North
     - ``out_ready``
     - input
     - Metal2
     - x 1,929.12
   * - North
     - ``out_data[32:63]``
     - output
     - Metal2
     - x 1,937.28 to 2,195.52, mean pitch 8.33
   * - West
     - ``ring_clk``
     - input
     - Metal3
     - y 32.34
   * - West
     - ``ring_in_data[0:7]``
     - input
     - Metal3
     - y 42.42 to 111.30, mean pitch 9.84
   * - West
     - ``ring_in_valid``
     - input
     - Metal3
     - y 120.96
   * - West
     - ``ring_out_data[0:7]``
     - output
     - Metal3
     - y 131.04 to 199.92, mean pitch 9.84
   * - West
     - ``ring_out_valid``
     - output
     - Metal3
     - y 209.58
   * - West
     - ``ring_rst_n``
     - input
     - Metal3
     - y 219.24
   * - West
     - ``test_mode``
     - input
     - Metal3
     - y 229.32
   * - West
     - ``scan_en``
     - input
     - Metal3
     - y 238.98
   * - West
     - ``scan_in[0:15]``
     - input
     - Metal3
     - y 249.06 to 396.48, mean pitch 9.83
   * - West
     - ``scan_out[0:15]``
     - output
     - Metal3
     - y 406.56 to 553.98, mean pitch 9.83
   * - West
     - ``pulse_id[0:15]``
     - input
     - Metal3
     - y 582.54 to 693.42, mean pitch 7.39
   * - West
     - ``pulse_time[0:47]``
     - input
     - Metal3
     - y 700.56 to 1,047.48, mean pitch 7.38
   * - West
     - ``pulse_valid``
     - input
     - Metal3
     - y 1,055.04

.. pin table end

Supply
======

The block's supply pins are its TopMetal1 straps, 4 um wide and over the
full core height, 49 for ``VDD`` and 50 for ``VSS`` in run R32. The chip
feeds each rail from its TopMetal2 grid at five points along the long axis,
at mid-height, each on the nearest TopMetal1 strap of its net.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Feed
     - ``VDD`` x (um)
     - ``VSS`` x (um)
   * - 1
     - 390.33
     - 376.33
   * - 2
     - 1,156.98
     - 1,142.98
   * - 3
     - 1,923.63
     - 1,909.63
   * - 4
     - 2,690.28
     - 2,676.28
   * - 5
     - 3,456.93
     - 3,442.93

Every feed point is at y = 638.82 um, on the frozen outline. The feeds sit on
the TopMetal1 straps nearest 1/10, 3/10, 5/10, 7/10 and 9/10 of the die
width.

The static drop must be at most 2% at 1.25 times full-load power, counted
from the chip's supply to the cells, so the block and the chip share it.
Run R32 measured 0.38% on ``VDD`` and 0.39% on ``VSS`` at the full-load
workload (52.9 mW, sign-off's ``ir`` check) with the ten feed points as ideal
sources. The drop is linear in current, so the block takes 0.49% at 1.25
times full load, and the chip's grid may drop at most 1.51% (18.2 mV at
1.2 V) from its supply to the feed points at 1.25 times the block's
full-load current.

TopMetal2 and fill
==================

The chip may route over the block on TopMetal2 only. Its lines over the
block, power straps included, must keep the kit's rule TM2.bR: where a
TopMetal2 line is wider than 5 um and runs beside another for more than
50 um, the two must be at least 5 um apart. The block itself has no
TopMetal2 shape (runs R18, R20, R22, R25 and R32, ``make topmetal2`` on the
final GDS).

The flow places no density fill, and run R32's final GDS has no shape on a
filler datatype. Density was not checked in any run, so the chip's fill must
cover the block together with the rest of the die, on every layer, those
under the block's obstructions included.

Decoupling
==========

No decap cell is placed. The kit has two, ``sg13g2_decap_4`` and
``sg13g2_decap_8``, and the flow platform's default fill uses both. Since
run R04 the flow has placed plain fill (``sg13g2_fill_1`` to
``sg13g2_fill_8``) only, because decap cells broke the kit's rule M1.b
(Metal1 space or notch at least 0.18 um). Which of the two cells broke it
was not recorded.

``make decap-drc`` tries both cells on a small test layout. Each decap cell
is abutted to each of the 50 cell types of run R32's final netlist and to
both decap cells, in two rows with the upper row flipped as in the core, and
the kit's Metal1 rules (M1.a to M1.i) are run on it. Neither cell gave a
marker, while a control pair of ``sg13g2_decap_4`` cells 0.1 um apart gave
two M1.b markers. Abutment alone therefore does not break M1.b, the cause in
a routed layout has not been found, and neither cell has been tried in a
routed run since. The block's supply is decoupled only by the cells' own
capacitance and the SRAMs, so any decoupling that the chip needs must be
placed outside the block.

Views
=====

``make views`` builds the hand-off views from the final database into
``build/views``, and ``make views-read`` reads each of them once in a fresh
tool session, as the chip will (see Checking the views).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``malanga_tof.gds``
     - Final layout with the SRAM macros
   * - ``malanga_tof.lef``
     - Abstract with the signal pins, the supply pins and the obstructions
   * - ``malanga_tof_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing model of the functional mode at each corner (library
       ``malanga_tof_slow`` and so on, cell ``malanga_tof``), with setup and
       hold arcs that include the block's derates
   * - ``malanga_tof.v``
     - Final netlist with scan, including the antenna diodes but no fill
   * - ``malanga_tof_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Extracted parasitics at each corner
   * - ``malanga_tof_func.sdc``, ``_bist.sdc``, ``_shift.sdc``
     - Constraints for each mode, with every budget and reference pin
       resolved, for timing the block from its netlist and SPEF

The corners are those of the kit's Liberty files:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - Standard cells
     - SRAMs
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

Parasitics are extracted once with the kit's nominal OpenRCX rules and the
via resistances that sign-off uses. The kit's OpenRCX rules are nominal only, so
the slow and fast files scale every capacitance by 1.12 and 0.88, the spread
of the kit's Magic rule sets, as sign-off does. The typical file is nominal.

Each model is written in a session with only its own corner loaded, because
with several corners loaded the fast model gets the slow corner's
clock-to-output delays. The models are written from the functional
constraints without the port drivers, because ``write_timing_model`` would
otherwise count the clock port's driving cell into every arc. The chip's own
driver is then added once, where the chip instantiates the block.

``write_timing_model`` leaves the 5% derates out of every arc. On the delay
arcs (clock to output and the clock tree) the chip's own derates restore
them, but the chip does not derate a setup or hold arc. We therefore shift
each input's setup and hold arcs by the difference between the block's own
slack at that port and the model's, both timed with the functional
constraints at that corner. The shifts measured on run R32 are listed
below (a positive shift means the unshifted model was optimistic). The chip
must time the model with the same 5% derates on cell and net delays.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - Largest setup shift (ns)
     - Largest hold shift (ns)
   * - slow
     - +0.219 (``out_ready``)
     - +0.195 (``scan_in[4]``)
   * - typ
     - +0.140 (``out_ready``)
     - +0.117 (``scan_in[4]``)
   * - fast
     - +0.096 (``out_ready``)
     - +0.074 (``scan_in[4]``)

The scan and BIST modes have no model, so the chip times them from the
netlist, the SPEF and the mode's SDC. The reset inputs have model arcs, but
the constraints bound them by ``set_max_delay`` instead, and the model's
reset arcs are not shifted.

Checking the views
==================

``make views-read`` reads every view once, in fresh OpenROAD and OpenSTA
sessions that load nothing but the view, the kit's files and the project's
constraints. It fails when a view is missing, cannot be read, or fails one
of these checks.

* GDS: read with KLayout, top cell ``malanga_tof``, no TopMetal2 shape.
* LEF: read with the kit's technology LEF. Every signal pin must touch the
  outline, and neither a pin nor an obstruction may be on TopMetal2. The pin
  list behind the table above is written here.
* Liberty: each corner's block is first timed from the netlist, that corner's
  SPEF and the functional constraints. The model is then instantiated alone,
  with the same clocks, derates, drivers and loads, and the block's input
  arrivals at its ports. Setup and hold slack at every input and the
  clock-to-output time at every output must agree within 0.05 ns.
* Netlist, SPEF and SDC: for each mode, the netlist with the slow SPEF and the
  mode's SDC. Every net with a load must be fully annotated, and the worst
  setup and hold slack are reported.

On run R32's views every check passed. The inputs agree to 0.001 ns, since
their arcs were shifted to the block's own slack (see Views). The outputs,
which are not shifted, agree within 0.037 ns at the slow corner, 0.017 ns at
the typical corner and 0.015 ns at the fast corner. All 50,027 nets of the
netlist were read. The 455 drivers without parasitics drive no load, and no
net is partly annotated. With the slow SPEF the functional mode gave the
worst slacks that sign-off reported for run R32 at the slow corner (setup
-0.646 ns, hold +0.013 ns), the BIST mode the same, and shift +5.631 ns
setup and +0.126 ns hold.

These are not read back: the power figures of the workloads, the SDC views
at the typical and fast corners (only the slow SPEF is read with them), and
the GDS beyond its top cell and TopMetal2, which the kit's DRC and LVS cover
in sign-off.

Open items
==========

The block is not signed off. These items were open after run R32 and are
listed with their figures in the sign-off pending list or the README.

* Setup at the slow corner misses by up to 0.646 ns inside the block (648
  endpoints, TNS -116.7 ns). The worst path runs from link 2's SRAM capture
  register through the window check into ``u_counters.pending``. Hold
  misses by 0.006 ns at the fast corner on one endpoint, also inside the
  block (``u_merge.ev_pixel[6]`` into bank 1's ``A_ADDR[6]``). The models
  show neither, because in the functional mode every data port has
  positive setup and hold slack against its budget at every corner.
* Electrical limits are exceeded at the slow corner by two slew misses
  (0.614 ns against 0.595 ns at bank 1's ``A_BIST_DIN[8]`` and ``[9]``),
  with no capacitance or fanout miss. ``scan_out[11]`` is driven by its
  chain's last flop with no buffer between, so the chip's load on that port
  adds to the flop's own. Every ``scan_in`` port has its buffer (run R25
  left nine without one).
* Clock-pin slew at the typical corner reaches 158.76 ps against 150 ps at 6
  pins. At the slow corner, core clock skew is 1.010 ns against 0.6 ns and
  clock-path slew 0.491 ns against the constraints' 0.24 ns.
* Sign-off's crossing check failed on a register name. Synthesis merged the
  MBIST's equal ``busy`` and ``bist_hold`` registers and kept ``busy``, so
  the listed reset crossing into the links' hold synchronisers matched
  nothing. The RTL after run R32 keeps the name, and the check passes on it
  at placement.
* Idle power is 19.59% of full load against 15%, and one link at a quarter
  rate is 35.34% against 35% (run R25 33.13%).
* Density fill and decoupling are left to the chip, and the cause of the
  M1.b violation with decap cells is not known (see above).
* The reset inputs' model arcs are not shifted for the derates, and the SDC
  views' reference pins were chosen at the slow corner only. Neither has
  been compared with the block at the typical and fast corners.
