================================
Malanga-TOF surviving mutations
================================

Six mutations survive the testbench in the mutants check, on main (f20c641,
28 of 30 and 17 of 20 caught), on 26a31da or in run R38. None of them changes a
port or an SRAM access.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Mutation
     - Effect
     - Evidence
   * - Bank 2's SRAM gate without its reset term (``open = enable``), main and
       R38
     - no ``A_CLK`` edge during a core reset, while ``MEN`` is low
     - ``make formal-gate-reset``
   * - Compute candidate gate with its reset term inverted
       (``open = enable | rst_n``), R38
     - the candidate registers load in every cycle outside reset
     - ``make formal-gate-reset``
   * - MBIST ``address[1]`` inverted where ``step`` is not ``RUN``
       (``tof_mbist.sv`` line 163, the mux of the ``RUN`` arm), main and R38
     - the address toggles bit 1 at every guard and drain edge, while every
       BIST ``MEN`` is low
     - ``make formal-mbist-address``
   * - Ring node's ``req_write`` inverted on the hold path of the held
       request (``tof_ring_node.sv``, the ``held_clear`` branch), f20c641
     - ``req_write`` toggles at a gated edge with neither a load nor a clear,
       which the gate never gives outside test mode
     - ``make formal-held-request``
   * - The clear's ``req_write`` stuck at 1, f20c641
     - ``req_write`` is 1 after a clear
     - ``make formal-held-request``
   * - The clear's condition inverted for ``req_wdata``, f20c641
     - ``req_wdata`` keeps its value at a clear
     - ``make formal-held-request``

``signoff`` proves such mutations equivalent, or sets aside those that change
only a RAM's idle pins, but its analysis runs out of time on the whole design.
We prove them on the units instead. Each target runs SymbiYosys, with z3 or,
for the held request, Yices: BMC from reset, k-induction, coverage, and a faulty
variant that must fail the BMC. The mutated copies are made from ``rtl/`` at run
time and renamed (``tof_compute_variant``, ``tof_clock_gate_variant``,
``tof_mbist_variant``) or kept apart in the formal build folder. The wrappers
and task files are in ``tests/formal``. As in the other proofs, one clock cycle
(``core_clk``, or ``ring_clk`` for the ring node) is one solver step and each
gate is a clock enable.

Bank SRAM gate
==============

The bank gate drives only the ``A_CLK`` pin of its SRAM. The SRAM's functional
``MEN`` is ``bank_read | bank_write``, and the gate's enable is ``bank_due``.
A ring access is issued (``access_go``) only while it waits
(``access_waiting``), so ``MEN`` implies the enable for any inputs and any
state. Every edge at which ``MEN`` is high therefore reaches the SRAM in both
versions. The reset term only adds edges at which ``MEN`` is low, and at such an
edge the kit's behavioural model of the SRAM changes neither its contents nor
``A_DOUT``. In test mode ``SCE`` holds both versions open, and while
``BIST_EN`` is high the SRAM takes its clock from ``A_BIST_CLK``.

The proof checks the implication for all four banks with ``test_mode`` free.
It is a property of the combinational logic, so k-induction closes at depth 1.

Candidate gate
==============

The candidate registers of ``tof_compute`` load on every edge of their gated
clock. With the term inverted they also load in cycles without a lookup. The
table stage loads them only at an edge after a cycle with ``lookup_valid``
high, and at that edge both versions loaded them one edge earlier from the same
lookup registers and history inputs. During reset the variant's gate follows
its enable, which is low, and the registers' asynchronous clear holds them.
The mutation costs power only.

Both copies see the same inputs, from reset. ``test_mode`` is tied low, because
``SCE`` holds both versions of the gate open in test mode. The proof compares
every register of the two copies except the candidates and the multiply stage,
in every cycle, and the induction adds the invariant that the candidates are
equal while ``candidate_valid`` is high. The products, the rounded wavelength
and ``fifo_data`` are left out. They load only from the resolved registers,
which are compared, under gates opened by the compared valid flags, so they are
equal as well. With them in, z3 did not finish the induction step (depth 2 in
20 minutes, depth 1 in 5 minutes) or the BMC to cycle 12 (20 minutes), and abc
pdr stalled at its seventh frame (15 minutes).

The solver's model of an asynchronous reset clears a register only in a cycle in
which its clock is enabled. The variant's candidate registers may therefore
keep any value through a reset in the model, which the invariant allows,
because ``candidate_valid`` is low after every reset. With ``test_mode`` left
free the BMC fails at cycle 2 on the table registers. In test mode every stage
loads on every edge, and the variant's candidates then carry the value they
kept through the reset, which a real asynchronous clear would have removed.

MBIST address outside the run step
==================================

The mutated input is the ``address`` input of the mux that chooses the ``RUN``
arm of ``case (step)`` inside the march phases, so ``address[1]`` toggles at
every edge of the ``GUARD_IN``, ``DRAIN`` and ``GUARD_OUT`` steps. These last
2, 4 and 2 edges, an even number each, so every ``RUN`` step starts at the
same address as before and the settle step clears it afterwards. The port
registers carry the toggled address to the SRAM pins only in cycles in which
every BIST ``MEN`` is low, and the SRAM ignores the address then.

The proof compares every output of the engine and each SRAM address whenever
its ``MEN`` is high. The induction adds that all other registers are equal and
that the variant's address differs in bit 1 exactly after an odd number of
guard or drain edges. A BMC cannot reach the first drain, which follows 5,120
accesses, so the drain rests on the induction.

Held request clear
==================

The ring node clears its held request while the core is seen in reset and
``req`` is low, and a frame that moves for execution at the same edge loads it
instead. ``req`` rises only from ``ACCESS_ARM``, which a load starts, and the
clear needs ``req`` low and the core in reset, which ends ``ACCESS_ARM``
without a request. The core samples the held request only while it sees
``req`` high, so the values that a clear leaves are never used, and the three
mutations of the clear branch change only those.

The proof runs on ``tof_ring_node`` alone, one ring cycle per solver step, with
the ring inputs, the core's reset state and its answer free, ``test_mode`` low
and the ring reset free after the first cycle. A harness copy of the command
bit, address and data is loaded at every held load. Whenever ``req`` is high
the held request must equal that copy, and a load must happen only in
``ACCESS_IDLE``. The induction adds that ``req`` is high only in
``ACCESS_REQUEST``, that an access runs exactly while the output buffer waits,
and that the held request equals the copy through ``ACCESS_ARM`` and
``ACCESS_REQUEST``. The three mutations, written as source edits in
``tests/formal/held_survivors``, must pass the same proof and BMC. A variant in
which the clear wins over a load at the same edge must fail the BMC. The proof
says nothing about the core's side of the handshake, which the crossing list
treats as qualified by the synchronised request.

BIST pins in the testbench
==========================

The testbench may not reach inside the design, so the ``[[macro]]`` models in
``tb/sram_models.sv`` wrap the kit's behavioural cores and report the BIST
pins at every BIST clock edge to the package ``sram_bist_watch_pkg``. The
``bist`` run then requires of every SRAM, on the RTL and on every netlist:

- one whole March C- run: the 5,120 accesses of up(w0), up(r0,w1), up(r1,w0),
  down(r0,w1), down(r1,w0), up(r0) in order, with their addresses and solid
  write data
- one idle edge between accesses, and at least two idle edges after
  ``BIST_EN`` rises and before it falls
- port A writing and port B reading in a link SRAM, with equal ``BIST_EN`` on
  both ports, and one port at a time
- the four banks starting together, and the eight link SRAMs together after
  the last bank has finished

The mutation at line 163 changes no access, so the check passes on it, as it
must. The check was seen to fail on these faulty variants, each run with
``bist``, and to pass on main's RTL and on the synthesised netlist of main from
all ones and three random starts (``signoff`` gatesim).

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - Variant
     - First message of the check
     - Other checks
   * - Address toggling bit 1 in the ``RUN`` step
     - access 1 at address 3, expected 1
     - none
   * - No guard step after ``BIST_EN`` rises
     - first access 1 edge after ``BIST_EN`` rose
     - none
   * - Element 1 writing zeros
     - access 513 was w0, expected w1
     - fail bits
   * - Link ``BIST_EN`` raised with the banks
     - ``BIST_EN`` fell after 0 of 5,120 accesses
     - none
   * - One extra idle cycle at address 100
     - access 101 came 3 edges after the one before
     - none
   * - Link pass before the bank pass
     - link SRAMs entered BIST before the banks left it
     - none
   * - Bank 3's ``BIST_EN`` late
     - first access 0 edges after ``BIST_EN`` rose, and a differing rise time
     - none
   * - Port B reading at every access
     - both ports accessed at one edge
     - fail bits
   * - Bank reads and writes together
     - accessed with WEN 1 and REN 1
     - none
   * - A seventh element
     - access beyond the 5,120 of March C-
     - BIST length
   * - Drain step of one cycle
     - ``BIST_EN`` fell 1 edge after the last access
     - none
   * - ``B_BIST_EN`` tied low
     - ``A_BIST_EN`` and ``B_BIST_EN`` differ
     - fail bits
   * - Synthesised netlist, bank 0's ``A_BIST_ADDR[1:0]`` swapped
     - access 1 at address 2, expected 1
     - none

Not seen to fail: a port A read or port B write in a link SRAM, a mixed write
word, and a count of SRAMs other than 4 and 8, which the wrappers and the
top's structure exclude today.

Results
=======

Run on this machine, one task at a time.

.. list-table::
   :header-rows: 1
   :widths: 30 28 30 12

   * - Task
     - Scope
     - Result
     - Time
   * - Candidate ``cover``
     - 12 cycles
     - all three reached, the last a word written after differing
       candidates (cycle 8)
     - 1 s
   * - Candidate ``prove``
     - k-induction over 2 cycles
     - proven
     - 1 s
   * - Candidate ``bmc``
     - cycles 0 to 12 from reset
     - pass
     - 2 s
   * - Candidate gate closed outside reset (``open = ~rst_n``)
     - BMC, cycles 0 to 12
     - fails at cycle 4 on the table registers, as it must
     - 1 s
   * - Bank ``cover``, ``prove``, ``bmc``
     - 8 cycles, k-induction over 1 cycle
     - all reached, proven, pass
     - under 1 s each
   * - Bank enable without the waiting access
     - BMC, cycles 0 to 8
     - fails at cycle 0, as it must
     - under 1 s
   * - MBIST ``cover``
     - 20 cycles
     - both reached: a differing address while ``MEN`` is low (cycle 12), an
       access (cycle 15)
     - 8 s
   * - MBIST ``prove``
     - k-induction over 2 cycles
     - proven
     - 1 s
   * - MBIST ``bmc``
     - cycles 0 to 24 from reset
     - pass
     - 123 s
   * - MBIST address toggling in the ``RUN`` step
     - BMC, cycles 0 to 24
     - fails at cycle 15, the second access, as it must
     - 13 s
   * - Held request ``cover``
     - 24 cycles
     - both reached: a request after a clear, and after a load that met a
       clear at the same edge (cycle 14)
     - 1 s
   * - Held request ``prove``
     - k-induction over 4 cycles
     - proven
     - under 1 s
   * - Held request ``bmc``
     - cycles 0 to 23 from reset
     - pass
     - 2 s
   * - Held request, clear before load
     - BMC, cycles 0 to 23
     - fails at cycle 14 on ``req_addr``, as it must
     - 1 s
   * - Held request, the three mutations
     - k-induction and BMC as above
     - proven, pass
     - 2 s or less each

Not covered
===========

- scan mode, and the latch timing of the gating cells
- the SRAM itself, whose behaviour at an edge with ``MEN`` low is taken from
  the kit's model
- the rest of the block, whose inputs to each unit are free here
- the final netlist, which this worktree has not built, for the pin check
