Model checking of the merge
===========================

The merge (``tof_merge``) puts link events and pulse markers into one time order, and the pulse
history (``tof_pulse_history``) stamps each event against the newest pulse not after it. Both rules
were checked with two small Murphi models before the RTL, using Rumur. The models are in
``model/murphi`` and run with ``make model``, outside CI.

Models
------

``merge_messages.m`` describes the units as separate agents that exchange messages: link head queues
that offer their front and accept a pop, the merge with its marker queue and credit counter, one
in-order port into the history that carries marker takes and event issues, the compute step and the
output FIFO. Every send and every receive is its own rule, so any delay between units is explored. A
message that arrives in a state that does not expect it is an error (a pop of a head that was never
offered, a second head offer, a credit that was never taken, a FIFO write when full).

``merge_pipeline.m`` advances the same units one core edge per rule. The inputs of each edge are free:
a head-queue write on each link, a marker, ``out_ready``, the table bubble and a drop in the compute
stage. The merge choice, the two-marker rule, the credit, the history write at the merge edge (V+4)
and the lookup one stage later (V+5) follow the merge rules of the specification. The only stalls are the
credit stall and the table bubble, and there are no bypasses.

Both models check:

- the stamp: at the lookup, the pulse found is the newest marker sent that is not after the event,
  and the previous pulse is the marker sent before that one
- order: each link's events are issued and leave the output port in the order they were written,
  with none lost and none repeated
- the merge choice: the issued head is not after any other present head, and ties go to the lower link
- credit: no credit returns that was not taken, and the output FIFO is never written when full
- deadlock: the stuck check of Rumur in the message model, and in the pipeline model an assertion that
  something moves at every edge with work pending, ``out_ready`` high and no bubble

The message model also checks the four-head tournament once, for every set of present heads and every
timestamp modulo 8. Exactly one present head wins, and whenever the present heads lie within half the
range it is the oldest one, with ties to the lower link.

Sizes and run times
-------------------

Both runs use four threads. Times are as printed by the verifier on this machine.

.. list-table::
   :header-rows: 1

   * - Model
     - Links
     - Head queue
     - Marker queue
     - Credits
     - Events per link
     - States
     - Rules fired
     - Time
   * - ``merge_messages.m``
     - 2
     - 2
     - 2
     - 2
     - 2
     - 9,609,666
     - 42,457,644
     - 21 s
   * - ``merge_pipeline.m``
     - 2
     - 2
     - 2
     - 2
     - 2
     - 292,554
     - 2,467,293
     - 36 s

Timestamps take the values 0 to 3 in both models, and at most one marker is sent per value. The
history therefore holds four entries and never shifts one out.

Decisions
---------

- Two links are modelled. Heads interact only through the merge choice and the shared credit, and the
  tournament is checked exhaustively for four heads, so it behaves as a single oldest-head choice. Two
  links are the smallest number at which heads collide.
- Timestamps are 0 to 3 compared modulo 8, so every live timestamp lies within half the range, as the
  window check at transport keeps them in the design. The modular compare itself is checked in the
  tournament check.
- The marker lead is stated in core edges: a marker must be written to the marker queue no later than
  the edge at which an event not before it is written to its head queue. The same edge is safe. The
  plan's lead time at the ports must give this at the minimum event latency, where the head queue is
  written at V+3.
- The marker queue counts as full before the edge, so a marker that arrives in the cycle in which the
  front is taken is still lost. The environment never sends a marker into a full queue, and marker loss
  is left to the testbench.
- Markers may arrive at consecutive edges, which is more than the four-cycle spacing of the plan allows.
- Each link may send its events in any time order. Only the order within a link is required to hold.
- In the message model the merge may take the front marker alone at any time. The design does this
  only when no event would issue, so the model allows more than the design does.
- The link read stages (V+1 to V+3) are replaced by a free head-queue write, and the compute stages
  (V+6 to V+10) by one step, because both are in-order delays that the head-queue credit and the merge
  credit cover.
- The pipeline model writes a taken marker into the history at the merge edge. The RTL records the
  take and moves the marker queue and the history entries one edge later, while the lookup and the
  newest pulse take the queue front as the newest entry. The merge and the history are proven equal at
  their ports to the earlier timing (Malanga-TOF marker take equivalence), so the models still apply.
- The pipeline model asserts progress at each edge instead of using the liveness check of Rumur, which
  took about three minutes on top of the search. With a bounded number of events, progress at every
  edge rules out both deadlock and livelock.

Not covered
-----------

- more than two events per link and more than four markers
- the window drop at transport, and heads that are more than half the range apart while they are queued
- a history that shifts out the pulse that an event needs (the unresolved drop for a full history)
- marker loss at a full queue and the ``MARKER_LOST`` counter
- link ingress, the buffer SRAMs and the clock-domain crossings
- resets, BIST, the register ring, and ring table accesses (the bubble is a free input)
- the frame rule, TOF and wavelength arithmetic, and the range and mask drops, which are free choices

Counterexamples
---------------

``make model`` runs three variants that must fail. Each flips one constant, and the target fails if
the variant stops on no error or on a different one. The variants run on one thread, so the search is
breadth first and each trace is a shortest one.

**Without the second-marker compare** (``no_second_compare``). The merge takes the front marker with
the event whenever that marker is not after it. Two markers queue up behind a backlog event, and the
next event, which is not before either of them, is issued with the first one only.

.. list-table::
   :header-rows: 1

   * - Edge
     - Head queues
     - Marker queue
     - Merge
     - Lookup
   * - 1
     - link 0 gets A (0)
     - M1 (1) written
     -
     -
   * - 2
     - link 0 gets E (2), link 1 gets B (2)
     - M2 (2) written
     - issues A, M1 is after it and stays
     -
   * - 3
     - E and B tie, link 0 wins
     - M1 and M2 both not after E
     - takes M1 and issues E
     - A finds no pulse and is dropped as unresolved
   * - 4
     -
     -
     -
     - E finds M1 (1), but M2 (2) is expected

The search fails after 43,032 states. With the rule, M1 is taken alone at edge 3, E waits one cycle,
and it is issued with M2 at edge 4. The testbench must cover:

- the backpressure case of the second review (case 1), in which E is newer than M2
- the shortest form above, in which E has the same timestamp as M2, because an equal marker counts as
  not after the event
- E tied with an event of another link while the rule holds it

**Marker one edge late** (``late_marker``). A marker may be written to its queue one edge after an
event not before it enters its head queue. At edge 1 both links write an event with timestamp 0. At
edge 2 the merge issues the link 0 event while marker 0 is being written to the queue, and at edge 3
the lookup finds no pulse. The failure appears after 18,485 states. The lead rule above is therefore
exact, and the testbench must send one marker at exactly the plan's minimum lead, against an event at
the minimum latency.

**Select over all pairs** (``all_pairs``). The winner is the head that is not after every other
present head. Two heads exactly half the range apart are each after the other, so no head wins, as in
R4 of the design review of the architecture. The assertion fails in the start state, which Rumur
reports without a trace. The testbench covers this with heads 2^47 apart in the ``frames_masks`` run.
