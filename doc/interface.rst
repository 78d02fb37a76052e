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
     - Core reset, active low. Asserted asynchronously, released inside through a synchronizer.
   * - ``reg_clk``
     - in
     - Register clock, 5.0 ns, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register reset, active low, for the register front end alone.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in the functional mode.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - Twenty scan chains. Chains 0 to 15 run through the slices (four each, slice ``k`` has chains ``4k`` to ``4k+3``),
       chains 16 to 19 through the top level.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1.

A core reset alone returns every core register to its reset value, closes the write, hint and commit ports (their
ready outputs are low while the core is in reset and after it, until software sets the mode to logging), drops every
line, record and commit that was in flight, and asserts ``medN_reset`` on every media channel. The register port does
not acknowledge during a core reset. An access that was under way completes exactly once after the core leaves reset,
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
on every line, lane 0 before lane 1, counting up from 0 after a core reset and wrapping.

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

A hint is optional. A write whose line has no buffered old line fetches it on demand and stalls its slice until the
line arrives. A hint that no write claims within ``HINT_TIMEOUT`` cycles is dropped and counted in ``HINTS_EXPIRED``.
Several hints and writes of one line may be in flight in any order: every write of the line is encoded against the
same home copy.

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
     - The request is taken. Low under the same conditions as ``wr_ready``, and while a commit of the same transaction
       is pending.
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

A commit request for transaction ``T`` asks that every line of ``T`` taken before it be durable. The engine writes a
commit marker record into the log of every slice that holds a line of ``T`` since ``T`` was opened, asserts a flush
to those slices so that partial blocks are written, and sets bit ``T`` of ``cm_ack_mask`` in the first cycle in which
every line of ``T`` and every commit marker of ``T`` is durable in log order. Bit ``T`` is set at most 6 cycles after
the durable report of the last of these records leaves the farthest slice. A commit request for a transaction with no
line since it was opened is acknowledged within 6 cycles without any marker. The acknowledgement closes ``T``.

A line of ``T`` taken while a commit of ``T`` is pending is a protocol error. It is logged normally, counted in
``PROTOCOL_ERRORS``, and belongs to the next commit of ``T``.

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

During replay every slice emits the records of its log range in log order. The four slices' streams are merged, and
the order between slices is free. Software applies a line only when the first commit marker of its transaction that
follows it in sequence order (modulo 2 to the 24th, within a window of 2 to the 23rd) has been seen from every slice
in that marker's slice mask. Lines with no such marker belong to a transaction that did not commit and are dropped.

Register port
-------------

The register port is a four-phase level handshake on ``reg_clk``. The requester raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the engine raises ``reg_ack`` with ``reg_rdata`` and
``reg_error`` valid, the requester drops ``reg_req``, and the engine drops ``reg_ack``. The requester holds every
input stable while ``reg_req`` is high, and raises ``reg_req`` again only after ``reg_ack`` has fallen.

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
     - Acknowledge level.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high. Zero for a write.
   * - ``reg_error``
     - out
     - 1
     - The access named no register, or wrote a register that can't be written now. Such a write changes nothing.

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
     - Identifies the engine.
   * - 0x001
     - ``MODE``
     - RW
     - 0
     - Bits 1:0 are the requested mode: 0 idle, 1 logging, 2 replay (3 gives ``reg_error``). Reads return the
       requested mode in bits 1:0, the current mode in bits 5:4, and in bit 8 whether a change is pending.
   * - 0x002
     - ``STATUS``
     - RO
     - 0
     - Bit 0: the engine is empty (no line, hint, record or commit in flight). Bits 15:8: number of open transactions.
   * - 0x003
     - ``PROTOCOL_ERRORS``
     - RW
     - 0
     - Lines taken for a transaction with a pending commit. Saturates. A write clears it.
   * - 0x004
     - ``OPEN_TXNS``
     - RO
     - 0
     - Bit ``t`` is set while transaction ``t`` is open.

A mode change closes the write, hint and commit ports, asserts a flush to every slice, and waits until the ingress,
the spine and every slice are empty and every transaction that has records in flight is durable and every pending
commit acknowledged. It then switches all four slices in the same cycle, and the current mode follows. A write to
``MODE`` during a pending change replaces the requested mode. Transactions whose lines are all durable but which were
never committed are not waited for, and replay treats them as not committed.

Slice registers
~~~~~~~~~~~~~~~

Slice ``k`` (0 to 3) has its registers at 0x100 + 0x40 times ``k`` plus the offset below. Offsets 0x10 to 0x3F and
addresses from 0x200 give ``reg_error``. Block indices count 256-byte blocks from the start of the log region.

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
     - Blocks in the log region. Setting the mode to logging while any slice has fewer than 2 gives ``reg_error``.
   * - 0x02
     - ``TAIL``
     - RW in idle
     - 0
     - Index of the block that the next record goes into.
   * - 0x03
     - ``OLDEST``
     - RW
     - 0
     - Index of the oldest block that software still needs. Logging stalls rather than write into the block before
       it. Setting it equal to ``TAIL`` in idle marks the region empty.
   * - 0x04
     - ``DURABLE``
     - RO
     - 0
     - Index of the first block that is not yet durable. Every block before it, back to the start of logging, is
       written.
   * - 0x05
     - ``REPLAY_START``
     - RW in idle
     - 0
     - Index of the first block to replay.
   * - 0x06
     - ``REPLAY_BLOCKS``
     - RW in idle
     - 0
     - Number of blocks to replay.
   * - 0x07
     - ``SLICE_STATUS``
     - RO
     - 0
     - Bit 0: slice empty. Bit 1: replay done. Bit 2: replay found a malformed record and stopped. Bit 3: logging is
       stalled on ``OLDEST``.
   * - 0x08
     - ``HINT_TIMEOUT``
     - RW
     - 1024
     - Cycles after which an unclaimed hinted line is dropped (16 to 65535).
   * - 0x09
     - ``HINTS_EXPIRED``
     - RW
     - 0
     - Hinted lines dropped unclaimed, by time-out or discard. Saturates. A write clears it.
   * - 0x0A
     - ``HINTS_LIVE``
     - RO
     - 0
     - Buffered lines that hold a hint not yet claimed by a write.
   * - 0x0B
     - ``HINT_DISCARD``
     - WO
     - 
     - Writing 1 drops every buffered line whose hints are all unclaimed and that no accepted write still needs.
       Reads return 0.
   * - 0x0C
     - ``FLUSH_TIMEOUT``
     - RW
     - 256
     - Cycles without a new record after which a partial block is padded and written (16 to 65535).
   * - 0x0D
     - ``LINES_LOGGED``
     - RO
     - 0
     - Lines encoded since reset, wrapping.
   * - 0x0E
     - ``WORDS_LOGGED``
     - RO
     - 0
     - 8-byte record words allocated since reset, headers included, wrapping.

Media port
----------

Each slice ``k`` has one media port, ``medk_`` at the top and ``med_`` at the slice. It has four channels, each with
its own valid and credits. A sender may raise valid only while it holds a credit, and each transfer uses one. Credits
are granted by the receiver, one per cycle in which its credit output is high, and every credit count is zero after a
reset.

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
     - Returned with the data.
   * - ``med_req_credit``
     - in
     - 1
     - One request credit.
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
     - One beat credit.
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
     - One inbound beat credit, granted by the slice.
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
     - One write-done credit, granted by the slice.
   * - ``med_reset``
     - out
     - 1
     - High while the slice is in reset.

The beats of one read answer arrive contiguously and in address order. Answers to different requests may arrive in
any order, and write-done messages may arrive in any order. While ``med_reset`` is high the channel controller drops
every request, write and answer outstanding for the slice and grants no credit. No answer to a request made before a
reset reaches the slice after it.

Rules for chain integration
---------------------------

The log is correct only if software and the media controller keep these rules.

* The home copy of a line must not be written from the time a hint or write of the line is taken until every record
  of the line has been retired from the log. ``HINTS_LIVE`` reads 0 and ``HINT_DISCARD`` confirms, so abandoned hints
  can be cleared before a checkpoint.
* A checkpoint moves committed lines home in this order: replay or collect the whole new lines, save them durably in
  a separate area, retire their records by advancing ``OLDEST``, then write them home. After a power loss during a
  checkpoint, the saved area is copied home again before the log is replayed.
* Software advances ``OLDEST`` only over blocks whose records it has retired. Logging stalls rather than write into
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
   * - Hint and write of one line, in either order, or two hints then two writes
     - Every write is encoded against the home copy. A write that finds no buffered line fetches it on demand.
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
   * - Mode change requested with lines in flight
     - The ports close at once. Lines already taken are logged and made durable before the switch.
   * - Register access during a core reset
     - Not acknowledged until the core leaves reset, then performed exactly once on the reset values.
   * - Register reset during an access
     - The request is withdrawn. A write may or may not have been performed, and a read has no effect.
   * - Media answer to a request made before a reset
     - Never delivered (the controller drops it under ``med_reset``).
   * - Log region full
     - The slice stalls, then its line queue, then the write port, until software advances ``OLDEST``.
