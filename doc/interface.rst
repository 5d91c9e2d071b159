Interface of the hit steering and road collection block
========================================================

The block ``hsr`` takes four lanes of detector hits, looks each hit up in its
lane's superstrip table, drops hits outside the accepted regions and copies the
rest onto sixteen sector buses that feed the pattern banks. It merges the roads
that the sixteen banks return onto one road output. A daisy-chained register
ring on its own clock loads the tables and the configuration and reads the
status. This page gives everything that you can see at the ports and registers,
with enough detail to verify the block from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``
     - in
     - Core clock, 7.5 ns. Every port except the ring ports is timed on it.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released on ``clk``
       through a two-stage synchronizer. It must stay low for at least 2
       ``clk`` cycles, and ``clk`` must run while it is low.
   * - ``ring_clk``
     - in
     - Ring clock, 40 ns or slower, asynchronous to ``clk``. Every bound in
       ``ring_clk`` cycles holds at any such period.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asserted asynchronously, released on
       ``ring_clk`` through a two-stage synchronizer.
   * - ``test_mode``
     - in
     - 0 in functional mode. 1 in scan shift and capture, where both resets
       come straight from their ports.
   * - ``scan_en``
     - in
     - Scan shift enable. It also opens every clock gate.
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - Nine scan chains. Chains 0 to 7 are on ``clk`` and chain 8 on
       ``ring_clk``. The RTL drives ``scan_out`` low. The chains are stitched
       in the layout.

All transfers on valid/ready ports happen at a rising edge of ``clk`` at which
both valid and ready are high. A hit lane source holds its data stable while
valid is high and ready is low, and it may drop ``hit<L>_valid`` before its
word is taken. The block keeps ``road_valid`` high and ``road_data`` stable
until its word is taken. Outputs change only just after a rising edge of their
clock, so you sample them at the next edge.

Hit lanes
---------

.. list-table::
   :header-rows: 1

   * - Port (L = 0 to 3)
     - Direction
     - Function
   * - ``hit<L>_data[31:0]``
     - in
     - Hit, header or trailer word.
   * - ``hit<L>_valid``
     - in
     - Word valid.
   * - ``hit<L>_ready``
     - out
     - Lane ready, driven from a register.

Lane words
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type ``[31:30]``
     - Word
     - Fields
   * - ``00``
     - hit
     - ``[29]`` layer within the lane, ``[28:20]`` module (``[28]`` selects
       the table bank), ``[19:0]`` local coordinate
   * - ``01``
     - reserved
     - discarded and counted in ``DISCARD_WORDS``
   * - ``10``
     - header
     - ``[29:16]`` event tag, ``[15:0]`` accepted-region mask from the
       level-1 accept
   * - ``11``
     - trailer
     - ``[29:16]`` event tag

An event on a lane is a header, any number of hits and a trailer. Each lane
carries two detector layers, so the sector layer of a hit is
``{L[1:0], layer}``.

Lookup and filter
~~~~~~~~~~~~~~~~~

Each lane has a 512-entry table, indexed by the module number. Entries with
``module[8]`` = 0 lie in bank 0 and the others in bank 1.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - ``[63:48]``
     - sector mask: bit S set when sector S sees the module
   * - ``[47:32]``
     - base superstrip
   * - ``[31:28]``
     - coordinate shift, 0 to 15
   * - ``[27:0]``
     - reserved, ignored

The superstrip of a hit is ``base + (coordinate >> shift)``, computed without
truncation. When the sum exceeds 16 bits (65535), the hit is a table error: it
is dropped and counted in ``DROP_TABLE``, whatever its masks.

Otherwise the hit's copy mask is the entry's sector mask AND the region mask of
the lane's current header AND the enable mask that was in force when the
event was admitted (see the event barrier below). A hit whose copy mask is
zero is dropped and counted in ``DROP_REGION``. A hit with a non-zero copy mask
is written to the FIFO of every sector in its copy mask, all copies in one
cycle. It is counted once in ``HITS_WRITTEN``.

Table errors, and hits whose sector mask and region mask share no bit, are
counted also in lane events that the header barrier discards. The other hits
of such an event are counted only in ``HITS_IN``.

Event barriers
~~~~~~~~~~~~~~

The four lanes enter and leave every event together.

* Header barrier. A lane's header waits until all four lanes present a header.
  When the four event tags are equal and fewer than three events are open (an
  event is open from its admission until its trailer leaves the road output),
  the event is admitted. The enable mask is sampled at that moment and applies
  to every hit of the event. The event gets the next sequence number, starting
  at 0 after a core reset. If the tags differ, every lane whose tag is older
  than another lane's tag discards its event up to and including its trailer.
  Each lane event discarded is counted once in ``DISCARD_EVENTS``. The
  remaining lanes keep their headers and the barrier is tried again. Tag *a*
  is older than tag *b* when ``(b - a) mod 16384`` lies in 1 to 8192, so two
  tags 8192 apart are both discarded.
* Trailer barrier. A lane that reaches its trailer waits until all four lanes
  have reached theirs and all earlier hits of the event are written. Then one
  end-of-event entry goes into all sixteen FIFOs in the same cycle. Trailer
  tags are not compared.

Lost words and resets
~~~~~~~~~~~~~~~~~~~~~

* A header that arrives while its lane is inside an event closes that event as
  if its trailer had arrived, and then opens the next one. The missing trailer
  is counted in ``DISCARD_WORDS``.
* A hit or a trailer that arrives outside an event is discarded and counted in
  ``DISCARD_WORDS``.
* Reserved words and missing trailers are counted in ``DISCARD_WORDS`` also
  inside a lane event that the header barrier discards.
* After a core reset each lane discards every word up to its next header, each
  counted in ``DISCARD_WORDS``.
* One lost framing word between intact events is recovered by these rules.
  A lost trailer together with the next header on one lane is not detected,
  because trailer tags are not compared: the hits of the second event are
  then written under the first.

Rates, order and latency
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane takes one word per cycle. The block sustains four hits per cycle as
long as the copies are spread evenly, so that no FIFO receives more than one
copy in any cycle. A random spread with the same average can fill a FIFO now
and then and cost a few cycles. ``hit<L>_ready`` falls only when the lane's
own pipeline is full, at a barrier, while ``rst_n`` is asserted or its
synchronizer releases it, or after a core reset until a configuration
transfer has completed (see Configuration transfer). The pipeline is also
full for one cycle when a header closes an open event (it becomes two words
inside the block) and when a table access holds a waiting lookup.
``hit<L>_ready`` rises within 10 cycles after the header barrier admits or
discards the lane's event, and it is high on a lane whose source has offered
nothing for 12 cycles and that waits at no barrier.

Within a sector, the entries of one event come before its end-of-event, and
the events come in the order in which they were admitted. The hits of one lane
keep their lane order. The order between hits of different lanes in one event
is free, with one rule: copies written in the same cycle are stored in
ascending lane order. When the FIFOs cannot take every lane's hit in one cycle,
which lanes go first is free. No lane is granted twice in a row for a FIFO
while another lane's hit waits for space in that FIFO. A hit that waits for
one of its FIFOs keeps its space in the others, and other lanes may be granted
there meanwhile.

A hit that is transferred at edge E0, with no barrier, table access or FIFO
contention in its way, is driven on its sector buses from edge E0 + 6, so a
testbench that samples at clock edges first reads it at edge E0 + 7. The
latency is 6 cycles, and the limit is 8.

A table write or read-back on a lane takes that lane's tables for one cycle.
A lookup that would use them in that cycle waits one cycle, so a lookup that is
delayed by a write sees the new entry. A lookup issued in an earlier cycle sees
the old one. The ports do not show the cycle of the write, so a hit that is
transferred while a write to its entry is pending may use either entry. Every
hit transferred after ``TABLE_CMD`` has read not busy uses the new entry.

Sector buses
------------

.. list-table::
   :header-rows: 1

   * - Port (S = 0 to 15)
     - Direction
     - Function
   * - ``sector<S>_superstrip[15:0]``
     - out
     - Superstrip of the hit.
   * - ``sector<S>_layer[2:0]``
     - out
     - Sector layer ``{lane, layer}``.
   * - ``sector<S>_valid``
     - out
     - One hit in this cycle.
   * - ``sector<S>_end``
     - out
     - End of event in this cycle. ``sector<S>_valid`` is then low and the
       superstrip and layer are zero.
   * - ``sector<S>_terminate``
     - out
     - One-cycle pulse: stop returning roads for the event below.
   * - ``sector<S>_terminate_event[1:0]``
     - out
     - Sequence number, modulo 4, of the event to terminate. Valid with
       ``sector<S>_terminate``.

A sector takes one word per cycle and has no ready. Superstrip and layer are
zero in a cycle with neither valid nor end. Each bank counts the end-of-event
words from reset, so the k-th end-of-event closes event k and its sequence
number modulo 4 is k mod 4.

Road returns
------------

.. list-table::
   :header-rows: 1

   * - Port (S = 0 to 15)
     - Direction
     - Function
   * - ``sector<S>_road[23:0]``
     - in
     - Road ID.
   * - ``sector<S>_road_valid``
     - in
     - One word in this cycle.
   * - ``sector<S>_road_last``
     - in
     - With ``sector<S>_road_valid``: the word is the last of the event and
       carries no road.
   * - ``sector<S>_road_credit``
     - out
     - One credit returned in each cycle in which it is high.

Each bank returns its roads for an event, in event order, then one word with
``road_last``. A bank may send an event's roads before that event's
end-of-event. Every word, the last one included, uses one credit. A bank
starts with 6 credits (``ROAD_CREDITS``) after each core reset, gains one for
each cycle in which it samples ``sector<S>_road_credit`` high, and never sends
a word without a credit. With 6 credits one sector alone can return one word
per cycle, because the credit loop (credit register, bank, road input
register, buffer, registered pop) is six cycles long.

When a bank samples ``sector<S>_terminate`` high with
``sector<S>_terminate_event`` equal to the sequence number, modulo 4, of an
event whose last word it has not sent, it sends no more roads for that event
and sends its last word. A terminate for an event that the bank has already
closed is ignored, since the last word can cross the terminate on the wires.
This rule relies on the end-of-event words and the terminates reaching a bank
in the order in which the block drives them, so the connection from the
sector bus to the bank must give both the same latency. At most three events
are open, so the number modulo 4 never names two of them.

Road output
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``road_data[31:0]``
     - out
     - Road or trailer word.
   * - ``road_valid``
     - out
     - Word valid.
   * - ``road_ready``
     - in
     - Word taken.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - road
     - ``[31:30]`` = ``01``, ``[29:28]`` event sequence number modulo 4,
       ``[27:24]`` sector, ``[23:0]`` road ID
   * - trailer
     - ``[31:30]`` = ``11``, ``[29:16]`` event tag, ``[15]`` truncated,
       ``[14:12]`` zero, ``[11:0]`` road count of the event

The merge serves the oldest open event. It takes the roads of that event from
the sixteen road buffers round-robin, two levels deep (four groups of four,
then the four groups), and emits them one per cycle while ``road_ready`` is
high. After it has taken the last word of all sixteen sectors, it emits the
trailer. The next open event starts, and its limit is sampled, as soon as the
merge has taken those sixteen last words, also while the trailer still waits
for ``road_ready``. Its terminates may then come, and its roads may be taken,
or dropped past its limit, before the trailer has left. On ``road_data`` they
always follow the trailer. The order of roads from different sectors is free.
The roads of one sector keep their order.

The road limit (register ``ROAD_LIMIT``, 0 for none) is sampled when an event
starts at the merge. When the event's road count reaches the limit, the merge
pulses ``sector<S>_terminate`` once, with the event's sequence number, for
every sector whose last word it has not taken yet. Roads of the event that it
takes after that are dropped, their credits returned, and counted in
``ROADS_DROPPED``. The trailer of such an event has its truncated flag set and
carries the limit as its count. An event that returns exactly the limit's
number of roads is flagged too, although nothing was dropped. Without a limit
the count saturates at 4095 and the truncated flag stays clear. All
terminates of one event are raised in the same cycle.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - Bytes from the previous node, on ``ring_clk``.
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - Bytes to the next node, on ``ring_clk``.

A packet is eight bytes with ``ring_in_frame`` high, after at least one cycle
with it low.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - hop count. The node whose received hop count is 0 is addressed.
   * - 1
     - command: ``[7]`` 1 for write, 0 for read, ``[6:0]`` zero
   * - 2
     - register address
   * - 3 to 6
     - data, most significant byte first
   * - 7
     - status, written by the addressed node

Every node forwards every byte and frame bit with a fixed latency: a byte
sampled at ``ring_clk`` edge N is driven on ``ring_out_data`` from edge N + 2.
The hop count is decremented modulo 256 on the way, so it leaves the addressed
node as 255. Bytes with the frame low are forwarded unchanged. An addressed
node replaces bytes 3 to 6 of a read with the register's value, and replaces
byte 7 with its status: ``[0]`` executed, ``[1]`` rejected because the
register is held by a pending transfer, ``[2]`` unknown address, ``[7:3]``
zero. A write is committed only after the eighth byte, when ``ring_in_frame``
falls. A run of frame-high bytes of any other length is forwarded with its hop
count decremented and is never executed, and what the addressed node forwards
after its third byte is then undefined. A read of an unknown address returns
zero data and the status 0x04. A write to an unknown address changes nothing
and returns 0x04. A rejected write returns 0x02. A write to a read-only
register is reported as executed and changes nothing. Command bits ``[6:0]``
are ignored.

Registers
~~~~~~~~~

All registers are 32 bits. Unused bits read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - R
     - 0x48535201
     - block identifier
   * - 0x01
     - ``ENABLE_MASK``
     - RW
     - 0x0000FFFF
     - ``[15:0]`` sectors enabled. Applied from the next admitted event.
   * - 0x02
     - ``ROAD_LIMIT``
     - RW
     - 0
     - ``[11:0]`` roads per event, 0 for no limit. Applied from the next
       event to start at the merge.
   * - 0x03
     - ``TABLE_ADDR``
     - RW
     - none
     - ``[10:9]`` lane, ``[8:0]`` entry index (module)
   * - 0x04
     - ``TABLE_DATA_HI``
     - RW
     - none
     - entry ``[63:32]`` to write
   * - 0x05
     - ``TABLE_DATA_LO``
     - RW
     - none
     - entry ``[31:0]`` to write
   * - 0x06
     - ``TABLE_CMD``
     - RW
     - 0
     - write 1 to write the entry, 2 to read it back, other values start
       nothing. Reads ``[0]`` busy.
   * - 0x07
     - ``READ_HI``
     - R
     - 0
     - read-back entry ``[63:32]``
   * - 0x08
     - ``READ_LO``
     - R
     - 0
     - read-back entry ``[31:0]``
   * - 0x09
     - ``SNAPSHOT``
     - RW
     - 0
     - any write takes a status snapshot. Reads ``[0]`` busy,
       ``[15:8]`` rejected packets (saturating).
   * - 0x0A
     - ``CONTROL``
     - RW
     - 0
     - ``[0]`` ``CONFIGURED``: set it once ``ENABLE_MASK`` and
       ``ROAD_LIMIT`` are written. While it is 0 no configuration transfer
       starts.
   * - 0x10
     - ``EVENTS``
     - R
     - 0
     - events admitted
   * - 0x11
     - ``HITS_IN``
     - R
     - 0
     - hit words taken inside events, those of events discarded later at
       the header barrier included
   * - 0x12
     - ``HITS_WRITTEN``
     - R
     - 0
     - hits written to at least one FIFO
   * - 0x13
     - ``DROP_REGION``
     - R
     - 0
     - hits dropped by the region and enable masks
   * - 0x14
     - ``DROP_TABLE``
     - R
     - 0
     - hits dropped as table errors
   * - 0x15
     - ``DISCARD_WORDS``
     - R
     - 0
     - words discarded for framing, and missing trailers
   * - 0x16
     - ``DISCARD_EVENTS``
     - R
     - 0
     - lane events discarded at the header barrier
   * - 0x17
     - ``STALL_CYCLES``
     - R
     - 0
     - cycles in which at least one lane's hit waited for FIFO space
   * - 0x18
     - ``ROADS``
     - R
     - 0
     - road words emitted, trailers not included
   * - 0x19
     - ``TRUNCATED``
     - R
     - 0
     - events whose trailer was flagged
   * - 0x1A
     - ``ROADS_DROPPED``
     - R
     - 0
     - roads dropped after the limit

Registers 0x10 to 0x1A read the last snapshot. The counters themselves run in
the core domain, 32 bits wide, wrap around, and are cleared by ``rst_n``.

Table access
~~~~~~~~~~~~

To write an entry, you write ``TABLE_ADDR``, ``TABLE_DATA_HI`` and
``TABLE_DATA_LO``, then 1 to ``TABLE_CMD``. To read one back, you write
``TABLE_ADDR`` and then 2 to ``TABLE_CMD``, poll ``TABLE_CMD`` until busy
reads 0, and read ``READ_HI`` and ``READ_LO``. While busy is 1 the staging
registers ``TABLE_ADDR``, ``TABLE_DATA_HI``, ``TABLE_DATA_LO`` and
``TABLE_CMD`` are held: a write to any of them is rejected (status bit 1) and
changes nothing. A write to ``SNAPSHOT`` while a snapshot is busy is rejected
the same way. A table request or a snapshot completes within 40 ``ring_clk``
cycles while the core is out of reset.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

While ``CONFIGURED`` is 1, ``ENABLE_MASK`` and ``ROAD_LIMIT`` are copied to
the core domain continuously, and writes to them are never rejected. A value
written while ``CONFIGURED`` is 1 is used by every event admitted, or started
at the merge for the road limit, from 10 ``ring_clk`` cycles after the end of
its packet.

While ``CONFIGURED`` is 0 no transfer starts, and a transfer that has already
started completes. The core then keeps the values of the last completed
transfer. You write ``ENABLE_MASK`` and ``ROAD_LIMIT`` first and then set
``CONFIGURED``. Writing ``CONFIGURED`` to 0 later stops the copies.

After a core reset, ``hit<L>_ready`` stays low until a configuration transfer
that started after the release has completed, which needs ``CONFIGURED`` = 1.
With ``CONFIGURED`` = 1 this takes at most 14 ``ring_clk`` cycles, counted
from the later of two moments: the release (``rst_n`` rising) and the end of
the packet that set ``CONFIGURED`` (``ring_in_frame`` falling after its eighth
byte). At power-up, with both resets, the lanes therefore stay closed until
you set ``CONFIGURED``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Copies from several lanes into one FIFO in one cycle
     - Stored in ascending lane order.
   * - Lanes competing for FIFO space
     - Each hit takes all its copies in one cycle or waits. Which lanes are
       granted first is free, within the rule given in Rates, order and
       latency.
   * - Table write or read-back against a lookup on the same lane
     - The table access takes the cycle. The lookup follows one cycle later
       and sees the entry as written.
   * - Table write during traffic to the entry being looked up
     - Lookups before the write see the old entry, lookups after it the new.
       Hits transferred while the write is pending may see either.
   * - Packet that writes a staging register while its transfer is busy
     - Rejected, flagged in status bit 1, counted in ``SNAPSHOT[15:8]``.
   * - Terminate crossing a last word
     - The bank ignores a terminate for an event it has closed. The trailer
       is flagged because the limit was reached.
   * - Enable mask changed while lanes are skewed
     - Every hit of one event uses the mask sampled at its admission.
   * - Road limit changed during an event
     - Used from the next event that starts at the merge.
   * - ``ENABLE_MASK`` or ``ROAD_LIMIT`` written while ``CONFIGURED`` is 1
     - Copied by the next transfer that starts after the write. Until then
       the core uses the values it has.
   * - ``CONFIGURED`` cleared while a transfer is in flight
     - That transfer completes. No other starts.
   * - Ring reset during a configuration transfer
     - The core takes that transfer's values or keeps its own. The reset
       values of the registers reach the core only when you set
       ``CONFIGURED`` again without writing the registers first.
   * - All sixteen last words and a road for the next event
     - The next event's roads wait in their buffers until the merge has
       taken every last word of the event, and follow its trailer on
       ``road_data``.

Resets
------

No port accepts a transfer while the logic behind it is in reset.

Core reset alone (``rst_n`` low while the ring runs):

* ``hit<L>_ready``, every sector output, ``sector<S>_road_credit`` and
  ``road_valid`` are low from the moment ``rst_n`` falls, and road return
  words are ignored.
* The lanes, FIFOs, road buffers, merge, open events, sequence numbers and
  counters are cleared. The table contents are kept.
* The table SRAM inputs change only at rising ``clk`` edges, also while the
  core reset is asserted. The lane logic that drives them takes the core
  reset synchronously. Its assertion passes a two-flop synchronizer, so it
  clears at the third or fourth ``clk`` edge after ``rst_n`` falls, and its
  release follows the core reset synchronizer. A core reset at any moment,
  also during a table write or a lookup, leaves every table entry as it was.
* After release, each lane discards words up to its next header.
  ``hit<L>_ready`` stays low until a configuration transfer that started
  after the release has completed (see Configuration transfer), so the first
  admitted event uses the ring's enable mask and road limit, including a
  value written during the reset. With ``CONFIGURED`` = 0 the lanes stay
  closed until you set it.
* A table request that the core had acknowledged just before the reset, but
  that the ring had not yet seen acknowledged, is performed a second time.
  Both a write and a read give the same result when repeated.
* A table request that is pending completes after the release.
* A snapshot that a core reset meets may complete while the reset is
  asserted. It holds one whole set of counts, never a mix: those from before
  the reset, or those from after it, which read 0 until the release. A
  snapshot written while ``rst_n`` is low is taken after the release.
* The banks must be reset with the same ``rst_n``. They restart with 6
  credits and count end-of-event words from zero again. An event that the
  reset cut is not closed by an end-of-event on the sector buses, so a bank
  that was not reset would add the next event's hits to it.

Ring reset alone (``ring_rst_n`` low while the core runs):

* ``ring_out_data`` and ``ring_out_frame`` are cleared at the next
  ``ring_clk`` edge, never asynchronously, and stay low while the reset is
  asserted. Ring input bytes are ignored.
* The registers return to their reset values, ``CONFIGURED`` included, so no
  configuration transfer starts and the core keeps its enable mask and road
  limit. To change them you write ``ENABLE_MASK`` and ``ROAD_LIMIT`` again
  and then set ``CONFIGURED``.
* After release the node takes and forwards nothing until ``ring_in_frame``
  has been low for a cycle, so a packet cut by the reset is neither executed
  nor forwarded in part. A packet whose first byte comes at one of the first
  three ``ring_clk`` edges after ``ring_rst_n`` rises is ignored as a whole.
* A pending table request or snapshot is abandoned. A table write may or may
  not have been performed. ``READ_HI`` and ``READ_LO`` read 0 after the
  reset until a read-back completes. An abandoned read-back never changes
  them.
* Hit and road traffic continues without a break.
