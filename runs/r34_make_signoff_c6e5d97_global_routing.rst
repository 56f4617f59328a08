=====================================================================
R34 make signoff of c6e5d97, stopped in global routing
=====================================================================

Run R34 is ``make signoff NUM_CORES=12`` in a fresh clone of c6e5d97 (an empty
build folder), started at 20:33. It stopped at 21:46 in the first global route
of the flow, before any repair, with 23 overflows:

::

   Metal3   479194   212396   44.32%   1 / 0 /  2
   Metal5   706929   239800   33.92%   1 / 0 / 21
   Total   2085925   661389   31.71%   2 / 0 / 23
   [ERROR GRT-0116] Global routing finished with congestion.

Up to the tree the run was sound: setup +0.003 ns and hold +0.050 ns after the
tree's repair (the flow's report).

Cause
=====

Every overflowed gcell lies under a TopMetal1 supply strap: 20 of them in the
column x = 1,612.8 to 1,620.0 um (y = 583 to 1,030 um), one at x = 1,598.4 um
and two at x = 1,288.8 um. The straps stand at a pitch of 76.665 um, and the
pair nearest the centre covers x = 1,598.2 to 1,602.2 and 1,612.2 to
1,616.2 um. The core grid joins the Metal1 rails to each TopMetal1 strap
through a via stack in every row, and the stacks take one or two horizontal
Metal5 tracks in every gcell under the strap. At the centre of the block, where
the east-west traffic between the links and the merge is heaviest, that left
the gcells one track short (capacity 15 to 20, demand one more). Run R33b, on
b3215e6 with the same flow, had routed the same column without overflow; the
margin was a single track.

Fix
===

The global router's adjustment on Metal5 goes from 0.15 to 0.10 (636ec18, in
the flow's global routing hook and in the ECO stage), which gives each Metal5
gcell about one track more; Metal4 stays at 0.15. Metal5 carries 33% of its
capacity over the block, so the detailed router has room for it.

On R34's own tree database, global routing with the new adjustment ended with
no overflow in its first route and in every route after the repair:

.. list-table::
   :header-rows: 1

   * - Figure, at global routing
     - R33b (b3215e6)
     - R34's tree, Metal5 at 0.10
   * - Overflow
     - 0
     - 0
   * - Setup, flow report
     - -0.700 ns, TNS -5.20 ns
     - -0.81 ns, TNS -9.40 ns
   * - Setup, functional constraints, own read
     - -0.24 ns, TNS -0.62 ns
     - -0.31 ns, TNS -6.28 ns
   * - Repair after global routing
     - not recorded
     - 215 buffers on 163 nets, 9 cells resized

In the own read the worst endpoints are again the link credit counters and the
merge's event registers behind ``u_link3.popped`` (``u_link0.credits[2]``
-0.311 ns). The flow report's worst is the kind of path that R33 showed: a weak
repair buffer at the end of a long net, inside the library's 2.507 ns limit.

Metal3
======

Main with the gated RTL of run R37 (5ce399a, the three flow changes of run
R36) was taken to global routing as a check before the next clean run. Its
tree met setup (+0.049 ns, hold +0.033 ns), and its first global route ended
with a single overflow, now on Metal3 in the same gcell column at
x = 1,612.8 um. With the Metal3 adjustment at 0.45 instead of 0.5 (in the flow
and the ECO stage), the same tree routed without overflow in its first route
and in the four full routes after the repair (31.3% of the capacity used). The
stage ended at 55,651 cells; the flow report gives -0.74 ns, TNS -23.40 ns,
the worst from the core reset synchroniser into a link's capture registers.

What was not run
================

Detailed routing, the ECO stage, sign-off and the own checks were not run on
R34; the session's time did not allow a second clean ``make signoff``. Run R36
takes the Metal5 adjustment together with the flow's data transition limit
through the flow to sign-off's items.
