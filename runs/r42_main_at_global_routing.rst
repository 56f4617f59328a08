===================================
R42 main at global routing, de96f7a
===================================

Run R42 takes main at de96f7a (the gating of R39, the clock-tree steps of
R40 and the ECO changes of R41, which global routing does not reach; 3aca569
changes only the ECO's margin) from synthesis to global routing with ``make grt NUM_CORES=4``,
beside run R38's sign-off. It tells the next complete run where to start.

.. list-table::
   :header-rows: 1

   * - Figure
     - R36 (c6e5d97's RTL, flow of R38)
     - R39 (gating alone)
     - R42 (main)
   * - Setup / hold after the tree's repair (flow report)
     - +0.042 / +0.049 ns
     - +0.053 / +0.027 ns
     - +0.053 / +0.027 ns
   * - Setup at global routing, flow report
     - -0.024 ns, TNS -0.069 ns
     - -0.03 ns, TNS -0.03 ns
     - -0.080 ns, TNS -0.083 ns
   * - Setup at global routing, own read (functional constraints)
     - +0.046 ns
     - -0.144 ns, TNS -0.35 ns
     - -0.171 ns, TNS -0.33 ns
   * - Cells at global routing
     - 54,732
     - 55,588
     - 55,540
   * - Early-pin buffers of the alignment
     - 360
     - not read
     - 11
   * - Clock leaves moved to their registers
     - none (no step)
     - none (no step)
     - 5
   * - Core clock skew at global routing, slow / typical
     - 0.984 / 0.634 ns
     - not read
     - 0.978 / 0.682 ns
   * - Register clock pins over 150 ps, typical, at global routing
     - 22
     - not read
     - 0 (worst 134 ps)
   * - Clock-path pins over 0.24 ns, slow, at global routing
     - 29 (worst 0.382 ns)
     - not read
     - 7 (worst 0.305 ns at ``clkbuf_leaf_25_core_clk``)

The own read of setup and the clock figures come from the scripts of run R40
(global-route parasitics with the flow's fitted layer RC). With the
synchronisers and the register file behind gates, the ungated core registers
are the write-pointer, link-reset and core-reset synchronisers, and the
alignment found only ten early groups. Every register clock pin is under
150 ps at the typical corner, but the skew is back near 1 ns: at the slow
corner from ``u_link3.u_write_pointer_sync.q[7]`` (early, outside every gate)
to ``u_fifo.g_entry[4].word[7]`` (late, behind its entry gate). The worst
setup paths are the merge's, as in run R39. Detailed routing, the ECO stage,
sign-off and routed power were not run. ``make power-workloads`` on the tree's
netlist and database (placement parasitics, typical corner, ``POWER_JOBS=2``)
estimates idle at 12.73% and one link at 30.24% of full load, as R39 did
alone (12.72% and 30.23%).
