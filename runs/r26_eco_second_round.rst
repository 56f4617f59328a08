===========================================================
R26 a second and a third ECO round on R22's routed database
===========================================================

Run R22's setup miss (-2.371 ns) lay behind one buffer that the ECO stage's
repair had added and timed from its placement, while its net routed round link
3's SRAM row. Run R26 repaired R22's result again against R22's own extraction
after the ECO's reroute: a copy of variant ``r30`` as variant ``r32``, the ECO
script of this commit with ``ECO_INPUT=5_4_eco``, ``ECO_OUTPUT=5_5_eco2`` and
``ECO_ROUTED_PARASITICS=5_4_eco_final`` (the recipe of ``5_5_eco2.odb`` in the
flow's ECO makefile), 6 threads at low priority beside run R25, 95 minutes.

Repair only, first
==================

Two copies of the round were stopped after the repair (one thread each, a
copy of the script that reads R22's database and ends after the repair's
report):

::

   CLOSURE routed func slow setup WNS -2.371 ns TNS -190.471 ns
   CLOSURE repaired func slow setup WNS -1.265 ns TNS -91.478 ns      (electrical limits and hold, as in the flow)
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.   (ECO_SETUP=1)

With ``ECO_SETUP=1`` the setup repair stopped in the incremental global route
(GRT-0703), as on run R15's database before; setup repair stays out of the ECO
stage. The repair of electrical limits alone removed the miss behind
``fanout28972`` (it found the buffer's 430 fF and sized it from ``sg13g2_buf_1`` to
``sg13g2_buf_4``), which left the
head compare as the worst path.

The round, routed
=================

::

   [INFO RSZ-0039] Resized 34 instances.
   [INFO RSZ-0038] Inserted 38 buffers in 99 nets.
   [INFO FLW-0145] ECO cells: 98 added, 30 resized or moved, 0 removed.
   [INFO FLW-0146] ECO nets: 298 changed, all signal wires to route again from their guides.
   CLOSURE eco func slow setup WNS -1.203 ns TNS -82.227 ns
   CLOSURE eco func slow hold WNS 0.002 ns TNS 0.000 ns
   CLOSURE eco func fast hold WNS -0.004 ns TNS -0.004 ns
   CLOSURE eco func slew 21 capacitance 1 fanout 0

The incremental global route ended with no overflow; detailed routing went
from 16,793 violations after the first pass to 0 after the seventh; the
antenna rounds found 21, 1 and 0 violations, each followed by a reroute that
ended at 0; the antenna check after them found none. These are the ECO's own
figures (its extraction, the flow's SDC of the functional mode); ``make
finish`` and sign-off were not run on this database.

.. list-table::
   :header-rows: 1

   * - Figure (ECO's extraction, func)
     - R22 (one round)
     - R26 (second round)
   * - Setup, slow
     - -2.371 ns, TNS -190.4 ns
     - -1.203 ns, TNS -82.2 ns
   * - Hold, fast
     - -0.026 ns, 1 endpoint
     - -0.004 ns, 1 endpoint (bank 2's ``A_DIN[13]``)
   * - Slew and capacitance misses, every corner
     - 25 and 1
     - 21 and 1

What the second round left
==========================

Read from the round's database and extraction (``report_check_types
-violators``):

- Eight slew misses at the ``SCE`` pins of bank 2's and bank 3's read-back
  registers (2.979 ns against 2.507 ns): one scan-enable net, driven by a
  ``sg13g2_buf_2`` at x = 1,981 um, with loads from x = 2,622 to 3,780 um and
  0.653 pF of wire.
- SRAM inputs behind single-drive gates (bank 2's ``A_ADDR[4]`` 0.794 ns
  against 0.595 ns, behind a ``sg13g2_o21ai_1``; bank 1's ``A_MEN``, BIST data
  inputs of bank 2, link 1's BIST address), and bank 3's ``A_DIN[12]`` at the
  fast corner.
- One capacitance miss: ``u_link2.bist_dout_high[10]`` drives 0.638 pF (limit
  0.6 pF) to its window check and head-queue entries across the SRAM row.

repair_design had found 55 slew misses of its own 1.0 ns target and mended
none of these: it times each net that it examines from its placement, and
each of these nets routes much longer than its estimate. The ECO stage now
reads the misses from the timer after repair_design, where untouched nets keep
their extracted parasitics, and mends each net once (``flow/eco_limits.tcl``:
buffer and inverter drivers sized up to the 8 or 16 strength, other drivers
given a ``sg13g2_buf_8``). On this database, stopped after that step (one
thread):

::

   [INFO FLW-0157] Limit misses as extracted: 22 pins on 9 nets; 4 drivers sized up, 5 buffered, 0 left.
   CLOSURE limits func slow setup WNS -1.203 ns TNS -79.732 ns
   CLOSURE limits func slew 0 capacitance 0 fanout 0

These figures time the changed nets from their placement. A third round with
the step, routed (``ECO_INPUT=5_5_eco2``, ``ECO_OUTPUT=5_6_eco3``,
``ECO_ROUTED_PARASITICS=5_5_eco2_final``, variant ``r32``, 6 threads at low
priority beside run R25's sign-off, about 2 h 25 min):

::

   [INFO FLW-0157] Limit misses as extracted: 22 pins on 9 nets; 4 drivers sized up, 5 buffered, 0 left.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO FLW-0145] ECO cells: 33 added, 15 resized or moved, 0 removed.
   [INFO FLW-0146] ECO nets: 109 changed, all signal wires to route again from their guides.
   CLOSURE eco func slow setup WNS -1.253 ns TNS -95.554 ns
   CLOSURE eco func slow hold WNS 0.043 ns TNS 0.000 ns
   CLOSURE eco func fast hold WNS 0.007 ns TNS 0.000 ns
   CLOSURE eco func slew 0 capacitance 0 fanout 0

Detailed routing went from 16,906 violations to 0 after the seventh pass, and
the antenna rounds found 12, 1 and 0, each rerouted to 0. On the round's own
extraction every slew and capacitance limit is met at both corners, hold is
met at both, and setup lost 0.050 ns against the second round (-1.253 against
-1.203 ns; the head compare). These are the ECO's figures for the functional
mode; neither ``make finish`` nor sign-off was run on this database, so the
scan-input buffers and the typical corner were not judged.

The head compare
================

The worst path after the second round is the merge's head compare, the same
path as in R22 (-1.265 ns at sign-off there). Its timing at R22's sign-off
(slow corner, sign-off's SPEF), read with ``report_checks`` on that run's
database:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - From (ns)
     - To (ns)
   * - launch clock latency to ``u_link3.head_data[4]`` (behind link 3's front gate)
     - 0
     - 2.401
   * - clock to output
     - 2.401
     - 2.875
   * - four-way time compare (48-bit subtracts, through two buffers)
     - 2.875
     - 5.829
   * - choice, marker check, issue and pop
     - 5.829
     - 7.866
   * - pop to link 2 (``sg13g2_buf_16`` on 0.569 pF, then 0.528 ns of wire)
     - 7.866
     - 9.053
   * - pop select into 64 head bits (fanout buffers, ``sg13g2_nand3b_1`` at 0.55 ns, a
       ``sg13g2_buf_16`` on 0.327 pF)
     - 9.053
     - 11.493

Capture latency at link 2's head register is 2.218 ns (0.183 ns earlier than
the launch), then 0.255 ns of uncertainty and 0.369 ns of setup time: 10.227
ns required, -1.265 ns of slack. About 1.9 ns of the path is wire between the
merge and the links and 2.4 ns lies after the pop reaches link 2, where one
select drives 64 head bits.
