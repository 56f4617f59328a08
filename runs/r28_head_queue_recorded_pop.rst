==================================================
R28 head queue with a recorded pop, placed to ECO
==================================================

Runs R22 and R25 left the merge's one-cycle loop as the setup limit once the
ECO buffers were mended: four 48-bit compares, the choice and the marker check
ended in the pop, and the pop then selected the next value of every head
register (R22's path: 3.0 ns of compare, 2.0 ns of choice and pop, 1.2 ns to
the far link, 2.4 ns of pop select into 64 head bits). R25's sign-off SPEF
shows the same path at -0.707 ns, with the last 2.4 ns in a chain of
placement and rebuffer cells on the select net.

Change
======

The head queue of each link now holds a first and a second register and a ring
of three (five entries, five credits, as before). The merge's pop is recorded
in one flop, ``popped``, and the entries move up at the next edge. Until then
``head_data`` is the second entry, through a 2:1 select on that flop, so the
pop drives one flop per link and no data select. The entries load from flops
alone, and a capture that the window check drops is written unmarked into the
free entry, so the window compare drives only the entry count. The event
register in the merge now loads whenever its gate opens, and ``ev_valid``
alone follows ``issue``.

The RTL passed the testbench (18 of 18), coverage and mutants (27 of 30 and 18
of 20, the same survivors), and the new assertion against a capture into a full
queue fails as it should with the credits raised to seven. The new ingress was
also checked against release 1.0's at its ports in SymbiYosys (Malanga-TOF
head queue equivalence): proven by k-induction, BMC from reset to cycle 18.

Run
===

Variant of the flow of bb0dd0d with the new RTL, built from synthesis to the
ECO stage in a separate build folder, 6 threads to global routing and 10 from
detailed routing, beside other jobs. Figures are the flow's own reports
(func, slow corner), and the ECO's extraction after each round.

.. list-table::
   :header-rows: 1

   * - Figure (func, slow)
     - R25 (628a986)
     - R28 (head queue)
   * - Setup after placement and its repair (repair's final line)
     - -0.300 ns
     - +0.001 ns
   * - Setup after the tree (stage report)
     - -1.50 ns, TNS -18.49 ns
     - -0.49 ns, TNS -4.21 ns
   * - Setup at global routing (stage metrics)
     - -1.76 ns, TNS -67.8 ns
     - -2.03 ns, TNS -151.1 ns
   * - Global routing overflow, wire
     - 0, 5.60 m
     - 0, 5.57 m
   * - Setup as routed, ECO's extraction
     - -1.719 ns, TNS -42.7 ns
     - -2.406 ns, TNS -147.4 ns
   * - Setup after the first ECO round, its extraction
     - -2.042 ns, TNS -160.9 ns
     - -1.253 ns, TNS -122.5 ns
   * - Hold after the first ECO round, fast
     - +0.016 ns
     - +0.003 ns
   * - Slew and capacitance misses after the first round
     - 26 and 2
     - 27 and 4
   * - Cells at global routing
     - 52,438
     - 53,738

At global routing the flow's metrics read worse than R25, while the placement
estimate on the same database read -0.824 ns, TNS -4.34 ns, with every
violating endpoint at an output FIFO entry gate behind ``out_ready``. That
input arrives 4.7 ns after the clock, and the enable of each entry gate waited
for the FIFO's bypass decision, which depends on it; the gates are clocked at
the head of the tree, 1.6 ns before the registers.

The head loop left the worst paths at the tree and stayed out of them. After
the first ECO round the worst endpoints were:

::

   u_counters.pending[45]       -1.25   window check of link 2's capture, behind a sg13g2_buf_1 of 1.2 ns
   u_fifo.g_entry[9] gate       -0.71   out_ready, through the FIFO's bypass decision
   u_fifo.write_index[3]        -0.56   out_ready
   u_link2.stored[2]            -0.48   window check into the entry count
   u_history.g_entry[3] time    -0.40   marker take into the pulse history (head select in front)
   u_merge.g_queue[2].marker    -0.33   marker take into the marker queue

(OpenSTA on the round's database and its slow extraction, with the clock-gating
checks enabled, as sign-off times them.)

The FIFO's gates are changed since in the RTL: every entry gate opens on a write
at the write index, also when the word goes straight to the port register
(run R31). The window-check paths end in weak drivers on wires that route round
the SRAM row. The marker take into the history and the marker queue now starts
behind the head select (on R25's sign-off SPEF the same endpoints had +0.181
and +0.048 ns); these two are the logic paths to change next.

The second ECO round repairs the first's result against that round's own
extraction (electrical limits and hold, as the stage does by default):

::

   CLOSURE eco func slow setup WNS -0.791 ns TNS -104.809 ns
   CLOSURE eco func slow hold WNS 0.079 ns TNS 0.000 ns
   CLOSURE eco func fast hold WNS -0.010 ns TNS -0.011 ns
   CLOSURE eco func slew 2 capacitance 0 fanout 0

What was not run
================

``make finish`` was started after the second round and stopped by hand, so R28
has no final database, sign-off run, power or clock-check figures. The paths
after the second round were not read.
