====================================
R41 setup by sizing in the ECO stage
====================================

The ECO stage repaired hold and the electrical limits against its extraction,
but left setup alone: full repair had stopped in incremental global routing in
run R15 (GRT-0703) and judged the nets that it touched from placement. Run R36
ended one ECO round at -0.211 ns on four endpoints, and on R38's database the
first round's reroute of every signal net took setup from -0.287 ns (as
routed) to -0.597 ns (TNS -8.59 ns), spread over the pulse lookup's 40
endpoints. Each net on the path was 1 to 6 fF heavier after the reroute
(``_23663_``, the ``sg13g2_nand4_1`` output into ``lk_pulse[4]``'s logic,
26.1 fF as routed and 32.5 fF after the round), and the path runs through
single-drive cells.

Change
======

The second round now sizes the cells of its failing setup paths up before its
hold repair (``repair_timing -setup`` without buffering, cloning, buffer
removal or pin swaps, b035bf5). That adds no net, only the resized cells move
in the legalisation that follows, and the incremental global route sees only
them. The first round leaves setup to the second, which reads the first's
extraction. ``ECO_SETUP_MARGIN`` (de96f7a) sets the sizing's margin.

While reading the trial logs we also found that ``repair_antennas`` returned
true after antenna rounds that found no violation, so every ECO round ran
all three antenna rounds, each a detailed route of the whole block (about 10 to 25
minutes at 4 threads). The rounds now end when ``check_antennas`` finds
nothing (de96f7a).

Trials
======

Each trial is one second round, reading the first round's database and
extraction, in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - R36, margin 0 (4 threads)
     - R38's own second round, margin 0 (12 threads)
     - R38's first round, margin 0.3 (4 threads)
   * - Input setup, slow, first round's extraction
     - -0.211 ns, TNS -0.606 ns
     - -0.597 ns, TNS -8.590 ns
     - -0.597 ns, TNS -8.590 ns
   * - Cells sized up
     - 3
     - 18
     - 109
   * - Setup in the repair's own view
     - +0.004 ns
     - +0.028 ns
     - +0.126 ns
   * - Hold buffers
     - 12
     - 6
     - 6
   * - Nets changed
     - 66
     - 112
     - 298
   * - Detailed routes (main route and antenna rounds)
     - 4
     - 4
     - 2
   * - Setup after the reroute, the round's extraction
     - +0.003 ns, TNS 0
     - -0.084 ns, TNS -0.084 ns
     - +0.034 ns, TNS 0
   * - Hold after the reroute, slow / fast
     - +0.094 / +0.019 ns
     - +0.074 / -0.001 ns
     - +0.087 / +0.006 ns
   * - Slew misses after the reroute (library limits)
     - 3
     - 6
     - 3

The ECO's extraction equalled sign-off's on R36's first round (-0.211 ns and
-0.071 ns of fast hold in both) and on R38's second (-0.084 ns and -0.001 ns).
Sizing to no margin left R38 0.084 ns short after the reroute, which moved the
sized paths by 0.11 ns. With a margin of 0.3 ns the repair sized 109 cells and
stopped at +0.126 ns in its own view, and the reroute left +0.034 ns, with hold
met at both corners. The margin is the stage's default since this run. The
third trial ran the fixed antenna rounds (de96f7a): one round found two
violations, and the check then found none.

What was not run
================

The margin trial was taken through ``make do-finish do-gds`` and ``signoff run
--only lock,design,parasitics,corners,slack,electrical,clocks``. Slack passed
in every mode and corner (setup +0.034 ns at the slow corner on
``u_history.lk_pulse[4]``, hold +0.006 ns at the fast corner), and sign-off
asked for the pending slack row to go. Electrical kept 3 slew pins (link 0's
high buffer ``A_BIST_DIN[14]`` and ``[15]``, 0.607 ns against 0.595 ns), and
clocks stayed open as in R38. A full ``make signoff`` with the margin has not
been run, so the pending row stays for main. The trials ran
at 4 threads beside other jobs, so their times say little.
