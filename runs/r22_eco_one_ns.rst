=====================================================
R22 ECO at 1.0 ns of data transition on R15's database
=====================================================

Run R22 took a fresh copy of run R15's routed and filled database (flow variant
``r30``) through the ECO stage of 7804c95 at its defaults (``ECO_DATA_SLEW``
1.0 ns, 50 incremental global-route rounds; ``make eco-route``, 7 threads, 70
minutes on a shared machine), then ``make finish`` and the full sign-off run
with ``--record`` (``--out build/signoff_r30``), which wrote R22's row in
``runs/signoff.csv``. It is the first routed result of the 1.0 ns setting
(run R21's record has the repair-set sizes behind it).

::

   [INFO FLW-0145] ECO cells: 506 added, 405 resized or moved, 0 removed.
   [INFO FLW-0146] ECO nets: 2070 changed, all signal wires to route again from their guides.
   [INFO FLW-0153] Guides marked congested written again unmarked on 0 nets.
   CLOSURE repaired func slow setup WNS -1.039 ns TNS -61.308 ns
   CLOSURE eco func slow setup WNS -2.371 ns TNS -190.394 ns
   CLOSURE eco func fast hold WNS -0.026 ns TNS -0.026 ns
   CLOSURE eco func slew 25 capacitance 1 fanout 0

The incremental global route ended with no overflow. Detailed routing went
from 16,804 violations after the first pass to 0 after the seventh, and the
antenna rounds found 84, 2 and 0 violations (208 and 3 diodes), each followed
by a reroute that ended at 0. No signal net was left without wires, so this
database is a complete layout, unlike R21's.

The worst paths
===============

The repair's own estimate of setup was -1.039 ns, the routed figure -2.371
ns. All of the 116 worst endpoints run through one buffer that the repair
added for a fanout limit, ``fanout28972`` (``sg13g2_buf_1``), ahead of eight
loads of ``u_link3.bist_dout_low[24]`` (link 3's captured read word, into its
window check and head-queue entries):

::

   fanout28972/X output (sg13g2_buf_1) (2341, 285)
    Wire capacitance: 0.407   Total capacitance: 0.429-0.430
   u_link3.gen_entry[0].entry_data[24]$_DFF_PN0_/D (2394, 648)
   _66874_/A (2266, 644)
   u_link2.read_gray[7]$_DFFE_PN0P_/SCD (2341, 289)

   8    0.430    2.710    2.230    5.112 ^ fanout28972/X (sg13g2_buf_1)

The loads sit on both sides of link 3's SRAM row (y = 285 um and y = 640 um),
and the routed net goes around the row. The repair timed the new net from its
placement, which does not see the detour, and chose the smallest buffer. The
next endpoint not behind that buffer is the head compare again, at -1.265 ns
(``u_link3.head_data[4]`` to ``u_link2.head_data[5]``), close to R21's
-1.172 ns.

A try that kept ``sg13g2_buf_1`` and ``sg13g2_buf_2`` out of the ECO's repair
(variant r31) was stopped after the repair, because its own estimate of setup
was -3.956 ns against -1.039 ns; the cause was not read.

Sign-off
========

``signoff run signoff/malanga_tof.toml -D variant=r30 --record`` (2 h 12 min,
the design-rule check being the last to end):

::

   PASS  drc          3 of 3 items passed, 7890 s
   SIGNOFF OPEN malanga_tof (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, record

"Open" means that every miss is a row of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - R20
     - R22
   * - setup, func and bist, slow
     - -2.036 ns, 161 endpoints
     - -2.371 ns (``fanout28972`` above), 245 of 14,144 endpoints, TNS
       -190.4 ns
   * - hold
     - met
     - -0.026 ns fast, 1 endpoint (``u_registers.table_wdata_lo[10]`` into
       bank 0's ``A_DIN[10]``)
   * - electrical, slow
     - 33 slew, 27 capacitance
     - 24 slew (worst 2.951 ns at the ``SCE`` pins of
       ``u_table.bist_dout3``, limit 2.507 ns), 1 capacitance
       (``fanout28972``, 429.8 fF against 300 fF); typical and fast 2 slew
       (bank 3 ``A_DIN[4]``, ``A_DIN[12]``)
   * - clock-pin slew, typical
     - 386.78 ps, 26 pins
     - 353.48 ps at ``u_link2.capture_valid``, 33 of 6,274 pins
   * - routing, antenna, parasitics
     - routing failed (patches dropped), one antenna ratio over
     - pass
   * - DRC (main and extra rules), LVS (SRAMs as black boxes), gate-level
       runs (20 of 20), bench,
       coverage, mutants, power, IR, equivalence, crossings, structure
     - pass where run
     - pass

Own checks on R22's final netlist and GDS, each run once: ``make
scan-shift`` (16 chains), ``make xprop-netlist``, ``make topmetal2`` and
``make check-floorplan`` pass; ``make gating`` 95.31%. ``make clock-check``
with sign-off's SPEF fails: core skew 0.916 ns slow, 0.678 ns typical, 0.513
ns fast (limit 0.6 ns at the slow corner); clock-path slew up to 0.426 ns at
``u_link2.capture_valid``, 35 pins over 0.24 ns at the slow corner. ``make
power-workloads`` with the SPEF of ``make finish``, typical corner:

.. list-table::
   :header-rows: 1

   * - Workload
     - Window (ns)
     - Total (mW)
     - Cells (mW)
     - SRAM (mW)
     - Clock (mW)
   * - Full load (``workload``)
     - 54,087 to 88,127
     - 54.372
     - 17.811
     - 14.066
     - 22.496
   * - Idle (``idle``)
     - 49,303 to 83,340
     - 8.200
     - 1.942
     - 0.004
     - 6.254
   * - One link at a quarter rate (``one_link``)
     - 49,487 to 84,681
     - 18.040
     - 6.078
     - 2.318
     - 9.644
   * - BIST, bank pass
     - 41,535 to 128,728
     - 24.852
     - 4.374
     - 10.259
     - 10.219
   * - BIST, link pass
     - 128,813 to 216,007
     - 20.950
     - 4.400
     - 6.075
     - 10.475

Idle standard-cell power is 20.33% of full load's (limit 15%), one link at a
quarter rate 33.18% (limit 35%). Every pin took its activity from the
simulation; the SRAM figures rest on the kit's Liberty views.

What it decided
===============

- The 1.0 ns repair set routes: no overflow, no open net, antenna clean. The
  ECO stage is complete as a stage.
- A buffer that the repair adds can still land on a net that routes far longer
  than its placement estimate. R22's setup figure is set by one such buffer;
  without it the head compare (-1.265 ns) would lead. A second repair round on
  the routed and extracted result is the next step for the stage.
- The bank 0 SRAM data-input hold miss of R21 (-0.231 ns) was a product of
  R21's open nets: the net ``tab_wdata[16]`` had no wire there and so no wire
  capacitance. On R22, with every net routed, the same kind of path misses by
  0.026 ns at the fast corner on one endpoint.
