========================================================
R46 clock trim and clock-leaf repeaters in the ECO stage
========================================================

Run R46 takes the core clock skew and clock-path slew misses of runs R38, R43
and R45 to the ECO stage, which reads extracted parasitics, and tries the fix
on run R45's routed database.

Cause
=====

Read with run R43's sign-off SPEF (slow corner, late derate), the core
clock's register and SRAM pins arrived from 2.491 to 3.376 ns. Inside each
gated subtree they lie within about 0.1 ns, but the leaf chains
(``clock_delay_*`` behind the gates, ``delaybuf_*`` for the ungated registers)
end between 2.49 and 3.38 ns, since the tree builder sized them on the
placement estimate, and a few leaf nets spread their own registers by up to
0.3 ns. Between the first ECO round's extraction and sign-off's, no chain's
latest register moved by more than 0.021 ns (R43), so arrivals set against the
ECO's extraction hold to sign-off. The clock-path slew misses sit at the inputs
of ``sg13g2_buf_16`` buffers at the far end of four nets (``clknet_3_4_0_core_clk``,
``clknet_3_1_0_core_clk`` and the roots of history entries 2 and 5).

Fix
===

- ``flow/clock_trim.tcl`` (``trim_clock_tree``, in each ECO round with
  ``ECO_CLOCK_TRIM=1``, as tried in this run). The target is the latest arrival that cannot be made
  earlier. Each leaf chain loses buffers from its start, or gains copies of its
  first one, until its latest register is within 0.03 ns of the target. Then a
  buffer whose latest register is still a buffer's delay early gets
  ``sg13g2_buf_2`` buffers ahead of its input, and on each net the early
  registers move below such buffers together. Nothing goes ahead of a clock
  gate, and nothing above a gate unless its subtree has none. Each move is
  bounded by setup: a subtree moves earlier by at most its registers' worst
  capture slack less 0.1 ns, and later by at most their worst launch slack less
  0.1 ns. The changed nets are estimated from placement, and the rest keep
  their extracted parasitics.
- ``ECO_CLOCK_SPLIT=repeat``: a clock net whose loads see more than
  ``ECO_CLOCK_SLEW`` gets a repeater (a copy of its driver) halfway to its far
  group, fed from the net itself. The old split fed the copy from the net above,
  whose wire then carried the distance (on R43's final database
  ``clock_split_3/A`` went to 0.269 ns).
- After its edits the estimator holds marks on every changed net, and the
  round's next repair stopped on them (EST-0104, inconsistent parasitics
  state). The trim therefore ends with a full estimate, renames its changed
  nets so that the SPEF does not overwrite their estimate, and reads the SPEF
  again.

The run
=======

Run R46 is the ECO stage of branch work on R45's routed database
(``5_3_fillcell``, copied from R45's build folder), with
``ECO_CLOCK_SPLIT=repeat ECO_CLOCK_SLEW=0.22`` and the trim on: round 1 at
four threads (its macro-input margin still looked the pins up by unescaped
names), round 2 at twelve threads after 8e201b3, then finish and GDS, then
``signoff run --only slack,clocks,electrical``. The own reads below are the
slow corner's core clock on the ECO stage's final extraction.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - round 1, as routed (R45's)
     - setup -0.098 ns, TNS -0.291 ns; hold -0.100 ns slow, -0.062 ns fast; 63 slew misses
   * - round 1, split
     - 4 nets split at 0.22 ns (history entries 2 and 5, ``clknet_3_4_0_core_clk``, ``clknet_3_1_0_core_clk``)
   * - round 1, trim
     - late arrivals 2.501 to 3.360 ns, target 2.964 ns (chain ``clock_delay_211``); 72 chains changed (40 buffers removed, 64 added), 257 buffers ahead of early subtrees, 25 ahead of early registers; estimated 2.541 to 2.998 ns; setup -0.093 ns after it
   * - round 1, after reroute (its extraction)
     - setup -0.170 ns, TNS -0.198 ns; hold 0.000 slow, -0.025 ns fast; core clock skew 0.756 ns (own read); registers delayed by the trim up to 0.17 ns later than estimated (``u_fifo.g_entry[4]`` under ``clock_trim_336``: 3.161 against 2.994 ns)
   * - round 2, trim
     - late arrivals 2.589 to 3.264 ns, target 3.061 ns (``u_link3.bist_dout_high[1]``); 90 chains changed (3 removed, 96 added), 162 + 29 buffers ahead; one more split
   * - round 2, sizing for setup
     - -0.218 -> -0.026 ns in its own view; 37 macro inputs listed, 80 limit pins on 32 nets
   * - round 2, final extraction
     - setup -0.054 ns; hold +0.029 ns slow, -0.033 ns fast (TNS -0.189 ns); 0 slew; skew 0.888 ns (own read), clock-path slew 0.211 ns at ``clock_gate_driver_26/A``, none over 0.24 ns
   * - sign-off (slack, clocks, electrical)
     - SIGNOFF FAIL. Setup -0.087 ns, one endpoint (``out_ready`` to ``u_fifo.u_port_gate.u_gate/GATE``, func and BIST); hold -0.033 ns at the fast corner on 12 endpoints (FIFO entries' ``SCD``), -0.008 ns at typical; clocks 60 of 60 (clock-pin slew 124.05 ps at typical); electrical: no miss (only the pending row failed, as nothing failed under it)
   * - own clock check on sign-off's SPEF
     - core clock skew 0.888 ns slow, 0.517 ns typical, 0.329 ns fast (func and BIST); clock-path slew at most 0.211 ns (slow, ``clock_gate_driver_26/A``), no pin over 0.24 ns at any corner
   * - power workloads
     - not run: the netlist did not build, since the split named both its instance and its net ``clock_split_N`` and a Verilog module's instances and nets share one name space (fixed in f951ee9)

Where the skew went
===================

The early end after round 2 is link 3's low buffer SRAM (``B_CLK`` at
2.588 ns), whose subtree the trim may not delay because its read path has
less setup room than a buffer, and the merge's unit gate (``ev_valid`` at
2.678 ns). The late end is FIFO entries under stacked trim buffers
(3.292 ns): each buffer was placed and its net estimated with the platform's
wire RC, and once routed they arrived later than estimated, so the second
round started from a later target.

Decision
========

The trim stays in the flow as ``ECO_CLOCK_TRIM=1`` and is off by default
(00fe520). The repeater split is on by default: in both rounds it took the
clock-path slew under the SDC's 0.24 ns. The skew miss stays pending with
R45's figure; this is the third attempt on it (after the leaf moves and place
groups of R40 and the chains set again at global routing of R44). What would
be tried next: estimate the trim's new nets with the flow's layer RC
(``flow/rc.tcl``), insert one buffer at a time with a new timing between, aim
below the target, and give link 3's low buffer read path the setup room to be
delayed.
