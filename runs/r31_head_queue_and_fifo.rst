=======================================================
R31 head queue and output FIFO, placed to the first ECO
=======================================================

Run R31 is the flow of 419ea47 (the tree step's fix for run R27) on the RTL of
3d158cd: the head queue with its recorded pop (run R28) and the output FIFO's
entry gates that open on every write at the write index, so that
``out_ready``, which arrives 4.7 ns after the clock edge, no longer reaches
their enables. It was built from synthesis in a separate build folder, 6
threads to global routing and 8 from detailed routing, beside other jobs, and
took one ECO round (``ECO_ROUNDS=1``). The clock-crossing and buffer-chain
steps (runs R29 and R30) were not yet in its flow.

The tree builder left bank 3's BIST clock gate without its clock again, and
the tree step joined it and went on (the case that stopped run R27):

::

   [INFO FLW-0147] Floating clock-gate input u_table.gen_bank\[3\].u_bist_clock_gate.u_gate/CLK joined to delaynet_17_core_clk (core_clk), driver 391.1 um away.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure (func, slow)
     - R25 (628a986)
     - R28 (head queue)
     - R31 (head queue and FIFO)
   * - Setup after the tree's repair (end of the tree step)
     - -0.739 ns
     - -0.556 ns
     - +0.035 ns
   * - Setup at global routing (stage metrics)
     - -1.76 ns, TNS -67.8 ns
     - -2.03 ns, TNS -151.1 ns
     - -0.236 ns, TNS -43.2 ns
   * - Hold at global routing (stage metrics)
     - -0.151 ns
     - -0.060 ns
     - -0.001 ns
   * - Overflow, global route wire
     - 0, 5.60 m
     - 0, 5.57 m
     - 0, 5.53 m
   * - Setup as routed, ECO's extraction
     - -1.719 ns, TNS -42.7 ns
     - -2.406 ns, TNS -147.4 ns
     - -0.423 ns, TNS -34.0 ns
   * - Hold as routed, slow and fast
     - -0.026 and -0.095 ns
     - +0.024 and -0.018 ns
     - +0.033 and +0.006 ns
   * - Slew and capacitance misses as routed
     - 68 and 34
     - 30 and 31
     - 13 and 25
   * - Cells at global routing
     - 52,438
     - 53,738
     - 52,932

The same placement was also taken through the tree and global routing with the
flow of 82e01c3, which adds the clock-crossing step (run R29) and the
buffer-chain step (run R30), from R31's ``3_4_place_resized.odb`` (8 threads).
The chain step cut 28 buffers from 8 chains after the tree's repair, the
crossing step moved 20 loads and added 34 buffers, and the tree's hold repair
added 435 buffers against R31's 359. The tree step ended at -0.365 ns, and
global routing at -0.500 ns, TNS -202.6 ns, against R31's -0.236 ns and
-43.2 ns. The two steps were not tried apart on this placement. The crossing
step, which adds buffers on clock nets and raised the hold repair in run R29
as well, is off by default since, and the chain step stays.

The ECO round repaired the routed result against its extraction:

::

   [INFO FLW-0157] Limit misses as extracted: 4 pins on 4 nets; 1 drivers sized up, 3 buffered, 0 left.
   [INFO RSZ-0032] Inserted 33 hold buffers.
   [INFO FLW-0145] ECO cells: 413 added, 451 resized or moved, 0 removed.
   CLOSURE repaired func slow setup WNS -0.496 ns TNS -23.979 ns
   CLOSURE repaired func slew 1 capacitance 0 fanout 0

These are timed with the changed nets from their placement. The round's
reroute and antenna passes were still running when this record was written,
so its extracted figure is not part of it.

What was not run
================

``make finish``, sign-off, the own checks and power were not run on R31, and
its worst paths were not read. The design of 3d158cd has no sign-off figure
yet; the next clean ``make signoff`` judges it.
