==============================================
R35 ECO round that mends only extracted misses
==============================================

Each ECO round of run R32 lost setup: -0.423 ns as routed, -0.632 ns after the
first round and -0.646 ns after the second. Endpoint by endpoint (R32's
routed database against its first round, both on the round's own extraction,
functional mode, slow corner), the 716 endpoints within 0.3 ns of failing
moved by -0.079 ns at the median, and the worst by -0.39 to -0.46 ns. The
worst path shows the cause:

::

   as routed                                        after round 1
   place24669/X (sg13g2_buf_4)  9 loads  0.235 pF   place24669/X (sg13g2_buf_4)  2 loads
                                                    fanout28712/X (sg13g2_buf_1) 8 loads  0.833 ns  +0.854 ns
   u_counters.pending[46] slack -0.246 ns           u_counters.pending[46] slack -0.632 ns

The round's ``repair_design`` times every net that it looks at from its
placement, not from the extraction. On R32 it found 680 slew misses against
the 1.0 ns data limit where the extraction had 13 against the library's,
resized 455 cells and added 378 buffers, and its own estimate of setup was
already -0.496 ns before any wire was routed again. The weak buffer above is
one of them: it split the fanout of a capture register's ``buf_4`` that
needed no repair.

Change
======

With ``ECO_REPAIR_DESIGN=0`` (e9ff1b3, the default since f43ecc3) a round
leaves ``repair_design`` out.
The step that already mended the misses that ``repair_design`` left
(``eco_repair_extracted_limits``) then reads the misses from the timer with the
extracted parasitics and the 1.0 ns data limit, and mends each net once: a
buffer or inverter driver goes to the 8 (or 16) strength, any other driver
gets a ``sg13g2_buf_8`` beside it that takes every load. Hold repair and the
routing of the round are unchanged.

Trial on R33b
=============

Run R35 is one such round on run R33b's routed database (b3215e6 with the flow
of b279df1), with R33b's extraction as its input and 3 threads beside other
jobs (20:45 to 23:41):

.. list-table::
   :header-rows: 1

   * - Point (func, own extraction)
     - Setup WNS
     - Setup TNS
     - Hold, slow and fast
     - Slew and capacitance misses
   * - as routed
     - -0.422 ns
     - -5.442 ns
     - +0.006 and -0.026 ns
     - 42 and 33
   * - mended (897 nets over the limits: 312 drivers sized up, 584 buffered), estimate
     - -0.294 ns
     - -2.743 ns
     - +0.046 and +0.030 ns
     - 2 and 0
   * - after routing (663 cells added, 1,835 nets changed; diodes 240, then 34)
     - -0.300 ns
     - -4.875 ns
     - +0.067 and -0.013 ns
     - 7 and 0

Where R32's round lost 0.209 ns against its routed database, this round gained
0.122 ns against R33b's. One fast-corner hold miss of -0.013 ns and 7 slew
misses are left for a second round. The new round is the stage's default since
f43ecc3 (``ECO_REPAIR_DESIGN=1`` brings ``repair_design`` back); run R36 used it.

Not run
=======

The second round, finish and sign-off were not run on R35's database.
