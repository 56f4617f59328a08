=====================================================
R19 the merge window without the head queues' muxes
=====================================================

Run R19 repeated run R17 (same synthesis and floorplan, flow variant ``r19``,
4 threads, ``MERGE_REGION=1``, repair on global routes limited to 20% of
endpoints) with the head registers' next-value logic kept out of the window:
logic joins the loop only from the merge, the pointers and the BIST hold
register, so the queue entries' and capture words' data stay beside their
links and only the head registers, the merge and the pop select lie in the
window.

::

   [INFO FLW-0152] Merge window: 706 named cells and 2057 cells of their logic (63575 um2) moved into 475.2 x 294.8 um at (1678.6, 601.0).
   [INFO FLW-0153] Merge window: 2763 of 2763 cells within 50 um of it after placement again.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15 (free placement)
     - R17 (loop with its logic)
     - R19 (registers and merge)
   * - Cells in the window
     - none
     - 6,928
     - 2,763
   * - HPWL after global placement
     - 3.03 m
     - 3.43 m
     - 3.25 m
   * - Setup WNS after the tree and its repair (placement parasitics)
     - -0.739 ns
     - -0.877 ns
     - -0.651 ns
   * - Global routing
     - converged after 23 extra iterations, 5.58 m
     - 10,292 overflows after 30, 7.79 m
     - 1,708 overflows after 30, 6.95 m (GRT-0116)

The overflow lay at x = 2,000 to 2,500 um: the window's east part sits over
the channel between link 1's and link 2's SRAM pairs (x = 1,916 to 2,187 um),
through which the link band's wires reach the core band, and below the gap
between table banks 1 and 2. Keeping the loop together costs wire elsewhere
(the design placed again around the held window had 7% more HPWL) and crowds
that channel.

With R12 (the head queues lifted after global placement) and R17, this is the
third placement of the head compare's loop that did not route. The setup miss
on the head compare stays open with run R18's sign-off figure (-2.097 ns); its
cause is a one-cycle loop (four 48-bit time compares, the choice, the marker
check and the pop into every head register) whose registers belong to four
links 950 um apart, and the next step is in the logic rather than the
placement: a head compare that takes one cycle less deep, or the next heads'
order prepared a cycle ahead. ``MERGE_REGION`` stays 0 in the flow.
