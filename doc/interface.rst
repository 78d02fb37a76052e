Fumitory-RLOG interface
=======================

Fumitory-RLOG is the delta-compressed redo log engine of a CXL persistent-memory controller. It takes logged 64-byte
line writes from the transaction layer, encodes each as a record against the line's home copy, writes the records to
four media channels as 256-byte log blocks, acknowledges commits once their records are durable, and after a power loss
replays the log as whole new lines. This document gives what is seen at the ports and registers of the top level
``rlog_top`` and of the hardened slice ``rlog_slice``, fully enough to verify from. The internal design is in the
specification.

Every port of the core domain is sampled and driven on the rising edge of ``clk``. Every valid/ready transfer happens
in a cycle in which both are high. A valid, once raised, stays high with its payload unchanged until the transfer.
Ready may depend on nothing but registers.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 0.909 ns (1.1 GHz).
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released inside through a synchronizer of eight stages, so
       the core leaves reset after the eighth rising edge of ``clk`` that finds ``rst_n`` high. A pulse of any width,
       even one between two clock edges, therefore resets the core for at least eight edges, and a pulse during a
       reset starts the eight edges again.
   * - ``reg_clk``
     - in
     - Register clock, 5.0 ns, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register reset, active low, for the register front end alone. ``reg_ack`` and ``reg_error`` are low from its
       assertion.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in the functional mode.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - Twenty scan chains. Chains 0 to 15 run through the slices (four each, slice ``k`` has chains ``4k`` to ``4k+3``),
       chains 16 to 19 through the top level. ``scan_out`` is defined only while ``scan_en`` is 1.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1.

In ``shift`` every chain moves one bit on each rising edge of its clock, and ``scan_out`` is valid from half a
period after that edge until the next one, so a tester samples it on the falling edge. In ``func`` each ``scan_out``
follows the last flop of its chain, which holds functional data, so its value has no meaning and may change in any
cycle. It must not be sampled or used while ``scan_en`` is 0, and its setup is not timed in that mode (its hold is),
because at the functional period the wire from an upper slice's chain end to the bottom edge does not fit in half a
period. The slice's ``scan_out`` is defined in the same way, and the top passes each one to its own port through
buffers only.

A core reset alone returns every core register to its reset value, closes the write, hint and commit ports, drops
every line, record and commit that was in flight, and asserts ``medN_reset`` on every media channel. The ready
outputs, ``cm_ack_valid``, ``cm_ack_mask`` and ``rp_valid`` are low from the assertion of ``rst_n``, and the ready
outputs stay low after the reset until software sets the mode to logging. The register port does not acknowledge
during a core reset. An access that was under way completes exactly once after the core leaves reset,
and a write made then is applied to the reset register values. A register reset alone withdraws the register front
end's request and leaves every core register and all traffic unchanged.

Write port
----------

Each beat carries up to two lines, lane 0 and lane 1. A line is routed to slice ``addr[1:0]`` (64-byte interleave).

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``wr_valid``
     - in
     - 1
     - A beat is offered.
   * - ``wr_ready``
     - out
     - 1
     - The beat is taken. Low unless the engine is logging with no mode change pending.
   * - ``wr_lane_valid``
     - in
     - 2
     - Bit ``i`` is set when lane ``i`` holds a line. At least one bit is set in every offered beat.
   * - ``wr_addr``
     - in
     - 80
     - Line address of lane 0 in bits 39:0 and of lane 1 in bits 79:40 (byte address divided by 64).
   * - ``wr_txn``
     - in
     - 10
     - Transaction number of lane 0 in bits 4:0 and of lane 1 in bits 9:5.
   * - ``wr_data``
     - in
     - 1024
     - New line of lane 0 in bits 511:0 and of lane 1 in bits 1023:512, byte 0 of the line in the lowest bits.

A line taken by the write port opens its transaction if it was not open. The engine stamps a 24-bit sequence number
on every line and every commit request, counting up from 0 after a core reset and wrapping. In one cycle lane 0 comes
first, then lane 1, then a commit request taken in that cycle.

``wr_ready`` and ``wr_hint_ready`` are registers, ANDed with the core reset so that they fall as soon as ``rst_n`` is
asserted. Their inputs include the credits and the lane valid bits and ``addr[1:0]`` of the beat offered in the cycle
before.

The write port sustains at least 1.98 lines a cycle while the records of the four slices average at most 32 bytes,
each line is hinted 56 write beats ahead of it, every line read is answered within 48 cycles (from the request on
``medN_req_*`` to the answer's last beat on ``medN_in_*``), and every write-done arrives within 12 cycles of its
block's last beat on ``medN_out_*``. The write-done bound comes from ``RECORDS_IN_FLIGHT``, which holds a slice's
records from their allocation until they are durable, so smaller records, more of which fill a block, need a faster
write-done. With 32-byte records alone the rate holds up to 27 cycles and is 1.64 lines a cycle at 41.

Hint port
---------

A hint names a line that is about to be written, so its slice can fetch the old line first.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``wr_hint_valid``
     - in
     - 1
     - A hint beat is offered.
   * - ``wr_hint_ready``
     - out
     - 1
     - The beat is taken. Low under the same conditions as ``wr_ready``.
   * - ``wr_hint_lane_valid``
     - in
     - 2
     - Bit ``i`` is set when lane ``i`` holds a hint.
   * - ``wr_hint_addr``
     - in
     - 80
     - Line address of lane 0 in bits 39:0 and of lane 1 in bits 79:40.

A hint is optional. A write whose line has no buffered old line fetches it on demand and stalls its slice's write
path until the line arrives. A hint is dropped, and its write fetches on demand, when it needs a new entry and fewer
than two of its slice's 64 entries are free, or when it would join an entry held only by a waiting write and no other
entry is free. Several hints and writes of one line may be in flight in any order, and every write of the line is
encoded against the same home copy.

A buffered line whose hints no write claims is dropped and counted in ``HINTS_EXPIRED`` at the fifth tick of a
time-out that ticks every ``ceil(HINT_TIMEOUT/4)`` cycles. The window is counted at the slice's pins from the later of
the last beat of the line's fill on ``med_in_*`` and the cycle after its last hint on ``sp_hint_*``. A write that
reaches ``sp_wr_*`` up to ``4 x ceil(HINT_TIMEOUT/4) + 1`` cycles after that cycle finds the line, and one that
reaches them ``5 x ceil(HINT_TIMEOUT/4) + 3`` or more cycles after it fetches the line again, unless another write of
the line has held it in the meantime. At the top's ports ``medN_in_*`` are the slice's own pins, and a hint or write
reaches the pins of slices 0 and 2 three cycles after it is taken and those of slices 1 and 3 five cycles after it,
while the slice's queue has a free entry.

Commit port
-----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``cm_req_valid``
     - in
     - 1
     - A commit request is offered.
   * - ``cm_req_ready``
     - out
     - 1
     - The request is taken. Low under the same conditions as ``wr_ready``, while a commit of the same transaction
       is pending, and while the markers of an earlier request are being sent. Computed from the request offered in
       the cycle before, so a request is never taken in its first cycle.
   * - ``cm_req_txn``
     - in
     - 5
     - The transaction to commit.
   * - ``cm_ack_valid``
     - out
     - 1
     - At least one commit is acknowledged in this cycle.
   * - ``cm_ack_mask``
     - out
     - 32
     - Bit ``t`` is set when the commit of transaction ``t`` is acknowledged in this cycle. Several bits can be set at once.

A commit request for transaction ``T`` asks that every line of ``T`` taken before it, or in the same cycle, be
durable. The engine writes a commit marker record, carrying the request's sequence number, into the log of every slice
that took a line of ``T`` since the previous commit request of ``T`` (or since ``T`` was opened). It holds a flush to
those slices while they hold records of ``T``, so that partial blocks are written, and sets bit ``T`` of
``cm_ack_mask`` in the first cycle in which every line of ``T`` and every commit marker of ``T`` is durable in log
order. Bit ``T`` is set at most 6 cycles after the durable report of the last of these records leaves the farthest
slice. A commit request for a transaction with no such line is acknowledged within 6 cycles without any marker, and
its sequence number appears nowhere in the log. The acknowledgement closes ``T``. A transaction is open while a line
of it has been taken since its last commit request, or while a commit of it is pending.

The markers of one request use the write lanes in cycles in which no write beat is held, two slices a cycle. They
hold ``wr_ready`` low only while beats are offered behind the request, for 1 cycle for a commit to 1 or 2 slices and
for 2 cycles for a commit to 3 or 4 while the slices' line queues have room. With no beat offered, ``wr_ready`` stays
high while the markers are sent.

A line of ``T`` taken while a commit of ``T`` is pending is a protocol error. It is logged normally and counted in
``PROTOCOL_ERRORS``. It belongs to the next commit of ``T``. It is counted like any other line once the ingress has
sent it toward its slice, which happens in the cycle after it is taken at the earliest, and later while that slice's
line queue is full. An acknowledgement of the pending commit set three or more cycles after the ingress sends the line
waits for it, and an earlier one does not, so an acknowledgement up to three cycles after the line is taken never
waits for it. Either order is correct, because the line follows the pending commit's markers in sequence order and
replay gives it to the next commit.

Replay port
-----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``rp_valid``
     - out
     - 1
     - A replay beat is offered.
   * - ``rp_ready``
     - in
     - 1
     - The beat is taken.
   * - ``rp_data``
     - out
     - 256
     - Half a new line (``rp_half`` 0 is bytes 0 to 31). For a commit marker, bits 3:0 give the slice mask of the
       transaction and the rest is zero.
   * - ``rp_addr``
     - out
     - 40
     - Line address. For a commit marker, the slice that logged it in bits 1:0 and zero above.
   * - ``rp_half``
     - out
     - 1
     - 0 for the low half, 1 for the high half. The two halves of a line are consecutive beats, low half first.
   * - ``rp_commit``
     - out
     - 1
     - The beat is a commit marker (one beat, ``rp_half`` 0).
   * - ``rp_txn``
     - out
     - 5
     - Transaction number of the line or marker.
   * - ``rp_seq``
     - out
     - 24
     - Sequence number of the line or marker.

During replay every slice emits the records of its log range in log order. Within one slice a marker follows every
line of that slice with a lower sequence number, but lines with higher numbers, protocol-error lines included, can
precede it. The four slices' streams are merged, and the order between slices is free. Software applies a line only
when the first commit marker of its transaction that follows it in sequence order (modulo 2 to the 24th, within a
window of 2 to the 23rd) has been seen from every slice in that marker's slice mask. Lines with no such marker belong
to a transaction that did not commit and are dropped.

Register port
-------------

The register port is a four-phase level handshake on ``reg_clk``. The requester raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the engine raises ``reg_ack`` with ``reg_rdata`` and
``reg_error`` valid, the requester drops ``reg_req``, and the engine drops ``reg_ack`` in the next ``reg_clk`` cycle.
The requester holds every input stable while ``reg_req`` is high, and raises ``reg_req`` again only after ``reg_ack``
has fallen. The engine takes a request only while ``reg_ack`` is low and its own acknowledge level has fallen, so
every access is made once. A ``reg_req`` still high when a register reset ends is taken as a new request.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Request level.
   * - ``reg_write``
     - in
     - 1
     - 1 for a write.
   * - ``reg_addr``
     - in
     - 10
     - Register address (a register index, not a byte address).
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - Acknowledge level. Low while ``reg_rst_n`` is low.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high. Zero for a write and for an error.
   * - ``reg_error``
     - out
     - 1
     - The access named no register, wrote a read-only register, or made a write that the register's description
       says gives ``reg_error``. Such a write changes nothing.

Global registers
~~~~~~~~~~~~~~~~

Addresses 0x000 to 0x0FF. Undecoded addresses in this range give ``reg_error``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x524C4F47
     - Identifies the engine. A write gives ``reg_error``.
   * - 0x001
     - ``MODE``
     - RW
     - 0
     - Bits 1:0 are the requested mode: 0 idle, 1 logging, 2 replay. Bits 31:2 of a write are ignored. Writing 3,
       or 1 while any slice's ``LOG_BLOCKS`` is below 2, gives ``reg_error``. Reads return the requested mode in bits
       1:0, the current mode in bits 5:4, and in bit 8 whether a change is pending.
   * - 0x002
     - ``STATUS``
     - RO
     - 0x1
     - Bit 0: the engine is empty (no line, hint, record or commit in flight). Bits 15:8: number of open
       transactions. A write gives ``reg_error``.
   * - 0x003
     - ``PROTOCOL_ERRORS``
     - RW
     - 0
     - Lines taken for a transaction with a pending commit. Saturates at 0xFFFFFFFF. A write of any value clears
       it.
   * - 0x004
     - ``OPEN_TXNS``
     - RO
     - 0
     - Bit ``t`` is set while transaction ``t`` is open. A write gives ``reg_error``.

A write to ``MODE`` that changes the requested mode starts a change. The write, hint and commit ports close from the
next cycle, and a transfer offered later waits until logging resumes. The change flushes every slice, drops every
buffered line that holds only unclaimed hints, and waits until the ingress, the spine and every slice are empty, every
record is durable and every pending commit acknowledged. A change requested during replay ends the replay early. Each
slice then makes no further block read, emits no record beyond the one that it has begun to output, and sets
``SLICE_STATUS`` bit 1. The change then switches all four slices in the same cycle, and the current mode follows.
The ports open one cycle after the current mode becomes logging. Open transactions with no commit request are not
waited for. They stay open, replay treats them as not committed, and they can be committed after logging resumes.

Slice registers
~~~~~~~~~~~~~~~

Slice ``k`` (0 to 3) has its registers at 0x100 + 0x40 times ``k`` plus the offset below. Offsets 0x10 to 0x3F and
addresses from 0x200 give ``reg_error``. Block indices count 256-byte blocks from the start of the log region. A
register marked "RW in idle" can be written only while the slice's own copy of the mode is idle, which follows the
current mode of ``MODE`` 4 cycles later. A write to it at other times, and a write to a read-only register, gives
``reg_error``.

``TAIL``, ``OLDEST`` and ``REPLAY_START`` must be below ``LOG_BLOCKS``, and software must keep them so. The engine does
not check them and takes any value without ``reg_error``, and its behaviour with a value out of range is undefined.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``LOG_BASE``
     - RW in idle
     - 0
     - Media block number of the log region's first block. Its line address is 4 times this value.
   * - 0x01
     - ``LOG_BLOCKS``
     - RW in idle
     - 0
     - Blocks in the log region. Logging needs at least 2 (see ``MODE``).
   * - 0x02
     - ``TAIL``
     - RW in idle
     - 0
     - Index of the block that the next record goes into. While logging, reads return the live tail, and the value
       is kept for the next start of logging.
   * - 0x03
     - ``OLDEST``
     - RW
     - 0
     - Index of the oldest block that software still needs. Logging stalls rather than write into the block before
       it. Setting it equal to ``TAIL`` in idle marks the region empty. Software moves it only to a block at which a
       record begins (see the rules for chain integration).
   * - 0x04
     - ``DURABLE``
     - RO
     - 0
     - Index of the first block that is not yet durable. Every block before it, back to the start of logging, is
       written. Set to ``TAIL`` when logging starts.
   * - 0x05
     - ``REPLAY_START``
     - RW in idle
     - 0
     - Index of the first block to replay. It must be a block at which a record begins (see the rules for chain
       integration), because the decoder takes word 0 of it as a record header.
   * - 0x06
     - ``REPLAY_BLOCKS``
     - RW in idle
     - 0
     - Number of blocks to replay.
   * - 0x07
     - ``SLICE_STATUS``
     - RO
     - 0x1
     - Bit 0: slice empty (``sp_idle``). Bit 1: replay stopped, at the end of the range, at a malformed record or by
       a mode change. Bit 2: replay found a malformed record. Bits 1 and 2 stay set until the next replay starts.
       Bit 3: logging is stalled on ``OLDEST``.
   * - 0x08
     - ``HINT_TIMEOUT``
     - RW
     - 1024
     - Time-out of an unclaimed hinted line, counted at the slice's pins (see the hint port). A write outside 16 to
       65535 gives ``reg_error``. A new value takes effect when the tick interval under way ends, up to
       ``ceil(old value/4)`` cycles after the write.
   * - 0x09
     - ``HINTS_EXPIRED``
     - RW
     - 0
     - 16 bits. Hinted lines dropped by time-out or by a mode change, entries whose hints a discard drops (once for
       each entry, including one that a waiting write holds), lines that a write has read and that a write of
       ``OLDEST`` drops with their other hints, and hints dropped for want of a free entry.
       Saturates at 0xFFFF. Lags the drops by 3 cycles. A write of any value clears it, and drops not yet counted are
       counted after the clear.
   * - 0x0A
     - ``HINTS_LIVE``
     - RO
     - 0
     - Buffered lines that hold a hint not yet claimed by a write, plus hints queued in the slice and not yet looked
       up. Lags by 3 cycles.
   * - 0x0B
     - ``HINT_DISCARD``
     - WO
     - 
     - Writing 1 to bit 0 drops every unclaimed hint reference. A line that a write has looked up stays until that
       write reads it. Writing 0 does nothing. Reads return 0.
   * - 0x0C
     - ``FLUSH_TIMEOUT``
     - RW
     - 256
     - Cycles without a new record after which a partial block is padded and written. A write outside 16 to 65535
       gives ``reg_error``.
   * - 0x0D
     - ``LINES_LOGGED``
     - RO
     - 0
     - Lines encoded since reset, commit markers not included, wrapping.
   * - 0x0E
     - ``WORDS_LOGGED``
     - RO
     - 0
     - 8-byte record words allocated since reset, headers and commit markers included, wrapping.
   * - 0x0F
     - ``RECORD_START``
     - RO
     - 0
     - Index of the latest block known to begin with a record header. While logging it follows the tail in every
       cycle in which the tail stands at the first word of its block: where logging starts, after a close, and after
       a record that ends exactly at a block's end. It is kept while the slice is not logging, and a write of
       ``TAIL`` sets it to the value written.

Media port
----------

Each slice ``k`` has one media port, ``medk_`` at the top and ``med_`` at the slice. It has four channels, each with
its own valid and credits. A sender may raise valid only while it holds a credit, and each transfer uses one. Credits
are granted by the receiver, one per cycle in which its credit output is high, and every credit count is zero after a
reset. The slice registers every pin, so an inbound beat reaches its unit one cycle after the pin, and a request or
beat leaves the pin the cycle after the slice accepts it internally.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``med_req_valid``
     - out
     - 1
     - A read request.
   * - ``med_req_kind``
     - out
     - 1
     - 0 reads one line (two inbound beats), 1 reads one block (eight inbound beats).
   * - ``med_req_addr``
     - out
     - 40
     - Line address, for a block the address of its first line.
   * - ``med_req_tag``
     - out
     - 6
     - Returned with the data. The entry number for a line read, 0 for a block read.
   * - ``med_req_credit``
     - in
     - 1
     - One request credit. The slice counts request credits in 8 bits, so the controller must not hold out more than
       255.
   * - ``med_out_valid``
     - out
     - 1
     - A block write beat.
   * - ``med_out_addr``
     - out
     - 40
     - Line address of the block's first line, the same on all eight beats.
   * - ``med_out_tag``
     - out
     - 4
     - Block write tag, the same on all eight beats, returned by ``med_done_tag``.
   * - ``med_out_last``
     - out
     - 1
     - The eighth beat of the block.
   * - ``med_out_data``
     - out
     - 256
     - 32 bytes of the block, beat 0 first.
   * - ``med_out_credit``
     - in
     - 1
     - One beat credit. Counted in 8 bits like request credits.
   * - ``med_in_valid``
     - in
     - 1
     - A read data beat.
   * - ``med_in_kind``
     - in
     - 1
     - The kind of the request that it answers.
   * - ``med_in_tag``
     - in
     - 6
     - The tag of that request.
   * - ``med_in_last``
     - in
     - 1
     - The last beat of the answer.
   * - ``med_in_data``
     - in
     - 256
     - 32 bytes, in address order.
   * - ``med_in_credit``
     - out
     - 1
     - One inbound beat credit. The slice owes 2 for each line read and 8 for each block read, and grants what it
       owes one per cycle, the first in the cycle after the request is on the pins.
   * - ``med_done_valid``
     - in
     - 1
     - A block write is complete and durable on media.
   * - ``med_done_tag``
     - in
     - 4
     - Its tag.
   * - ``med_done_credit``
     - out
     - 1
     - One write-done credit. The slice owes one for each block write and grants it from the cycle after the block's
       last beat is on the pins.
   * - ``med_reset``
     - out
     - 1
     - A register. At the slice it rises at the second edge that samples ``rst_n`` low at the pin, because the pin is
       registered first, and falls at the second edge after the pin rises. At the top ``medN_reset`` rises at edge 3
       of a core reset, edge 1 being the first ``clk`` edge at which ``rst_n`` is low or has fallen since the edge
       before, and falls at the fifth edge after the last edge of the core reset.

The beats of one read answer arrive in address order with no beat of another answer between them. Idle cycles between
them are allowed. Answers to different requests may arrive in any order, and write-done messages may arrive in any
order. The slice takes every inbound beat in the cycle it arrives, never asks for more beats than it can take, and
has at most one block read outstanding. While ``med_reset`` is high the channel controller drops every request, write
and answer outstanding for the slice and grants no credit. No answer to a request made before a reset reaches the
slice after it.

The eight beats of a block write leave as the block's rows are written, so idle cycles can separate them for as long
as the block takes to fill or to reach its close by a commit's flush or ``FLUSH_TIMEOUT``. A channel controller must
not expect them back to back.

Rules for chain integration
---------------------------

The log is correct only if software and the media controller keep these rules.

* The home copy of a line must not be written from the time a hint or write of the line is taken until no write of
  the line is in flight, no record of it is live, and each of its hints is retired. A hint is retired when the next
  write of its line taken after it (the same cycle counts as after, and lane 1 of a beat whose two lanes name one
  slice counts as taken in the next cycle) has its record retired, when a write of 1 to
  ``HINT_DISCARD`` made after the hint was taken has been acknowledged, or when ``HINTS_LIVE`` reads 0. A home write
  counts from its completion at the media. ``HINT_DISCARD`` and ``HINTS_LIVE`` let software clear abandoned hints
  before a checkpoint.
* A checkpoint moves committed lines home in this order: replay or collect the whole new lines, save them durably in
  a separate area, retire their records by advancing ``OLDEST``, then write them home. After a power loss during a
  checkpoint, the saved area is copied home again before the log is replayed.
* Software advances ``OLDEST``, and sets ``REPLAY_START``, only to a block that ``RECORD_START`` has returned or that
  ``TAIL`` returned while the slice was idle, and it advances ``OLDEST`` only after retiring every record in the blocks
  before the new value. Such a block begins with a record header and every earlier record lies wholly in earlier
  blocks, so a replay from it recovers every live record. While a commit is pending, every slice that holds its
  records is flushed, which closes a partly filled tail block, so by the commit's acknowledgement ``RECORD_START`` of
  each such slice has passed them. Logging stalls rather than write into
  the block just before ``OLDEST``, so at most ``LOG_BLOCKS`` minus one blocks hold live records and ``TAIL`` equal to
  ``OLDEST`` always means an empty region.
* After a core reset, software programs ``LOG_BASE``, ``LOG_BLOCKS``, ``TAIL`` and ``OLDEST`` for every slice from its
  own record of the log before it sets the mode to logging. The write port stays closed until then.
* Replay needs the old lines as they were at logging, so the home copies of the replayed lines must be those that the
  records were encoded against.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both lanes of one beat on one line
     - Both writes are encoded against the same home copy, lane 0 first. Replay emits lane 0's line, then lane 1's.
   * - Both lanes of one beat (lines or hints) for one slice
     - Lane 0 goes first and lane 1 in the next cycle, in which the port is not ready. For the order of lookups and
       for hint retirement, lane 1 counts as taken in that next cycle, so a write taken in the beat's cycle does not
       retire a hint in lane 1 of a hint beat whose two hints name one slice.
   * - Hint and write of one line, in either order, or two hints then two writes
     - Every write is encoded against the home copy. A write that finds no buffered line fetches it on demand. After
       two hints the second write reads the line that the first one read.
   * - Write of ``OLDEST`` between two writes of one line that were both hinted before the first
     - When the new value may lie after the first write's record, the buffered line is dropped and the second write
       fetches the line on demand, so it is encoded against the home copy as it is then. The slice dates the line
       by the latest write that read it, in epochs of 16 tail blocks, so a new value 64 or more blocks behind the
       tail drops only a line last read 64 or more blocks back, and one closer can drop a line last read up to 16
       blocks after the record it retires. A line written again and again is dated by each write.
   * - Two writes of one line in one transaction
     - Both are logged, in port order. Replay emits both, the later last.
   * - Lines of one transaction in several slices
     - The commit writes a marker in every slice that holds one, and is acknowledged when all are durable.
   * - Commit with records of the transaction still in a partial block
     - The slice pads and writes the block at once.
   * - A block write finishes before an earlier one
     - Records in it count as durable only when every earlier block of that slice is written.
   * - Commit request while a commit of the same transaction is pending
     - Not taken (``cm_req_ready`` low) until the first is acknowledged.
   * - Commit request while the markers of another commit are being sent
     - Not taken until they are sent.
   * - Line of ``T`` taken in the same cycle as a commit request of ``T``
     - The line belongs to that commit and is not a protocol error.
   * - Line of ``T`` taken in the cycle in which bit ``T`` of ``cm_ack_mask`` is set
     - Not a protocol error. The line belongs to the next commit of ``T``.
   * - Protocol error counted in the cycle in which ``PROTOCOL_ERRORS`` is cleared
     - The error is lost.
   * - ``HINT_DISCARD`` with hints of the slice still queued
     - The discard waits until they have been looked up, and the hint port stays closed until it completes.
   * - ``MODE`` written during a pending change
     - The new value replaces the requested mode. Writing the current mode cancels the change.
   * - Line read and block read waiting at once for a request credit
     - They take turns.
   * - Mode change requested with lines in flight
     - The ports close from the next cycle. Lines already taken are logged and made durable before the switch.
   * - Register access during a core reset
     - Not acknowledged until the core leaves reset, then performed exactly once on the reset values.
   * - Register reset during an access
     - The request is withdrawn. A write may or may not have been performed, and a read has no effect.
   * - Media answer to a request made before a reset
     - Never delivered (the controller drops it under ``med_reset``).
   * - Log region full
     - The slice stalls, then its line queue, then the write port, until software advances ``OLDEST``.

Raw records (ECO build)
-----------------------

The ECO build logs a line raw when its coded record would be longer than the raw delta. This section applies to the
ECO build alone. The frozen build writes coded records only and its raw flag is always 0. The rule, the raw record's
layout and its replay are in the specification (Raw records, ECO build). At the ports the change shows as follows.

* A line is logged raw exactly when the eight words of its delta (new line XOR home copy) are all nonzero and their
  kept bytes (each word up to its highest nonzero byte) number 57 or more, that is, when the coded payload of
  descriptor and kept bytes would be 65 bytes or more. A payload of exactly 64 bytes is logged coded.
* The log blocks written on ``medN_out_data`` then hold a 10-word raw record where the frozen build writes an 11-word
  coded one. No record of the ECO build is longer than 10 words.
* ``WORDS_LOGGED`` counts 10 words for a raw record. ``LINES_LOGGED`` counts it as a line.
* Replay emits a raw record's line as two beats on ``rp_*`` with the same address, data, sequence number and
  transaction that a coded record of the line would give.
* A record with the raw flag set and a length other than 10, tags other than 0xFF or the commit flag set is
  malformed. It stops the slice's replay with ``SLICE_STATUS`` bits 1 and 2, and every record before it is emitted.
* The ECO build replays logs written by the frozen build, whose 11-word coded records it still accepts. The frozen
  build stops at the first raw record of an ECO log as malformed.
* The write port sustains the rate given under the write port on the same conditions, where a raw record counts as
  80 bytes.

A raw record's payload carries no check, so a replay range must end at blocks that are known to be written. A raw
record that runs from the last written block into one that a power loss left unwritten is cut off by such a range and
emits nothing (its hint is left in the old-line buffer, as for any record that a range cuts off). Were the range to
take in the unwritten block, the decoder would read whatever that block holds as the rest of the delta.
