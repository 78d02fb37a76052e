Fumitory-RLOG specification
===========================

Fumitory-RLOG logs 64-byte line writes of a CXL persistent-memory controller as records that hold only the difference
between each new line and its home copy on media. The top level, ``rlog_top``, holds the write ingress, the spine, the
commit sequencer, the replay merge and the register port. Four copies of the hardened partition ``rlog_slice``
(``slice0`` lower left, ``slice1`` upper left, ``slice2`` lower right and ``slice3`` upper right, the right-hand two
mirrored) each serve one media channel. The ports and registers are in the interface document. This document gives the
design behind them.

Data flow
---------

A hint names a line about to be written. The spine sends it to the slice that owns the line (``addr[1:0]``), and the
slice fetches the home copy into its old-line buffer. The write carries the new line, its address and its transaction.
The ingress stamps a sequence number on it and the spine sends it to its slice, where it is XORed with the buffered
home copy. The delta is encoded as a record, which is given space at the log tail, compacted and written into the
staging banks. The block packer reads full 256-byte blocks out of the banks and writes them to media. When the media
channel reports a block written, and every earlier block of the slice is written too, its records are durable, and the
slice reports them to the spine by transaction. The commit sequencer acknowledges a commit once every record of the
transaction, and a commit marker in each slice that holds one, is durable.

The old line of every record is the home copy as media returns it. The engine never writes a new line into the
old-line buffer, so two writes of one line are both encoded against the same home copy, and replay, which emits whole
new lines in log order, leaves the newer one last.

In replay, each slice reads its log range, decodes each record, fetches its old line through the old-line buffer, XORs
the delta onto it and sends the new line to the spine, which merges the four slices onto the replay port.

Record format
-------------

A line is eight 8-byte words, word ``i`` being bytes ``8i`` to ``8i+7``, little-endian. The delta is the new line XOR
the home copy. A delta word is zero or nonzero. The kept bytes of a nonzero word are its low ``k`` bytes, where ``k``
is 8 minus the number of zero bytes above its highest nonzero byte, so ``k`` is 1 to 8.

A record is a whole number of 8-byte words, two header words followed by the payload.

.. list-table:: Header word 0
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - Line address. For a commit marker, the slice mask of the transaction in bits 3:0 and zero above.
   * - 47:40
     - Word tags, bit ``i`` set when delta word ``i`` is nonzero. Zero for a commit marker.
   * - 51:48
     - Record length in words, headers included (2 to 11).
   * - 52
     - Commit marker flag.
   * - 53
     - Raw flag, reserved and always 0.
   * - 63:54
     - Zero.

.. list-table:: Header word 1
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - Sequence number.
   * - 28:24
     - Transaction number.
   * - 63:29
     - Zero.

The payload is a byte string packed from record word 2 on, byte ``j`` in word ``2 + j/8`` at byte ``j mod 8``. It
holds one descriptor byte per nonzero word, in word order, then the kept bytes of each nonzero word in word order,
then zero bytes up to the next word boundary. A descriptor byte holds the kept byte count minus 1 in bits 2:0, the
number of zero words since the previous nonzero word (or the start of the line) in bits 6:4, and zero in bits 3 and 7.
The run lengths repeat what the tags say, and the decoder checks that they agree.

With ``n`` nonzero words keeping ``k_i`` bytes, the record is ``2 + ceil((n + sum k_i) / 8)`` words. An all-zero delta
and a commit marker give 2 words, a line whose eight words are all full gives 11 (88 bytes, more than the 64-byte raw
delta). The raw flag leaves room for a later format in which such a line is logged raw.

Log and blocks
--------------

Each slice's log is a stream of records cut into 256-byte blocks of 32 words. Records start on word boundaries and
may straddle blocks. A block is written when its last word is allocated, or when it is closed early. A slice closes
its partial block when the spine asserts ``sp_flush``, or when ``FLUSH_TIMEOUT`` cycles pass with no new record. The
rest of a closed block is pad words, which are zero, and the next record starts a new block. A header word is never
zero, because its length field is at least 2, so the decoder skips to the next block at the first zero word where a
header is due.

Block ``b`` of the region goes to media block ``LOG_BASE + b``. The block index wraps from ``LOG_BLOCKS - 1`` to 0.

Slice ports
-----------

The media port ``med_*`` is as given in the interface document. The slice's other ports face the spine. All are on
``clk``, except that ``rst_n`` is a synchronous reset driven by the top level's reset synchronizer through one
register per spine stage.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock and synchronous reset, active low.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan enable and four chains.
   * - ``sp_wr_valid``
     - in
     - 1
     - A line or commit marker for this slice.
   * - ``sp_wr_kind``
     - in
     - 1
     - 0 for a line, 1 for a commit marker.
   * - ``sp_wr_addr``
     - in
     - 40
     - Line address (for a marker, the slice mask in bits 3:0).
   * - ``sp_wr_txn``
     - in
     - 5
     - Transaction number.
   * - ``sp_wr_seq``
     - in
     - 24
     - Sequence number.
   * - ``sp_wr_data``
     - in
     - 512
     - New line.
   * - ``sp_wr_credit``
     - out
     - 1
     - One line queue credit returned.
   * - ``sp_hint_valid``
     - in
     - 1
     - A hint for this slice.
   * - ``sp_hint_addr``
     - in
     - 40
     - Line address.
   * - ``sp_hint_credit``
     - out
     - 1
     - One hint queue credit returned.
   * - ``sp_dur_valid``
     - out
     - 1
     - Records have become durable.
   * - ``sp_dur_txn``
     - out
     - 5
     - Their transaction.
   * - ``sp_dur_count``
     - out
     - 6
     - How many (1 to ``RECORDS_IN_FLIGHT``).
   * - ``sp_flush``
     - in
     - 1
     - Close and write the partial block now.
   * - ``sp_mode``
     - in
     - 2
     - 0 idle, 1 logging, 2 replay. Changes only while the slice reports ``sp_idle``.
   * - ``sp_idle``
     - out
     - 1
     - Nothing queued or in flight, no record waiting to be durable, no media request outstanding.
   * - ``sp_rp_valid``, ``sp_rp_ready``
     - out, in
     - 1, 1
     - Replay beat handshake.
   * - ``sp_rp_data``, ``sp_rp_addr``, ``sp_rp_half``, ``sp_rp_commit``, ``sp_rp_txn``, ``sp_rp_seq``
     - out
     - 256, 40, 1, 1, 5, 24
     - As the replay port's ``rp_*``, with ``sp_rp_addr`` bits 1:0 of a marker giving this slice.
   * - ``sp_reg_valid``
     - in
     - 1
     - A register access for this slice, one cycle.
   * - ``sp_reg_write``, ``sp_reg_addr``, ``sp_reg_wdata``
     - in
     - 1, 6, 32
     - Shared by the four slices.
   * - ``sp_reg_ack``
     - out
     - 1
     - The access is done, one cycle, one to four cycles after ``sp_reg_valid``.
   * - ``sp_reg_rdata``, ``sp_reg_error``
     - out
     - 32, 1
     - Valid with ``sp_reg_ack``.

Credits on ``sp_wr_credit`` and ``sp_hint_credit`` are the slice's queue entries, ``LINE_QUEUE_DEPTH`` (6) and
``HINT_QUEUE_DEPTH`` (6). The ingress holds one counter for each queue, set to the depth at reset, and the slice
returns a credit in the cycle after it pops an entry. The spine carries two lanes, and ``lane_select`` beside each slice
passes on the lane addressed to it. The ingress never sends two lanes to one slice in one cycle: a beat whose two
lines (or hints) share a slice is sent over two cycles, lane 0 first, and the port is not ready in the second. The
round trip from the ingress to an upper slice and back is about 9 cycles, so 6 entries cover the slice's rate of one
line every two cycles.

Slice units
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``slice_link``
     - Line queue and hint queue, credit return, durable report register, replay
       output register, the slice register block.
   * - ``oldline_buffer``
     - 64-entry tag array in flops, reference counts, hint time-out, fill and read scheduling, two ``sram_64x256``
       (low and high half of a line), the fill holding register.
   * - ``delta_encoder``
     - XOR, word tags, kept byte counts, descriptor bytes, header, record length.
   * - ``byte_compactor``
     - Packs the descriptor and kept bytes into payload words, in three stages.
   * - ``tail_allocator``
     - Tail pointer, log-full check against ``OLDEST``, record table of ``RECORDS_IN_FLIGHT`` entries, durable
       pointer and durable reports.
   * - ``staging_banks``
     - Four ``sram_256x64`` with an address per bank, write combining, read and write arbitration.
   * - ``block_packer``
     - Block reads from the banks, pad words, block writes, write-done in log order, flush and time-out.
   * - ``media_port``
     - Credit counters, request arbitration between line fills and replay block reads, inbound steering by kind and
       tag, credit grants for the inbound channels.
   * - ``replay_decoder``
     - Block reads, record parsing across blocks, expansion to a full delta, XOR onto the old line, replay beats.

``RECORDS_IN_FLIGHT`` is a parameter of ``rlog_slice`` (default 32, allowed 16 to 48). It bounds the records that are
allocated and not yet reported durable.

Encode pipeline
---------------

The old-line SRAMs are single-port. Reads use even cycles and fill writes odd cycles, counted by a one-bit phase that
starts at 0 after reset. A line reaches the encoder in this schedule when its old line is buffered:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - Line on ``sp_wr_*``.
   * - 2
     - Line at the head of the link queue, tag match, both SRAMs read (an even cycle, else the line waits one).
   * - 3
     - SRAM data out, XOR, delta registered.
   * - 4
     - Word tags, kept byte counts, record length registered.
   * - 5
     - Tail allocator gives the record its place, and the tail advances by its length in this cycle.
   * - 6 to 8
     - Compaction stages, then the record words enter the staging write buffer.

Commit markers pass the same stages without an SRAM read. In replay the same SRAM read slots serve the decoder.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every handshake below transfers in a cycle in which valid and ready are both high.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Rule
   * - ``slice_link`` to ``oldline_buffer``
     - ``hint_valid``, ``hint_ready``, ``hint_addr[39:0]``
     - Head of the hint queue.
   * - ``slice_link`` to ``oldline_buffer`` and ``delta_encoder``
     - ``line_valid``, ``line_ready``, ``line_kind``, ``line_addr[39:0]``, ``line_txn[4:0]``, ``line_seq[23:0]``,
       ``line_data[511:0]``
     - Head of the line queue. ``oldline_buffer`` gives ``line_ready`` in an even cycle when the line is buffered (or
       at once for a marker) and the encoder can take a line, and reads both SRAMs in that cycle.
   * - ``oldline_buffer`` to ``delta_encoder``
     - ``old_data[511:0]``
     - Valid in the cycle after the transfer.
   * - ``delta_encoder`` to ``tail_allocator``
     - ``record_valid``, ``record_ready``, ``record_length[3:0]``, ``record_txn[4:0]``, ``record_kind``
     - Measured record at cycle 4. On the transfer the allocator gives ``record_position`` (the tail, a log word
       position) in the same cycle and advances the tail.
   * - ``delta_encoder`` to ``byte_compactor``
     - ``pack_valid``, ``pack_ready``, ``pack_position``, ``pack_header[127:0]``, ``pack_delta[511:0]``,
       ``pack_tags[7:0]``, ``pack_kept[31:0]`` (eight 4-bit counts), ``pack_length[3:0]``
     - Issued on the allocation, with its position.
   * - ``byte_compactor`` to ``staging_banks``
     - ``stage_valid``, ``stage_ready``, ``stage_position``, ``stage_length[3:0]``, ``stage_words[703:0]``
     - Word ``i`` of the record in bits ``64i+63:64i``. Ready when the write buffer has room for 11 words.
   * - ``staging_banks`` to ``block_packer``
     - ``written_position``, ``row_read``, ``row_address[7:0]``, ``row_data[255:0]``, ``row_grant``
     - Every word before ``written_position`` is in the banks. ``row_data`` is valid the cycle after a granted read.
   * - ``tail_allocator`` to ``block_packer``
     - ``tail_position``, ``close_request``, ``close_done``, ``close_position``
     - The packer writes blocks up to the tail. A close pads from ``close_position`` to the end of its block.
   * - ``block_packer`` to ``tail_allocator``
     - ``durable_block``
     - Sequence number of the first block not yet written, counting only blocks written in order.
   * - ``block_packer``, ``oldline_buffer``, ``replay_decoder`` and ``media_port``
     - request, write and inbound channels as on ``med_*``, without credits
     - ``media_port`` holds the credit counters and grants.

Log positions are 37-bit word counts, a 32-bit block sequence number above a 5-bit word offset. The block sequence
number counts blocks since logging started and is compared modulo 2 to the 32nd. The staging bank address is the
position's low 10 bits: bank in bits 1:0 and row in bits 9:2, so the banks hold 32 blocks.

The allocator stalls a record when the record table is full, when the record would reach 1024 words ahead of the
oldest block not yet read by the packer, or when its last word would fall in the block before ``OLDEST``.

Old-line buffer
---------------

Each of the 64 entries holds a tag (line address), a state (free, filling, filled), a hint count, a write count and
an age. A hint that matches an entry adds to its hint count. A hint that matches none takes a free entry and sends a
line read with the entry number as its tag. One entry is always kept free for a write that finds no match, which
takes it and reads its line on demand. A write that matches takes one hint from the hint count if any, else adds a
claim, and reads the entry once filled. An entry is freed in the cycle after its last read, once both counts are zero.
An entry whose hint count stays above zero for ``HINT_TIMEOUT`` cycles with no write has its hints dropped and counted.
The fill's two beats are written to the two SRAMs together in the next odd cycle after the second arrives.

Commit and durability
---------------------

The commit sequencer keeps, for each of the 32 transactions, an outstanding record count for each slice, a slice mask
of the slices that took a line of the transaction since it was opened, and a commit-pending bit. A line taken on the
write port adds one to its slice's count. A durable report subtracts ``sp_dur_count``. A commit request sends a
commit marker through the ingress to every slice in the mask, adding one to each count, and asserts ``sp_flush`` to
every slice whose count for the transaction is not zero. In the first cycle in which every count of a pending
transaction is zero, its bit is set in ``cm_ack_mask`` and the transaction closes.

The durable report path gives the third timing requirement: the report leaves the farthest slice's register in cycle
1, crosses two spine stages in cycles 2 and 3, updates the counts in cycle 4, and ``cm_ack_valid`` and ``cm_ack_mask``
are driven from registers in cycle 5.

Replay
------

A slice in replay reads blocks ``REPLAY_START`` onwards, ``REPLAY_BLOCKS`` of them, with up to two block reads
outstanding. It walks the records across block boundaries, skips pad to the next block, and stops with bit 2 of
``SLICE_STATUS`` set at a header whose length is outside 2 to 11, whose raw flag is set, or whose descriptor bytes
disagree with its tags. Each line record fetches its old line through the old-line buffer as a write does, and the
decoder sends the XOR as two beats. A commit marker is sent as one beat without a fetch.

Mode change
-----------

The mode register is in the top level's register block. A change closes the ports, asserts ``sp_flush`` to every
slice, and waits for the ingress and spine to be empty, every slice's ``sp_idle``, and every count zero with no
commit pending. It then drives the new ``sp_mode`` through the same number of register stages to every slice, so that
all four switch in the same cycle.
