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
     - Line address. For a commit marker, the address as the spine gives it, which is the slice mask of the transaction
       in bits 3:0 and zero above.
   * - 47:40
     - Word tags, bit ``i`` set when delta word ``i`` is nonzero. Zero for a commit marker.
   * - 51:48
     - Record length in words, headers included (2 to 11).
   * - 52
     - Commit marker flag.
   * - 53
     - Raw flag. Always 0 in the frozen build. The ECO build sets it on a raw record (see `Raw records (ECO
       build)`_).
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
delta). The encoder forces a marker's delta to zero, so a marker has no payload. The raw flag leaves room for the
raw record of the ECO build, which replaces such a line's record.

Log and blocks
--------------

Each slice's log is a stream of records cut into 256-byte blocks of 32 words. Records start on word boundaries and
may straddle blocks. A block is written when its last word is allocated, or when it is closed early. The tail
allocator closes the partial block when ``sp_flush`` is high, or at the end of the ``FLUSH_TIMEOUT``-th cycle in a row
with no record allocated. The rest of a closed block is pad words, which are zero, and the next record starts a new
block. A header word is never zero, because its length field is at least 2, so the decoder skips to the next block at
the first zero word where a header is due.

Block ``b`` of the region is media block ``LOG_BASE + b``, whose first line address is ``4 x (LOG_BASE + b)``. The block
index wraps from ``LOG_BLOCKS - 1`` to 0.

Slice ports
-----------

The media port ``med_*`` is as given in the interface document. The slice's other ports face the spine. All are on
``clk``. The slice's ``rst_n`` is a synchronous reset, driven from the top level's reset synchronizer through three
registers for every slice, so the four slices leave reset 3 cycles after the top's core reset and in the same cycle.
The top's core reset comes from a reset synchronizer of eight stages, which ``rst_n`` clears asynchronously, so every
pulse starts it again and the core leaves reset after the eighth edge that finds ``rst_n`` high. A slice's registers
take the reset two edges after the top's (the spine's reset registers, then the slice's pin register), and a report
that a slice sends before then would otherwise meet top registers already out of reset (a pulse between two edges
left a transaction's count in the commit sequencer at 127).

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
     - Line address (for a marker, the slice mask in bits 3:0 and zero above).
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
     - How many (1 to 8).
   * - ``sp_flush``
     - in
     - 1
     - In logging, close and write the partial block. In replay, stop the decoder. A level.
   * - ``sp_mode``
     - in
     - 2
     - 0 idle, 1 logging, 2 replay. Changes only while the slice reports ``sp_idle``.
   * - ``sp_idle``
     - out
     - 1
     - Registered AND of empty line and hint queues, empty durable report and replay output registers, no durable
       report pending, and the idle flag of every unit (no line read, fill, record or block write outstanding).
   * - ``sp_log_ready``
     - out
     - 1
     - Register, high while ``LOG_BLOCKS`` is at least 2. The top's ``MODE`` check uses it.
   * - ``sp_rp_valid``, ``sp_rp_ready``
     - out, in
     - 1, 1
     - Replay beat handshake.
   * - ``sp_rp_data``, ``sp_rp_addr``, ``sp_rp_half``, ``sp_rp_commit``, ``sp_rp_txn``, ``sp_rp_seq``
     - out
     - 256, 40, 1, 1, 5, 24
     - As the replay port's ``rp_*``. A marker beat carries the slice mask in data bits 3:0, address zero and half 0.
       The top's merge fills the slice number into ``rp_addr`` bits 1:0.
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
     - The access is done, one cycle, exactly 2 cycles after ``sp_reg_valid``. A write of 1 to ``HINT_DISCARD`` is
       acknowledged instead in the cycle after the discard has run, 3 or more cycles after ``sp_reg_valid``.
   * - ``sp_reg_rdata``, ``sp_reg_error``
     - out
     - 32, 1
     - Valid with ``sp_reg_ack``. Read data is 0 for a write and for an error.

The slice registers ``sp_reg_*`` at its pins and answers from a register. It decodes offsets 0x00 to 0x0F and answers
offsets 0x10 to 0x3F with ``sp_reg_error``.

Spine and credits
-----------------

The ingress sends lines, commit markers and hints up the spine on two lanes. Each lane carries an explicit 2-bit
destination, which is ``addr[1:0]`` for a line or hint, and ``lane_select`` beside each slice takes the lane addressed
to it. The ingress never sends two lanes to one slice in one cycle. A beat whose two lines (or two hints) share a slice
is sent over two cycles, lane 0 first, and the port is not ready in the second.

No top-level input drives a wide load in its own cycle. The ingress registers for a beat, a hint and a commit's
transaction load in every cycle in which their port is ready, since a ready port holds nothing, and only their valid
bits load on a transfer. Sequence numbers are stamped from the registered beat and commit one cycle after they are
taken, in the same order as before (lane 0, lane 1, then a commit taken in the same cycle).

Credits on ``sp_wr_credit`` and ``sp_hint_credit`` are the slice's queue entries, ``LINE_QUEUE_DEPTH`` (6) and
``HINT_QUEUE_DEPTH`` (6). The ingress holds one 3-bit counter for each queue of each slice, set to the depth at reset,
and the slice returns a credit in the cycle after it pops an entry. The round trip from the ingress to an upper slice
and back is 9 cycles and to a lower one about 6, so 6 entries carry 6 lines in 9 cycles, above the slice's rate of one
line every two cycles.

Slice units
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``slice_link``
     - Line queue and hint queue, credit return, durable report register, replay output register, the slice register
       block.
   * - ``oldline_buffer``
     - 64-entry tag array in flops, hint counts and claims, hint time-out, fill and read scheduling, two ``sram_64x256``
       (low and high half of a line), the fill holding register.
   * - ``delta_encoder``
     - XOR, word tags, kept byte counts, descriptor bytes, header, record length.
   * - ``byte_compactor``
     - Packs the descriptor and kept bytes into payload words, in three stages.
   * - ``tail_allocator``
     - Tail pointer, log-full check against ``OLDEST``, staging-space check, record table of ``RECORDS_IN_FLIGHT``
       entries, durable reports, flush and ``FLUSH_TIMEOUT`` closes.
   * - ``staging_banks``
     - Four ``sram_256x64`` with an address per bank, a 16-word write buffer, read and write arbitration, the row
       bypass to the packer.
   * - ``block_packer``
     - Block reads from the banks, pad words, block writes, write-done in log order.
   * - ``media_port``
     - Pin registers, credit counters, request arbitration between line reads and replay block reads, inbound steering
       by kind, credit grants for the inbound and write-done channels.
   * - ``replay_decoder``
     - Block reads, record parsing across blocks, expansion to a full delta, XOR onto the old line, replay beats.

``RECORDS_IN_FLIGHT`` is a parameter of ``rlog_slice`` (default 32, allowed 16 to 48). It bounds the records that are
allocated and not yet retired. A record holds its table entry from its allocation until the block that holds its last
word is durable, about 32 cycles at full rate with write-done 8 cycles after a block's last beat, so a slice holds
about 16 records on average. The other entries cover blocks of short records, whose first record waits for the block
to fill, and slower write-done messages. The sustained rate in the testbench's workload (``+test=workload``) and with
random record sizes (the lowest of three runs of the mixes under `Tail allocator`_), with only the default changed:

.. list-table::
   :header-rows: 1

   * - ``RECORDS_IN_FLIGHT``
     - ``+test=workload``
     - Random sizes
   * - 16
     - 1.2427
     - 1.4724
   * - 24
     - 1.9991
     - 1.9886
   * - 32
     - 1.9991
     - 1.9998

The default of 32 keeps the random sizes at full rate, where 24 loses up to 0.6%. Each step of 8 costs about 70 um2,
0.4% of the slice's synthesized area (the flow's synthesis of the RTL of commit ``064d016`` at 16, 24 and 32).

Encode pipeline
---------------

The old-line SRAMs are single-port. Reads use even cycles and fill writes odd cycles, counted by a one-bit phase that
starts at 0 after reset. A line reaches the staging banks in this schedule when its old line is buffered:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - Line on ``sp_wr_*``.
   * - 2
     - Line at the head of the link queue, tag match, both SRAMs read (an even cycle, else the line waits one).
   * - 3
     - SRAM data out, the rest of the line read out of the link queue, XOR, delta and each word's kept byte count
       registered.
   * - 4
     - Word tags, record length and header registered.
   * - 5
     - The tail allocator gives the record its place, and the tail advances by its length in this cycle.
   * - 5 to 7
     - Compaction stages.
   * - 8
     - Record words offered to the staging write buffer on ``stage_*``.

Commit markers pass the same stages without an SRAM read. The encoder's record stage loads only when empty. It offers
``record_valid`` only while the compactor can take the record, so an allocation is never refused downstream, and
``pack_valid`` is the allocation itself. The encoder and compactor stage registers are clock-gated, because ASAP7 has
no flop with an enable. In replay the same SRAM read slots serve the decoder.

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
     - Head of the hint queue, looked up in odd cycles.
   * - ``slice_link`` to ``oldline_buffer`` and ``delta_encoder``
     - ``line_valid``, ``line_ready``, ``line_kind``, ``line_addr[39:0]``, ``line_txn[4:0]``, ``line_seq[23:0]``,
       ``line_data[511:0]``
     - Head of the line queue. ``line_kind`` and ``line_addr`` are valid with ``line_valid``. ``line_txn``,
       ``line_seq`` and ``line_data`` are valid in the cycle after the transfer, when the popped slot is read.
       ``oldline_buffer`` gives ``line_ready`` in an even cycle in which it reads the line's entry, or at once for a
       marker when the encoder is ready.
   * - ``delta_encoder`` to ``oldline_buffer``
     - ``encoder_ready``
     - High when the XOR stage is empty and the measure stage is empty or can move on.
   * - ``oldline_buffer`` to ``delta_encoder`` and ``replay_decoder``
     - ``old_data[511:0]``
     - Valid in the cycle after the read.
   * - ``replay_decoder`` to ``oldline_buffer``
     - ``replay_hint_valid``, ``replay_hint_ready``, ``replay_hint_addr[39:0]``, ``replay_line_valid``,
       ``replay_line_ready``, ``replay_line_addr[39:0]``
     - Used in replay in place of the link's hint and line heads, with the same lookup rules. The decoder raises
       ``replay_line_valid`` only when it can take ``old_data`` in the next cycle.
   * - ``delta_encoder`` to ``tail_allocator``
     - ``record_valid``, ``record_ready``, ``record_length[3:0]``, ``record_txn[4:0]``, ``record_kind``,
       ``record_position[36:0]``
     - Measured record at cycle 5. ``record_ready`` depends on ``record_length`` through a 5-bit add. On the
       transfer ``record_position`` is the tail, and the tail advances.
   * - ``delta_encoder`` to ``byte_compactor``
     - ``pack_valid``, ``pack_ready``, ``pack_position``, ``pack_header[127:0]``, ``pack_delta[511:0]``,
       ``pack_tags[7:0]``, ``pack_kept[31:0]`` (eight 4-bit counts), ``pack_length[3:0]``
     - Issued on the allocation, with its position.
   * - ``byte_compactor`` to ``staging_banks``
     - ``stage_valid``, ``stage_ready``, ``stage_position``, ``stage_length[3:0]``, ``stage_words[703:0]``
     - Word ``i`` of the record in bits ``64i+63:64i``, words from ``stage_length`` up zero. ``stage_ready`` depends
       on ``stage_length`` through a 5-bit add and on the packer's ``row_read``.
   * - ``staging_banks`` to ``block_packer``
     - ``written_position``, ``row_read``, ``row_address[7:0]``, ``row_data[255:0]``, ``close_waiting``,
       ``bypass_ready``, ``row_bypass``
     - Every word before ``written_position`` has left the write buffer, to the banks or to the packer. A row read
       always has the banks in its cycle. ``close_waiting`` asks for the words of the row that holds a close.
       ``row_bypass`` hands the row at ``written_position`` to the packer instead of a read. ``row_data`` is valid the
       cycle after a read or a bypass.
   * - ``tail_allocator`` to ``block_packer``
     - ``close_request``, ``close_position``
     - A close pads from ``close_position`` to the end of its block. One close is outstanding at a time.
   * - ``block_packer`` to ``tail_allocator``
     - ``close_done``, ``read_block``, ``durable_block``
     - ``close_done`` pulses the cycle after the closed block's last row. ``read_block`` is the sequence number of the
       oldest block not yet read. ``durable_block`` is that of the first block not yet written, counting only blocks
       written in order.
   * - ``oldline_buffer`` to ``media_port``
     - ``fill_req_valid``, ``fill_req_ready``, ``fill_req_addr[39:0]``, ``fill_req_tag[5:0]``
     - Line read, tagged with the entry number.
   * - ``replay_decoder`` to ``media_port``
     - ``block_req_valid``, ``block_req_ready``, ``block_req_addr[39:0]``, ``block_req_tag[5:0]``
     - Block read, tag 0.
   * - ``block_packer`` to ``media_port``
     - ``write_valid``, ``write_ready``, ``write_addr[39:0]``, ``write_tag[3:0]``, ``write_last``,
       ``write_data[255:0]``
     - Block write beats. ``write_ready`` is high while a beat credit is held.
   * - ``media_port`` to ``oldline_buffer`` and ``replay_decoder``
     - ``fill_valid``, ``block_valid``, ``in_tag[5:0]``, ``in_last``, ``in_data[255:0]``
     - Inbound beats, one cycle after the pins, steered by kind. There is no ready, and each consumer takes every
       beat in the cycle it is valid.
   * - ``media_port`` to ``block_packer``
     - ``done_valid``, ``done_tag[3:0]``
     - Write-done, taken in the cycle it is valid.

Log positions are 37-bit word counts, a 32-bit block sequence number above a 5-bit word offset. The block sequence
number counts blocks since logging started. The staging bank address is the position's low 10 bits, bank in bits 1:0
and row in bits 9:2, so the banks hold 32 blocks.

Tail allocator
--------------

When the slice's mode becomes logging, the allocator loads its block index from ``TAIL`` and takes its first record
three cycles later. ``slice_link`` copies the allocator's ``tail_index`` into its ``TAIL`` storage in every logging
cycle, so the next start continues from where logging stopped. It also copies ``tail_index`` into ``RECORD_START`` in
every cycle in which the allocator runs with its tail at a block's first word, so ``RECORD_START`` always names a
block whose word 0 is, or will be, a record header.

The allocator stalls a record when the record table is full, when its last word would fall 32 or more blocks after
``read_block`` (the 1024 words of the banks), or when its last word would fall in the block before ``OLDEST``. A
record transfer takes priority over a close in the same cycle. A close is made only when the tail block holds words
and no close is outstanding, and it moves the tail to the start of the next block.

Each table entry holds the record's transaction and the low 8 bits of the sequence number of its last block. Every
sequence in flight is within 48 blocks of the tail, because the tail stays within 32 blocks of ``read_block`` and the
packer starts a block only when it is fewer than 16 blocks after ``durable_block``, so 8 bits compared modulo 256
are enough. A record is durable when ``durable_block`` has passed its last block. ``durable_block`` advances at most one
block a cycle, and ``DURABLE`` follows it as a block index.

Durable records retire one a cycle, in log order, and each frees its table entry as it retires. Consecutive records of
one transaction are reported as one count on ``sp_dur_*``, and the run is reported once it holds 8 records, or when the
next head belongs to another transaction or is not yet durable. The allocator's report register holds the report, and
``slice_link`` passes it through one more register to the pins.

The sustained rate was measured with a copy of the testbench that draws each line's record size independently, with
hints 48 lines ahead, line reads answered 8 cycles after the request, write-done 8 cycles after a block's last beat and
64 credits, over 10,000 cycles after the first 400 beats. A 10-word record stands for the raw record of the ECO build.

.. list-table::
   :header-rows: 1

   * - Record sizes
     - Average
     - Seeds
     - Lines a cycle
   * - A fifth 10 words, the rest 2 words
     - 28.5 to 29.0 bytes
     - 6
     - 1.9998
   * - 2 to 10 words (37, 19, 13, 9, 7, 5, 4, 3 and 3%)
     - 31.2 to 31.4 bytes
     - 3
     - 1.9998

No bank cycle was used in the measuring windows, and at most 24 table entries were in use. The ECO build, with raw
records in place of the 10-word ones, gave the same rate.

Staging and packing
-------------------

The staging write buffer holds 16 words. It takes a record that fits beside the words it holds, or one that fits once
four words have left, in a cycle without a packer read, because four words then leave to the banks or to the packer.
So an 11-word record is taken at 5 words or fewer, or at 9 or fewer in a cycle without a read. A record that starts a
block after a close waits until the buffer is empty, because the pad words between them are never written to the
banks.

The packer is caught up while its next row is the row at the write head. Once that row is whole in the buffer it
goes to the packer straight from the buffer (``row_bypass``), registered as a bank read would be, and takes no bank
cycle. A packer read from the banks always goes first. The buffer writes to the banks only four words at a time to
make room for a record, and the words of the row that holds a close once the packer waits at that row or the record
after the close waits. The write head therefore stays on a row boundary outside a closed block's last row. A packer
that has fallen behind, after the pad rows of a close or for want of beat credits for example, reads the banks while
the buffer keeps up to four rows, and then takes those rows by the bypass at one a cycle, twice the rate at which they
arrive. A row that goes through the banks costs a bank write and a bank read, so at a 32-byte average a packer that
took every row from the banks would use every bank cycle and never catch up.

The packer reads each row of a block as soon as its four words are written, so the first beats of a block leave while it
fills. The rest of a closed block is read once every word before the close is written. Rows that hold only pad are never
read, and pad words in a partial row are masked to zero. Two output registers and the read in flight keep one row a
cycle going. Write tags are the block sequence number modulo 16, and a block starts only when it is fewer than 16 blocks
after ``durable_block``, so no two blocks in flight share a tag. Write-done sets a bit for its tag, and
``durable_block`` advances over the bits in order.

Old-line buffer
---------------

Each of the 64 entries holds a tag (line address bits 39:2), a state (free, filling, filled), a hint count of 4 bits
that saturates at 15, a claim bit and a 3-bit age. The tag array has one match port. Writes look it up in even cycles,
in which they can read, and hints in odd cycles, so a hint and a write never allocate entries for one line in one
cycle. A new entry is the lowest-numbered free one.

A hint that matches an entry adds one to its hint count. It is dropped instead when the entry is held only by a
waiting write (a claim and no hint) and no other entry is free. A hint that matches no entry takes a free entry only
while at least two are free, and sends a line read with the entry number as its tag. Otherwise it is dropped, and its
write fetches on demand. A hint waits while the two-entry line read queue is full. These two rules keep one entry free
for a write that misses.

A write looks up only after every hint taken before it, or in the same cycle, has looked up. Writes are looked up and
read in port order. At its first lookup a write that matches takes one hint from the count, if any, and holds the
entry's claim until its read. A write that misses takes a free entry, sends a line read and holds the claim. It stalls
only the write path, and hint lookups, fills and time-outs go on. The write reads both SRAMs in the first even cycle in
which the entry is filled and the encoder is ready. An entry is freed at the clock edge that ends its read when no
hint remains. Otherwise it is kept as served, so that a line written again while an earlier write of it is in flight
reads the same home copy.

Every hint taken before a write is retired with the write's record, and a record is retired only by a write that
moves ``OLDEST``. Such a write drops a served entry when the record of the latest write that read the entry may
lie before the new ``OLDEST``. The buffer dates a served entry at every read by the epoch of 16 tail blocks in which
the read falls (2 bits, the epoch counted from every step of the allocator's tail index, the two at the start of
logging included), so a line written again and again keeps the date of its latest write, and an entry last read
four epochs back, which such a date can no longer tell apart, is marked undated. The link writes the distance from the new ``OLDEST`` to the
tail (64 standing for 64 or more) two cycles after the register is written. In the next cycle the buffer sets a drop
for each epoch that began more than that distance back, and in the cycle after that it drops every served entry of
such an epoch and every undated one. The entries are free at its end, before the acknowledgement, which crosses
the spine and the register clock's synchronizer, reaches the register port. A write of ``OLDEST`` with its present
value drops nothing. The drops are counted in
``HINTS_EXPIRED``. An entry that a hint or write looks up in the cycle of the drop, or that a waiting write holds, is
kept, since the hint that joins it is retired only by a later write's record and the write that holds it has a live
record.

Fill beats need no ready, and the buffer takes one beat every cycle. Each half of a fill is written in the first odd
cycle at or after its beat arrives. A beat that arrives in an odd cycle is written at once, and one that arrives in an
even cycle waits one cycle in the 256-bit holding register. This needs the two beats of one answer in order with no
beat of another answer between them. The entry counts as filled when its high half is written.

The time-out runs on a tick every ``ceil(HINT_TIMEOUT/4)`` cycles. An entry's age is cleared when it is allocated and
when a hint or write hits it, and counts ticks only while the entry is filled, holds no claim and holds a hint. At age
5 its hints are dropped, counted in ``HINTS_EXPIRED`` and the entry is freed. No time-out fires in the cycle of a hit.

A write of 1 to ``HINT_DISCARD`` takes effect after every hint taken before it has looked up, and the hint port stays
closed until it completes. It drops every hint reference, including those on an entry that a waiting write holds. That
entry is freed after the write reads it. A write still in the line queue does not protect its line, and fetches it on
demand.

An entry whose line read is outstanding is never freed. A time-out cannot reach it, and a discard marks it. A marked
entry matches no lookup and is freed once both beats are written. The engine never writes a new line into an entry.

``HINTS_LIVE`` and ``HINTS_EXPIRED`` are population counts over the entries, taken through three registers.
``HINTS_LIVE`` adds the hints waiting in the link's hint queue.

Commit and durability
---------------------

The commit sequencer keeps, for each of the 32 transactions, a 7-bit outstanding count for each slice, a slice mask
and a commit-pending bit. A line taken at the port sets its slice's bit in the mask. A slice's count goes up when a
line or marker of the transaction leaves the bottom strip register for that slice, and down by ``sp_dur_count``. A
commit request clears the mask and sends a marker to every slice whose bit was set, including the slices of lines
taken in the same cycle. While the commit is pending, ``sp_flush`` is held high to every slice whose count is not zero.
In the first cycle in which every count of a pending transaction is zero and none of its markers is still in the
ingress or the bottom strip, its bit is set in ``cm_ack_mask`` and the transaction closes.

Every accepted commit request takes one sequence number, after the lines taken in the same or earlier cycles, and
every marker of the commit carries it. A commit with no markers leaves a gap in the numbers. The ingress holds one
commit at a time. Its markers use the two lanes, two slices a cycle, and only in a cycle in which no write beat is
held, so ``wr_ready`` is held low while they are sent. The markers travel the line path, so a marker follows every line of its slice with a lower sequence number. Lines with higher numbers, including
lines that are protocol errors, can reach the slice ahead of it.

A line of a transaction whose commit is pending is a protocol error. It is counted like any other line from the cycle
in which it leaves the bottom strip, so an acknowledgement after that waits for it, and it sets its slice in the mask
of the next commit. The error is counted in ``PROTOCOL_ERRORS`` in the cycle after the line is taken, against the
commit-pending bit as it was in the cycle in which the line was taken. A line taken in the cycle before the
acknowledgement is therefore counted, and one taken in the cycle of the acknowledgement is not. A transaction is open
while its mask is not zero or a commit is pending.

The durable report path gives the third timing requirement. A report from an upper slice is in the slice's report
register in cycle 1, crosses the two spine registers in cycles 2 and 3, updates the counts in cycle 4, and
``cm_ack_valid`` and ``cm_ack_mask`` are driven from registers in cycle 5. A lower slice's report passes one spine
register and arrives one cycle sooner.

Replay
------

The decoder starts in the first cycle of replay mode. It reads blocks ``REPLAY_START`` onwards, ``REPLAY_BLOCKS`` of
them, block ``b`` from line address ``4 x (LOG_BASE + b)``, with ``b`` wrapping at ``LOG_BLOCKS``. It walks the records
across block boundaries and skips pad to the next block. Each line record fetches its old line through the old-line
buffer as a write does, and the decoder sends the XOR as two beats. A commit marker is sent as one beat without a
fetch.

One block read is outstanding at a time. The decoder has one block buffer of eight 256-bit registers (2,048 flops)
and sends a block read only when the buffer is empty. Inbound beats have no ready, so room for all eight beats must
exist before the read goes out. A second read would need a second buffer, or else the credits for a block's beats
would be held back, and a block answer could then take the inbound credits that the old-line fills need.

The decoder sends a record's hint when it reads header word 1, and looks the line up after the expansion, so the next
record's hint overlaps the current record's fetch. The ``HINT_TIMEOUT`` window applies to these hints as to those of the
hint port. The expansion waits while the output stage is full, so under a short ``HINT_TIMEOUT`` with ``rp_ready`` held
low a good record's hint can expire before its lookup. The hint is then counted in ``HINTS_EXPIRED``, and the lookup
fetches the line again. A record that is malformed or cut off leaves one hint in the buffer, which expires through
``HINT_TIMEOUT``. A record is malformed when its
length is outside 2 to 11 or its raw flag is set, when a marker has nonzero tags or a length other than 2, when a
descriptor has bit 3 or 7 set or a run field that disagrees with the tags, or when its length is not
``2 + ceil((n + sum k_i) / 8)``. Pad bytes and the zero high header bits are not checked. Every record before a
malformed one is emitted, and the malformed record emits nothing. A record cut off by the end of the range is dropped,
and the decoder stops as done.

A mode change requested during replay holds ``sp_flush`` high to every slice, and the flush, registered in the decoder,
stops a decoder that is still parsing. The decoder then sends no further block read, absorbs any block read already
made, drops the record being parsed and its hint if not yet sent, and finishes the record already handed to its output
stage (the old line lookup of a line record, then its beats). It then reports done and idle, so the change can
complete. A change that is cancelled after that leaves the replay stopped. The next replay starts from
``REPLAY_START`` with an empty block buffer.

The replay output register in ``slice_link`` loads only when empty, so that ``sp_rp_ready`` feeds a flop only, and one
slice gives at most one beat every two cycles. The top merges each pair of slices beside them and then the two pairs
in the spine, round-robin by line, keeping the two halves of a line consecutive. For a marker, the pair merge sets
``rp_addr`` bit 1 for the right-hand slice and the spine merge sets bit 0 for the upper slice. Each merge is a
two-entry buffer written from its input side through clock-gated entries, and its output reads the entry at a read
pointer, so that a ready moves only the pointer and the counts. The ``rp_*`` outputs therefore leave through a 2:1
multiplexer, which counts against their 410 ps budget.

Mode change
-----------

The mode register is in the top level's register block. A write of ``MODE`` that changes the requested mode closes
the write, hint and commit ports from the next cycle and holds ``sp_flush`` high to every slice. Filled hinted entries
are dropped when the change starts. The change completes in the first cycle in which all of these hold:

* No beat, hint or commit is held in the ingress, and all eight credit counters are full.
* ``wr_ready``, ``wr_hint_ready`` and ``cm_req_ready`` are low.
* ``sp_idle`` is high from all four slices.
* Every outstanding count is zero and no commit is pending.

``STATUS`` bit 0 is the same condition without the ready outputs. A slice's ``sp_idle`` falls no later than the cycle
in which it returns the credit for the entry that made it busy, because credits and ``sp_idle`` come back through the
same return registers, so a full set of credits with every ``sp_idle`` high leaves nothing on the spine. The current
mode then changes, and ``sp_mode`` reaches all four slices through three registers, so they switch in the same cycle.
The ports open one cycle after the current mode changes to logging. Open transactions with no commit request are not
waited for.

Sizes
-----

The first synthesis gives these sizes. The planned size is corrected here to them.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Measured
   * - ``rlog_slice``, Yosys generic cells
     - 26,000 estimated, 52,000 locked
     - about 71,500, with 17,577 flops and 90 clock gates
   * - ``rlog_slice``, ASAP7 cells in the flow's synthesis
     - 26,000 estimated, 52,000 locked
     - 79,769, 16,860 um2 including 5,920 um2 of SRAM
   * - ``rlog_top`` own logic, ASAP7 cells in a Yosys mapping
     - 16,000 estimated
     - about 31,300

The staging bypass and ``RECORD_START`` add 598 cells, 121 um2 and 283 flip-flops to the slice in the flow's synthesis
(81,462 cells and 17,096 um2 against 80,864 cells and 16,975 um2 for the RTL of commit ``064d016``).

.. list-table:: Slice units, Yosys generic cells
   :header-rows: 1

   * - Unit
     - Cells
   * - ``oldline_buffer``
     - 19,917
   * - ``slice_link``
     - 12,554
   * - ``byte_compactor``
     - 11,827
   * - ``replay_decoder``
     - 10,392
   * - ``staging_banks``
     - 7,404
   * - ``delta_encoder``
     - 3,112
   * - ``tail_allocator``
     - 3,036
   * - ``block_packer``
     - 2,171
   * - ``media_port``
     - 875

The old-line buffer's tag array and its per-entry state, the link's queues of 512-bit lines, the compactor's
crossbar and the decoder's block buffer carry most of the area.

RTL freeze
----------

The RTL is frozen at commit ``048748e``. The layouts of both levels, their views, the hand-off set and the raw record
ECO's patches in ``eco/`` are built on it, and ``runs/index.rst`` names the runs. An RTL change needs a reason from a
report, a review or a failing test, given in its commit message and its run record (``runs/rtl-r4.rst`` for the
present freeze).

Raw records (ECO build)
-----------------------

A line whose coded record would be longer than its raw delta is logged raw in the ECO build. The change is taken as
an ECO on the frozen slice. Its RTL, reference model and testbench are the frozen files with the patches in ``eco/``
applied to copies under ``build/eco_raw/`` (``make eco-raw-sources``), and ``eco/design.json`` describes that build.
The frozen build, from which ``make`` rebuilds the signed-off database, keeps the format above with the raw flag
always 0. Everything in this section applies to the ECO build only.

Rule
~~~~

Both forms of a line record carry the same two header words (address, tags, length, flags, sequence number and
transaction), so the header and the tags drop out of the comparison. What is compared is the coded payload, one
descriptor byte for each nonzero word (its run code and kept count) plus the kept bytes, ``n + sum k_i`` bytes in
all, against the 64 bytes of the raw delta. The line is logged raw when ``n + sum k_i`` is greater than 64, and coded
when it is 64 or less. Because 64 bytes are a whole number of words, this is the same as comparing record lengths:
every line whose coded record would be 11 words is logged as a raw record of 10 words, and every coded record of 10
words or fewer stays as it is. Pad bytes never enter the comparison.

Seven nonzero words give at most 63 payload bytes, so only a line whose eight delta words are all nonzero can be
logged raw, and it is raw exactly when its kept bytes number 57 or more.

.. list-table:: Cases at the boundary
   :header-rows: 1

   * - Delta
     - Coded payload
     - Record written
   * - Eight nonzero words, 57 kept bytes
     - 65 bytes, one over the raw delta
     - Raw, 10 words
   * - Eight nonzero words, 56 kept bytes
     - 64 bytes, equal to the raw delta
     - Coded, 10 words
   * - Eight nonzero words with 55 kept bytes, or seven full words
     - 63 bytes, one short
     - Coded, 10 words
   * - Eight full words
     - 72 bytes
     - Raw, 10 words

Commit markers are never raw.

Raw record layout
~~~~~~~~~~~~~~~~~

A raw record is 10 words (80 bytes) and starts on a word boundary like any record.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - Line address in bits 39:0, tags 0xFF, length 10, commit flag 0, raw flag 1, zero above.
   * - 1
     - As for a coded record (sequence number and transaction).
   * - 2 to 9
     - Delta words 0 to 7 (new line XOR home copy), unpacked. There are no descriptor bytes.

The longest record that the ECO build writes is therefore 10 words, and ``WORDS_LOGGED`` counts 10 for a raw record.

Replay of a raw record
~~~~~~~~~~~~~~~~~~~~~~

A raw record is replayed as any line record is. Its hint is sent when header word 1 is read, its old line is fetched
through the old-line buffer, and the decoder sends the old line XOR words 2 to 9 as two beats with the record's
address, sequence number and transaction. The replay port therefore shows the same new line that a coded record of
that line would give.

A record with the raw flag set is malformed when its length is not 10, its tags are not 0xFF, or its commit flag is
set. These checks are made on header word 0 with the others, so a malformed raw record sends no hint. The payload of
a raw record has no redundancy, and nothing in it is checked. A coded record of 11 words, which only the frozen build
writes, is still accepted, so a log written by the frozen build replays on the ECO build. The frozen decoder stops at
the first raw record as malformed, so a log that the ECO build wrote must not be replayed on the frozen build.

Pipeline
~~~~~~~~

The record length is already known in cycle 4, where the measure stage adds the eight per-word byte counts into a
7-bit payload count (``n + sum k_i``) and rounds it to words. The raw decision is the comparison of that count with
64, made on the same sum beside the rounding add. Since the sum is at most 72, the comparison is bit 6 ANDed with
the OR of bits 5 to 0. It is registered with the record, and every later stage works from registers, so no compare
is placed in front of the tail adder or the compactor's crossbar. The timing of this stage has not yet been
reported on an ECO netlist.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``delta_encoder``
     - Cycle 4 compares the payload count with 64. For a raw record the record stage loads length 10, a raw bit,
       and for the compactor tags of 0 and eight kept counts of 8. The header takes the registered tags ORed with
       the raw bit, which gives 0xFF, and the raw bit as its flag.
   * - ``byte_compactor``
     - None. With no tags it makes no descriptor bytes, and with eight kept counts of 8 its merges place the delta
       words end to end, which is the raw payload.
   * - ``tail_allocator``
     - None. It reads the registered length as before, so the tail still advances by the record's length in cycle 5.
   * - ``staging_banks``, ``block_packer``
     - None. A 10-word record is within the 11 words that the write buffer allows for.
   * - ``replay_decoder``
     - Header word 0 loads a raw bit and the header checks take the raw rules above. After header word 1 a raw
       record goes straight to expansion, with the descriptor register loaded with eight descriptors of kept count 8
       and the window offset at 8, so that every expansion step takes one whole payload word as its delta word. The
       expansion datapath and the output stage are unchanged.

A raw record takes ten cycles of the decoder, two for the header words and one for each delta word, one fewer than a
coded record of eight nonzero words, which also reads its descriptor word. At the encoder a raw record is shorter than the coded record that it replaces, so the
staging banks and the media port carry less than in the frozen build for the same lines.
