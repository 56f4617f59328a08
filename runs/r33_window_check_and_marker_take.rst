===============================================
R33 split window check and recorded marker take
===============================================

Run R33 takes the two RTL changes that answer run R32's worst paths through the
flow of b279df1, in separate build folders beside run R32 (3 threads to global
routing, 4 for detailed routing):

* R33a: the window check split at the mask edge (f0fbcd1). The link ingress no
  longer forms the 48-bit offset of the captured time from the window base.
  It compares the upper bits with the base, or with the window end after a
  borrow in the lower bits, and the lower bits with the end. The pulse history
  registers the end beside the base and the mask (Malanga-TOF plan, Window
  bounds).
* R33b: R33a with the recorded marker take (604c91b), merged as b3215e6. The
  merge records the take in one flop, and the marker queue and the history
  entries move one edge later, so the take no longer selects the next value of
  about 1,000 flops.

The function at the block's ports is unchanged. The testbench (18 of 18),
coverage and mutants (27 of 30, 19 of 20) pass on the merged RTL, and
``make formal-window-check``, ``make formal-marker-take`` and
``make formal-head-queue`` pass on it.

Figures
=======

The flow's figures are its own (the flow's SDC, estimated parasitics). The
rows "func, own read" time the same global-routing database with the
functional constraints that sign-off reads and the global-routing estimate
(OpenSTA, slow corner), which leaves out the flow SDC's reset paths.

.. list-table::
   :header-rows: 1

   * - Figure (func, slow)
     - R32 (b279df1)
     - R33a (window check)
     - R33b (both changes)
   * - Cells after synthesis (the flow's count, macros included)
     - 42,471
     - 42,093
     - 42,221
   * - Setup after the tree's repair
     - +0.035 ns
     - -0.056 ns
     - -0.507 ns (-0.362 ns before the hold repair)
   * - Setup at global routing, flow report
     - -0.236 ns, TNS -43.2 ns
     - -0.643 ns, TNS -6.39 ns
     - -0.700 ns, TNS -5.20 ns
   * - Hold at global routing, flow report
     - -0.001 ns
     - -0.083 ns
     - -0.129 ns
   * - Slew and capacitance misses at global routing
     - 13 and 25 (as routed)
     - 34 and 19
     - 26 and 21
   * - Setup at global routing, func, own read
     - -0.20 ns, TNS -21.75 ns, 338 endpoints
     - not read
     - -0.24 ns, TNS -0.62 ns, 5 endpoints
   * - Cells at global routing
     - 52,932
     - 52,632
     - 52,805

In R33b the marker-take and window-check paths are gone from the list. The
five endpoints left at global routing are the link credit counters
(``u_link2.credits`` -0.239 ns, ``u_link0`` -0.120 ns, ``u_link1`` -0.029 ns)
and the merge's credit, all from ``u_link3.popped`` through the head compare,
the issue and ``head_pop``. The flow report's worst in both trials is a
different kind of path: a weak repair buffer at the end of a long net, left
with a slew of 1.85 to 2.74 ns (R33b: ``core_rst_n`` into
``u_table.bist_dout2[55]``'s reset pin, -0.70 ns; R33a: a `nand3_1` driving
0.20 pF in link 2's credit logic). These are among the slew misses that the
ECO stage repairs.

Detailed routing
================

R33b went on through detailed routing (4 threads, 3,013 s to 0 violations;
antenna rounds found 18 and then 1, each rerouted to 0). The ECO stage was
started on it for its extraction of the routed database and stopped by hand
in its reroute, so only its first figures are results:

::

   CLOSURE routed func slow setup WNS -0.422 ns TNS -5.442 ns
   CLOSURE routed func slow hold WNS 0.006 ns TNS 0.000 ns
   CLOSURE routed func fast hold WNS -0.007 ns TNS -0.013 ns
   CLOSURE routed func slew 42 capacitance 33 fanout 0
   CLOSURE repaired func slow setup WNS -0.418 ns TNS -5.032 ns
   CLOSURE repaired func slew 2 capacitance 0 fanout 0

Against R32 as routed (-0.423 ns, TNS -34.0 ns) the worst slack is the same
and the total is a sixth. The worst paths as routed (the ECO's extraction,
func, slow), grouped by end and start:

::

   -0.422  3  u_counters.pending[*]        <- u_link1.bist_dout_low[14]
   -0.407  1  u_mbist.fail[*]              <- u_mbist.expect_stage3
   -0.331  1  bank A_WEN                   <- u_merge.ev_valid
   -0.308 26  u_history.lk_pulse[*]        <- u_merge.ev_time[*]
   -0.257 15  u_history.lk_prev[*]         <- u_merge.ev_time[*]
   -0.154  1  bank A_REN                   <- u_merge.ev_valid
   -0.069  1  u_counters.u_stage_gate GATE <- u_mbist.busy
   -0.016  2  u_link2.credits[*]           <- u_link0.popped

The window check now takes about 4.4 ns of logic from the capture register to
the counter, and the path misses because of drive, not depth: the capture
flop (``sg13g2_sdfrbpq_1``) drives 0.287 pF at 1.80 ns of transition (1.55 ns)
and a ``sg13g2_buf_1`` after it drives 0.304 pF (1.71 ns). Both transitions are
inside the library's 2.507 ns limit, so the repairs up to routing leave them;
the capture word also loads the head queue's entries and the BIST compare.
The lookup (``lk_pulse``, ``lk_prev``) is slower by the seventeenth position
that the recorded take adds to the compare.

What was not run
================

The ECO rounds, finish, sign-off, the own checks and power were not run on
R33, and R33a was stopped at global routing. The design of b3215e6 and
9deaa51 has no sign-off figure yet; the next clean ``make signoff`` judges it.
