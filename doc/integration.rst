=============================
Malanga-TOF integration notes
=============================

Malanga-TOF is the aggregator's data path. It sits in the 3:1 strip between
the four link deserialisers to the south and the output framer to the north,
and is delivered as one hard block, ``malanga_tof``. These notes cover what
the chip needs to run it. The ports and registers are specified in
Malanga-TOF interface, and the behaviour and derivations in Malanga-TOF plan.

Clocks
======

* ``core_clk`` (8.51 ns) must run whenever the block is in use, while
  ``core_rst_n`` is low, during a link reset and during BIST. The core reset
  is synchronised on assertion too, so it has no effect without the clock.
* ``ring_clk`` (50 ns) must run during a core reset, so that a ring access in
  flight ends with an error status instead of waiting.
* A link clock may stop at any time. The core still drains what that link's
  buffer holds, the other links carry on, and BIST still runs. The link's
  reset asserts without its clock but is released only once the clock runs.
* In scan shift every clock port runs at 40 ns with ``test_mode`` and
  ``scan_en`` high and every reset inactive. ``test_mode`` and ``scan_en`` are
  low in function and BIST.

Resets
======

The three kinds of reset are independent, and any may be asserted alone. A
link reset affects only its link, a ring reset only the ring node, and a core
reset everything but the ring node and the calibration table. Each has a
minimum length, given in Malanga-TOF plan, section Resets.

At power-up we suggest this order:

1. Assert every reset and start every clock.
2. Hold ``core_rst_n`` low for at least its minimum length with
   ``core_clk`` and ``ring_clk`` running.
3. Release the resets, in any order.
4. Load the calibration table over the ring.
5. Start the markers, then the links.

Events that arrive before the first marker are unresolved and counted, so the
order of the last step only avoids needless drops.

Every clock gate in a domain is open while that domain is in reset, so the
block draws more clock power in reset than when idle.

Calibration table
=================

The table must be loaded after power-up and after every BIST run, which leaves
it all zeros. A core reset keeps it, unless the reset interrupted BIST.

An entry takes two frames (``TABLE_WDATA_LO``, then ``TABLE_WDATA_HI``), and
one ``TABLE_ADDR`` write starts a run of consecutive entries. With one frame
per answer and the answer bound of Malanga-TOF interface, section Frames, a
full load of 2,048 entries takes at most about 4,096 x 40 ring cycles, about
8 ms. Table accesses during traffic are allowed. Each costs at most one event
slot, and each event sees either the old or the new entry.

Markers
=======

The timing receiver sends one marker per source pulse, in time order and at
least four core cycles apart. A marker may trail the first event stamped at or
after its pulse time by a short time only. The bound and its derivation are in
Malanga-TOF plan, section Merge and markers. The bound has no margin in core
edges, so the receiver must meet it at its slowest. The marker inputs have an
input budget of 4.7 ns because the receiver sits across the die.

A marker that misses the bound does not corrupt the block, but events
stamped at or after its pulse time that are issued before it is taken get a
TOF measured from the previous pulse, or are counted as unresolved when no
older pulse is held.

Ring master
===========

* Send frames of exactly 8 bytes, with valid high for 8 consecutive cycles.
  Frames that this node only forwards may follow each other with no gap.
* After a frame for this node, send at most one more frame before its answer
  has left the node, or wait as stated in Malanga-TOF interface, section
  Overrun. An overrun is reported in bit 7 of the next status.
* On status 0x02, read the block's state again once the core is out of reset
  or BIST has ended, and repeat the access. On status 0x03, the address is
  wrong.
* The answer bound allows a timeout. A master that sees no answer after a ring
  reset of this node must send the frame again.
* To run BIST, write ``CONTROL`` with bit 8 set and the wanted
  ``WINDOW_LOG2``, poll ``STATUS`` until ``BIST_BUSY`` is 0 and ``BIST_DONE``
  is 1, read ``BIST_FAIL``, and reload the table. Events offered during BIST
  are lost. The length of a run is in Malanga-TOF plan, section Memory BIST.

Pins and layers
===============

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Edge
     - Ports
     - Neighbour
   * - South
     - ``link<i>_*``, each link in its own channel under its column, link 0 at
       the west
     - Link deserialiser *i*
   * - North
     - ``out_*``, ``core_clk``, ``core_rst_n``, in the central channel
     - Output framer
   * - West
     - ``pulse_*``, ``ring_*``, ``test_mode``, ``scan_*``
     - Timing receiver, register ring, test

Signal pins and routing use Metal1 to Metal5. The block's grid uses Metal5 and
TopMetal1, and the block draws nothing on TopMetal2, which belongs to the
chip. The chip may route over the block on TopMetal2 only. Exact pin
positions and layers are those of the LEF abstract.

Supply
======

The block's supply pins are its TopMetal1 straps (``VDD`` and ``VSS``). The
chip feeds each rail from its TopMetal2 grid at five taps along the long axis,
at x = 378, 1,134, 1,890, 2,646 and 3,402 um from the west edge of the die,
at mid-height. The block holds its static drop to 2% at 1.25 times full-load
power. That is the block's share of the chip's budget, and the drop in the
chip's TopMetal2 grid comes on top. Where the chip's TopMetal2 lines over the
block are wider than 5 um and run side by side for over 50 um, they must be
5 um apart (the kit's rule TM2.bR).

Deliverables
============

Every view is built from the repository by its Makefile.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - Final layout of ``malanga_tof`` with the SRAM macros
   * - LEF
     - Abstract with the signal pins, the supply pins and the obstructions
   * - Liberty
     - Timing model at the slow and fast corners
   * - Netlist
     - Final Verilog netlist with scan inserted
   * - SPEF
     - Extracted parasitics at the slow and fast corners
   * - SDC
     - Constraints for ``func``, ``bist`` and ``shift``
   * - Power
     - Figures for the full-load, idle, one-link and BIST workloads, with the
       activity of the bench runs behind them

The figures that these views carry are to be measured on the routed design.
