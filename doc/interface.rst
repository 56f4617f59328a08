======================
Malanga-TOF interface
======================

The block ``malanga_tof`` has four link inputs on the south edge, the output to
the framer on the north edge, and the pulse markers, the register ring and the
test ports on the west edge. It has one parameter, ``PULSE_DEPTH`` (default
8). Port names are flat, ``link0_clk`` to ``link3_overflow``, and ``<i>``
below stands for 0 to 3.

Ports
=====

Budgets are the external delays at the slow corner. Every input is driven by
``sg13g2_buf_4`` (clock ports by ``sg13g2_buf_8``) and every output carries
10 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 16 38

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - period 8.51 ns
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low
   * - ``link<i>_clk``
     - in
     - 1
     -
     - period 16.0 ns or longer
     - Link *i* clock, asynchronous to every other clock
   * - ``link<i>_rst_n``
     - in
     - 1
     - async
     -
     - Link *i* reset, active low
   * - ``link<i>_valid``
     - in
     - 1
     - link *i*
     - input 6.4 ns
     - An event is offered at this edge
   * - ``link<i>_data``
     - in
     - 64
     - link *i*
     - input 6.4 ns
     - ``{pixel_id[15:0], timestamp[47:0]}``, 8 ns ticks
   * - ``link<i>_overflow``
     - out
     - 1
     - link *i*
     - output 6.4 ns
     - Registered. High for one link cycle for each event lost at the full
       buffer.
   * - ``pulse_valid``
     - in
     - 1
     - core
     - input 4.7 ns
     - A marker is offered at this edge
   * - ``pulse_time``
     - in
     - 48
     - core
     - input 4.7 ns
     - Pulse time, 8 ns ticks
   * - ``pulse_id``
     - in
     - 16
     - core
     - input 4.7 ns
     - Pulse ID, kept for the ring
   * - ``out_valid``
     - out
     - 1
     - core
     - output 3.8 ns
     - Registered. A result word is on ``out_data``.
   * - ``out_data``
     - out
     - 64
     - core
     - output 3.8 ns
     - Registered. ``{pixel_id[15:0], tof[23:0], wavelength[23:0]}``
   * - ``out_ready``
     - in
     - 1
     - core
     - input 4.7 ns
     - The framer takes the word at this edge
   * - ``ring_clk``
     - in
     - 1
     -
     - period 50 ns or longer
     - Ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     -
     - Ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - input 25 ns
     - A frame byte is offered at this edge
   * - ``ring_in_data``
     - in
     - 8
     - ring
     - input 25 ns
     - Frame byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - output 25 ns
     - Registered. A frame byte is on ``ring_out_data``.
   * - ``ring_out_data``
     - out
     - 8
     - ring
     - output 25 ns
     - Registered frame byte
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 0 in function and BIST, 1 in scan
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - 0 in function and BIST, 1 in shift
   * - ``scan_in``
     - in
     - 16
     - chain's own
     - 40% of the period
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain's own
     - 40% of the period
     - Scan chain outputs, low until scan insertion

Links
=====

An event is taken at every rising ``link<i>_clk`` edge with ``link<i>_valid``
high, unless the link side is held by a reset or by BIST. The link has no
backpressure. Each link buffers 512 events, and an event that finds the buffer
full is lost. For an event sampled at link edge L0 and lost, ``link<i>_overflow``
is high from edge L1 to edge L2 and ``LINK_DROPS[i]`` counts it. The link side
sees the core's reads a few link clock edges late, so an event can be lost
just after the core has freed entries. Outside resets and BIST, every event
offered is either delivered once, dropped and counted in exactly one counter,
or lost with an overflow pulse.

Events of one link leave in the order they were offered. Each link must send
its own events in time order.

Markers
=======

A marker is taken at every rising ``core_clk`` edge with ``pulse_valid`` high.
Markers must come in time order and at least four core cycles apart. Each
marker must also be sampled within the lead time after the link edge that
samples the first event stamped at or after its pulse time. The lead time is
derived in Malanga-TOF plan, section Merge and markers, and has no margin in
core edges. A marker makes no output word. The newest pulse's time and ID are
readable on the ring.

Output
======

A word is transferred at a core edge with ``out_valid`` and ``out_ready``
high. While ``out_ready`` is low, ``out_valid`` and ``out_data`` hold.
Only events make words. Words leave in the order in which the merge issued
their events, which is time order whenever every link has an event waiting,
with ties to the lower link. Without contention a word appears 12 core cycles
after its event became visible in the core, as defined in Malanga-TOF plan,
section Pipeline.

Register ring
=============

Frames
------

A frame is exactly 8 bytes, with ``ring_in_valid`` high for 8 consecutive ring
cycles. Frames may follow each other with no gap. A frame cut short (valid
falls before the eighth byte) is discarded.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Field
   * - 0
     - Command. Bit 0 is write (1) or read (0), bit 7 is done, bits 6:1 are
       forwarded unchanged.
   * - 1
     - Hop count
   * - 2
     - Register word address
   * - 3 to 6
     - Data, little endian (byte 3 holds bits 7:0)
   * - 7
     - Status, written by the executing node

A frame with done 0 and hop 0 is executed by this node. A frame with done 0
and a non-zero hop count is forwarded with the hop count less one. A done
frame is forwarded unchanged.

The node stores and forwards. It receives a frame into its input buffer and
moves it to its output buffer when that is free, at the earliest one cycle
after the last byte. A frame waiting behind an answer moves at the edge that
puts the answer's last byte on ``ring_out_data``. From the output buffer the
node sends a frame on 8 consecutive cycles. A forwarded frame's first byte
leaves at most 4 ring cycles after the edge that sampled its last byte when
the output buffer was free, and frames that arrive back to back leave back to
back.

An executed frame waits in the output buffer until the core access is done.
It then leaves with done set, command bits 6:0 and the hop count unchanged,
the read data in bytes 3 to 6 (a write keeps its data bytes) and the status in
byte 7. The first byte of the answer leaves at most 24 ring cycles after the
edge that sampled the frame's last byte, while the core clock runs and the
core is not in reset.
Synchronising the request and the acknowledge takes at most three cycles of
their clocks each, and the slowest access (a table read behind 16 waiting
cycles and a bubble) about 20 core cycles, so the bound leaves about half as
margin.

Status codes
------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Status
     - Meaning
   * - 0x01
     - Done. A read returns the register's value.
   * - 0x02
     - Error. The core was in reset, was reset during the access, or a table
       access was made during BIST. The access may or may not have taken
       effect, except that a refused table access has none.
   * - 0x03
     - Unmapped address. A write is ignored, a read returns 0.
   * - Bit 7
     - Overrun. A frame has been discarded since the last access ended. It is
       added to the status of the next access to end and then cleared.

Overrun
-------

A frame whose first byte arrives while the input buffer holds a complete frame
that has not yet moved to the output buffer is discarded, not forwarded, and
sets the overrun flag. A frame may start in the cycle in which the previous
one moves. So back-to-back frames that the node only forwards always pass.
Behind an executed frame, one further frame can wait in the input buffer. The
second frame after the executed one must start no earlier than 33 ring cycles
after the executed frame's last byte (24 for the access, 8 for the answer and
one for the move). A master that waits for each answer before it sends the
next frame for this node never causes an overrun.

Handshake
---------

The ring node and the core registers use a four-phase handshake.

1. The ring side holds write, address and data, then raises the request.
2. The core synchronises the request (two flops), performs the access, holds
   the read data and status, and raises the acknowledge.
3. The ring side synchronises the acknowledge, takes the data and status, and
   drops the request.
4. The core sees the request low and drops the acknowledge. The ring side
   waits for the acknowledge to be low before its next request.

The ring side also synchronises the core's reset state. If it sees the core in
reset while its request is high, the access ends with status 0x02 and the
request drops. After a core reset the core ignores the request until it has
seen it low once.

Registers
---------

Registers are 32 bits at word addresses. Bits that the table does not list
read 0, and writes to them are ignored. Writes to read-only registers are
ignored with status 0x01. Any address not listed gives status 0x03. A counter
read returns the value of one core edge and does not clear the counter.

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 13 52

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x4D544601
     -
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000001E
     - Bits 5:0 ``WINDOW_LOG2``, a write above 45 stores 45. Bit 8
       ``BIST_START``, writing 1 starts BIST if it is idle, reads 0.
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``BIST_BUSY``, bit 1 ``BIST_DONE`` (since the last start), bit 2
       ``BIST_FAIL`` (some SRAM failed)
   * - 0x03
     - ``BIST_FAIL``
     - RO
     - 0
     - Bits 3:0 table banks 0 to 3, bit 4+2i link *i* low SRAM, bit 5+2i link
       *i* high SRAM
   * - 0x04
     - ``PULSE_ID``
     - RO
     - 0
     - Bits 15:0 newest pulse ID, bit 16 valid
   * - 0x05
     - ``PULSE_TIME_LO``
     - RO
     - 0
     - Newest pulse time, bits 31:0
   * - 0x06
     - ``PULSE_TIME_HI``
     - RO
     - 0
     - Bits 15:0 hold newest pulse time bits 47:32
   * - 0x08+i
     - ``LINK_EVENTS_i``
     - RO
     - 0
     - Events read from link *i*'s buffer
   * - 0x0C+i
     - ``LINK_DROPS_i``
     - RO
     - 0
     - Events lost at link *i*'s full buffer
   * - 0x10
     - ``MASKED_COUNT``
     - RO
     - 0
     - Events dropped for ``mask[0]``
   * - 0x11
     - ``RANGE_COUNT``
     - RO
     - 0
     - Events with ``pixel_id`` of 2048 or above
   * - 0x12
     - ``UNRESOLVED_COUNT``
     - RO
     - 0
     - Events without a pulse or previous pulse
   * - 0x13
     - ``WINDOW_COUNT``
     - RO
     - 0
     - Events dropped by the window check
   * - 0x14
     - ``MARKER_LOST``
     - RO
     - 0
     - Markers lost at the full marker queue
   * - 0x20
     - ``TABLE_ADDR``
     - RW
     - 0
     - Bits 10:0 entry index
   * - 0x21
     - ``TABLE_WDATA_LO``
     - RW
     - 0
     - Entry bits 31:0 to write
   * - 0x22
     - ``TABLE_WDATA_HI``
     - RW
     - 0
     - A write stores entry bits 63:32, writes ``{HI, LO}`` to entry
       ``TABLE_ADDR`` and then increments ``TABLE_ADDR``. A read returns the
       last value written.
   * - 0x23
     - ``TABLE_RDATA_LO``
     - RO
     - \-
     - A read fetches entry ``TABLE_ADDR``, returns bits 31:0 and holds bits
       63:32
   * - 0x24
     - ``TABLE_RDATA_HI``
     - RO
     - 0
     - A read returns the held bits 63:32 and then increments ``TABLE_ADDR``

``TABLE_ADDR`` wraps from 2047 to 0. An entry is loaded by writing
``TABLE_WDATA_LO`` and then ``TABLE_WDATA_HI``, and read back by reading
``TABLE_RDATA_LO`` and then ``TABLE_RDATA_HI``. One ``TABLE_ADDR`` write
starts a run of consecutive entries. ``BIST_START`` shares ``CONTROL`` with
``WINDOW_LOG2``, so a write that starts BIST must carry the wanted window.

Resets at the ports
===================

The minimum length of each reset is given in Malanga-TOF plan, section
Resets. Edges after a rise are counted from the first rising edge strictly
after it.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - Seen at the ports
     - First transfer accepted
   * - ``core_rst_n``
     - From the second core edge after the fall, ``out_valid`` is low, markers
       are ignored, every link side is held (events ignored, ``link<i>_overflow``
       low), and frames for this node are answered with status 0x02. Queued
       markers and events are lost, counters, registers and the pulse history
       are cleared, and the table is kept.
     - Marker sampled at the third core edge after the rise. Event sampled at
       the fourth link edge after the second core edge after the rise. A frame
       for this node whose last byte is sampled at or after the first ring
       edge after the rise is executed.
   * - ``link<i>_rst_n``
     - Link *i*'s events are ignored and ``link<i>_overflow`` is low from the
       fall. Its buffered events are flushed. The other ports carry on.
     - Event sampled at the fourth ``link<i>_clk`` edge after the rise
   * - ``ring_rst_n``
     - ``ring_out_valid`` is low, ``ring_in`` is ignored, and frames held in
       the node are lost
     - Frame whose first byte is sampled at the third ring edge after the rise

Where requests meet
===================

Table write and an event of the same pixel
------------------------------------------

An event merged after the write's SRAM edge uses the new entry, and one merged
before it uses the old entry. An event never sees a mix of two entries,
because the 64 bits are written at once when ``TABLE_WDATA_HI`` is written. At
the ports, an event offered after the first byte of the write's answer uses
the new entry, and an event whose word left before the write frame's last
byte used the old one. Between those two points either entry is correct.

Table access and a bank read
----------------------------

A ring table access waits while events read its bank. After 16 waiting cycles
the merge issues no event for one cycle and the access takes the bank in the
next. No event is lost, reordered or delayed by more than that one cycle for
each ring table access, and the access ends within the answer bound of the
frame. Accesses to a bank that no event is reading go in at once.

Marker and event in one cycle
-----------------------------

When the queue front marker is not after the chosen event and the marker
behind it is absent or after the event, both are taken at the same edge and
the event is resolved against that marker. A marker at exactly the event's
time counts as not after it. When the front marker is after the chosen event,
the event goes first and the marker waits.

Queued markers not after an event
---------------------------------

When the two front markers are both not after the chosen event, the front one
is taken alone and the event waits one cycle. This repeats until one marker
not after the event remains, which is taken with the event. The event is
therefore always resolved against the newest marker taken that is not after
it, including a marker with exactly its time. A marker lost at the full queue
is never used.

Equal timestamps
----------------

Events with equal timestamps on different links leave lowest link first.

A marker and a full marker queue
--------------------------------

The queue counts as full before the edge. A marker that reaches the queue
while it holds four markers is lost and counted in ``MARKER_LOST``, even if
the front marker is taken at the same edge.

BIST and traffic
----------------

From the execution of the ``BIST_START`` write until BIST ends, every link
side is held. Events buffered or in flight before the merge are flushed, and
events offered meanwhile are ignored. None of them is flagged on
``link<i>_overflow`` or counted in a drop counter, and only those already in
a head queue (at most five per link) have been counted in
``LINK_EVENTS[i]``. Events already issued by the merge are delivered. Which
events offered shortly before the start are flushed and which are delivered
depends on the synchroniser phases, and that order is free. Every event is
delivered at most once.

Markers are still taken during BIST. Ring accesses to registers work, and
table accesses (a write of ``TABLE_WDATA_HI`` or a read of
``TABLE_RDATA_LO``) are refused with status 0x02 and leave ``TABLE_ADDR``
unchanged. While BIST runs, a ``CONTROL`` write still sets ``WINDOW_LOG2``,
its ``BIST_START`` is ignored, and the answer is 0x01. BIST works with any
link clock stopped.

When a ``STATUS`` read answers with ``BIST_BUSY`` 0 and ``BIST_DONE`` 1, the
links have been released, and events offered after that answer are accepted
on every link whose clock runs. The table then holds zeros and must be
reloaded before traffic. The length of a run is derived in Malanga-TOF plan,
section Memory BIST.

Link reset and transfers in flight
----------------------------------

A link reset flushes every event of that link that the merge has not yet
issued. Those already in the head queue (at most five) stay counted in
``LINK_EVENTS[i]``, and the others are counted nowhere. Events already issued
are delivered. Which events near the fall are flushed and which are
delivered is free, but each is delivered at most once and in order. The other
links lose nothing. ``LINK_DROPS[i]`` keeps its value.

Core reset and transfers in flight
----------------------------------

A core reset loses every event and marker in the block, including the word in
the output register. A word whose transfer edge comes before the synchronised
reset takes effect is transferred. A ring access in flight ends with status
0x02. If the acknowledge and the reset meet within the synchronisers' delay, the
access may instead end with status 0x01, and then its data are correct. A
table write in flight may or may not have taken effect, but every entry holds
either its old or its new value. If BIST was running, it stops and the table
must be reloaded.

Ring reset and transfers in flight
----------------------------------

A ring reset loses the frames held in the node, and a frame being sent is cut
short, so the next node discards it. An access already requested from the core
completes there and may take effect, but no answer is sent. The core and the
data path carry on.

Ring frames back to back
------------------------

Forwarded frames may arrive with no gap and leave in the same order with no
gap. A frame for this node that follows another one back to back waits in the
input buffer until the first answer has left.

A frame during the access of an earlier one
-------------------------------------------

While an executed frame waits for its access, one further frame is stored.
The next frame that starts before that stored frame has moved is discarded
and reported as an overrun in the status of the next access to end.
