Verification
============

The top-level testbench ``rlog_tb`` drives ``rlog_top`` (instance ``dut``) only through its ports and checks every
result against a reference model written from the interface document and the specification. It runs in Verilator
with ``--binary --timing``, one run per plusargs entry, and ends each run with ``BENCH PASS`` or a failed check. A
short four-state simulation in Icarus checks the control outputs after reset.

``+test=`` names one test or several joined by commas. Tests named together run one after another in one
simulation, each from its own power-on reset, with the media and replay port settings back at their defaults in
between and the watchdog counted from each test's start. The sign-off command takes at most twelve runs, so several
tests share a run with another test on the same subject (see Runs).

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/rlog_ref_pkg.sv``
     - Reference model: home copies from a seeded function of the address, the record encoder and decoder, a log
       writer that cuts a record stream into 256-byte blocks with pad, and a log parser that walks blocks in order.
   * - ``tb/rlog_tb.sv``
     - Clocks and resets, the write, hint, commit and replay drivers, the scoreboard, and the runs.
   * - ``tb/media_channel.sv``
     - One media channel controller, instanced four times.
   * - ``tb/register_driver.sv``
     - The requester side of the four-phase register handshake on ``reg_clk``.
   * - ``tb/durable_report_check.sv``
     - The durable report check, bound into every ``rlog_slice`` (see below). It is not in the sign-off bench list.
   * - ``tb/models/ICGx1_ASAP7_75t_R.sv``
     - Behavioural model of the clock gate cell: a latch transparent while ``CLK`` is low on ``ENA`` or ``SE``,
       ANDed with ``CLK``.
   * - ``tb/models/fakeram*.sv``
     - SRAM models for the two wrappers.

``clk`` runs at the period given by ``+period_ns`` (0.909 ns by default, split into whole picoseconds) and ``reg_clk``
at 5 ns, starting 1.337 ns into the run so that its edges never line up with ``clk``. Resets are asserted and
released between clock edges. Both resets start high and fall 0.1 ns into the run, because a reset that is low from
time 0 gives the synchronizers' asynchronous clear no edge, and from random initial values the first ``clk`` edge
would then find the core out of reset. Every run has a watchdog in core cycles.

The files are compiled in this order: ``rtl/rlog_pkg.sv``, the other ``rtl/*.sv``, ``tb/models/*.sv``,
``model/rlog_ref_pkg.sv`` and ``tb/*.sv``. The bench logic sits in a class inside ``rlog_tb``, so Verilator
compiles each task as its own function and the build takes under a minute. The pure functions of the reference model
are kept out of line for the same reason.

Media channel model
~~~~~~~~~~~~~~~~~~~

The model follows the media port rules of the interface document and fails with ``$error`` when the slice breaks
one.

* Request and write-beat credits start at zero and are granted by the model, up to 8 requests and 16 beats
  outstanding (64 of each in ``+test=rate_mixes``). Inbound-beat and write-done credits are counted as the slice
  grants them. A request or beat sent without a credit, or while ``medN_reset`` is high, is an error.
* Line reads are answered with the home copy, low half first. Block reads are answered with the last block written
  at that address, or zeros. Each answer starts at a random point between 2 and 16 cycles after its request (8
  cycles exactly in ``+test=rate_mixes``) and answers are served earliest first, so they arrive out of request
  order. The beats of one answer are never interleaved with another. In ``+test=workload`` (seed 1) the longest line
  read takes 30 cycles from its request to its last beat.
* A block write must keep its address and tag on all eight beats with ``med_out_last`` on the eighth. Its write-done
  follows within 16 cycles (96 in ``+test=resets``, 8 exactly in ``+test=rate_mixes``), in random order between
  blocks. A read or write tag reused while outstanding is an error (read tags per kind).
* While ``medN_reset`` is high everything outstanding is dropped, every credit count returns to zero and nothing is
  granted.
* The bench can hold all write-done messages, or that of one block, hold read answers (all of them, or those of
  marked addresses), hold beat credits, preload log blocks, rewrite a home copy, and grant credits in only a given
  share of cycles.

Reference model and scoreboard
------------------------------

Every line taken on the write port is encoded by the reference model against its home copy and appended to the
predicted record sequence of its slice, lane 0 before lane 1. Each accepted commit adds a predicted marker to every
slice that holds a line of the transaction since it was opened. The scoreboard follows each slice's log in block
order: a block counts only when it and every earlier block of the slice have had their write-done. The parser then
cuts the records out of it, skipping pad, and each record must equal the next predicted line record word for word
and decode back to the written line. A marker must carry the right transaction and slice mask and must follow every
line of its transaction in that slice. The scoreboard also notes each block of a slice's log that begins with a
record header, that is, one that no earlier record runs into.

The checks that run in every test are these.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Records and pad
     - As above. Pad words are zero, no block is written twice or outside the region, and none is the block before
       ``OLDEST``.
   * - Acknowledge
     - Bit ``T`` of ``cm_ack_mask`` only for a pending commit, only once every record of ``T`` (lines taken while the
       commit was pending included) and its markers are durable, and ``cm_ack_valid`` equals the OR of the mask. A
       commit never taken while one of the same transaction is pending.
   * - Acknowledge deadline
     - Each durable record is given a report time of at least 5 cycles after its write-done, one record a cycle per
       slice. The acknowledge must come within 6 cycles of the last report time of its transaction, or within 6
       cycles of the request for a transaction with no line.
   * - Ports in reset and closed
     - ``wr_ready``, ``wr_hint_ready`` and ``cm_req_ready`` low from the second cycle of a core reset and whenever the
       mode is not logging. ``medN_reset`` in every slice as given under "Core reset and ``medN_reset``", at every
       edge of every run. ``reg_ack`` never rises during a core reset or while no request is up, and ``reg_rdata`` is
       stable while ``reg_ack`` is high and zero for a write. The two reset output tests hold the handshake outputs
       low from the first edge of each reset (see Runs).
   * - Replay
     - Each beat matches the next expected beat of its slice (line halves, markers with their mask), the two halves
       of a line are consecutive on the port, and a beat is never withdrawn or changed before it is taken.
   * - Hints after replay
     - Each record's hint is claimed by its own lookup. When a slice's range is done, ``HINTS_LIVE`` plus
       ``HINTS_EXPIRED`` reads 1 if the replay stopped at a line record whose two header words were read (a later
       check failed, or the range cut it off), and 0 otherwise.
   * - Media port
     - The channel rules above.

``make ci-durable-reports`` adds a check at the pins of every slice: whenever ``sp_dur_valid`` is high after the
slice's first reset, ``sp_dur_count`` must be 1 to 8. It runs the twelve sign-off runs with
``tb/durable_report_check.sv`` bound into ``rlog_slice``, and then ``+test=workload`` on a copy of the RTL with the
planted fault ``tests/cases/durable_report_faults/run_limit.patch``, which must fail. The file stays out of the
sign-off bench list because the sign-off command does not let the bench reach inside the design. On the RTL of commit
``d346acd`` the twelve runs pass, and the planted fault fails at cycle 1256 with 9 records of transaction 0 in one
report of slice 0.

Each run starts with a known-answer record worked by hand from the record format, a marker, and 200 random lines
taken through encode, block packing, parsing and decode.

The scoreboard accepts three numberings of the sequence counter: lines alone, lines and the commits that write
markers, or lines and every commit request. The first record that tells them apart fixes the numbering for the rest
of the run, and the bench prints it. The interface numbers every commit request, and the ``commit`` and ``murphi``
runs print ``sequence numbers: lines and every commit``.

Bounds
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bound
     - Value
     - Derivation
   * - Slice from write-done to its durable report
     - 5 cycles
     - Not given in the interface. Write-done registered at the media port, durable block advanced in the packer,
       records counted in the allocator, report register, and one spare cycle.
   * - Acknowledge after the last report
     - 6 cycles
     - Interface document.
   * - Core reset, and ``medN_reset`` after it
     - Core reset at edges 1 to L, with L from the later of edge 8 and the second edge with ``rst_n`` high after its
       last fall, up to the 10th such edge, and ``medN_reset`` high after edges 3 to L + 4
     - See "Core reset and ``medN_reset``" below. The interface's release, after the eighth edge with ``rst_n``
       high, lies inside this range.
   * - Lines a cycle in ``+test=workload``
     - At least 1.98
     - The four slices sustain two lines a cycle at a 32-byte average record. The window is 2,200 cycles, so 1% is
       about 44 lines.
   * - Lines a cycle in ``+test=rate_mixes``
     - At least 1.98 for each mix
     - As for the workload, for every mix of lengths that averages 32 bytes or less. Each window is 6,000 cycles, so
       1% is about 120 lines.
   * - Replay beats after ``MODE`` leaves replay with ``rp_ready`` low
     - 18
     - The specification lets each slice finish the line pair under way (2 beats) and leaves the beat in its replay
       output register (1), and each of the three merges holds two entries (6). Blocks already read are absorbed, not
       sent. 4 x 3 + 6 is 18.
   * - ``MODE`` reading 0 after ``rp_ready`` is released
     - 300 cycles
     - The 18 beats at one a cycle, a block read still out answered within the media model's 16 cycles and eight
       beats, ``sp_idle`` through its register and the mode through three registers to the slices come to about
       60 cycles. Each ``MODE`` read takes about 22 cycles, and 300 leaves room for the polling.
   * - Commit under light traffic
     - 80 cycles
     - From the commit being taken: marker through the ingress and spine into the slice queue 5, encode pipeline to
       the staging banks 8, closing the partial block and reading its eight rows 9, eight write beats 8, write-done
       16, report 5, acknowledge 6, which is 57. When the flush closes the line's block before the marker arrives,
       the marker's block adds another 17. The total is 74, rounded up to 80.
   * - Four commits completing together
     - 2 cycles over each slice's latency alone, and 11 cycles
     - The specification drives the acknowledge 4 cycles after a report leaves its slice, and the interface allows
       6, so commits whose write-done messages arrive in one cycle may each take at most 2 cycles more than one
       alone. An acknowledge serialised one per cycle would add up to 3.

Core reset and ``medN_reset``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench follows the core reset at every ``clk`` edge. Edge 1 is the first edge at which ``rst_n`` is low or has
fallen since the edge before, so a pulse between two edges starts the count at the next edge. The interface releases
the core after the eighth edge that finds ``rst_n`` high, and a pulse during a reset starts the eight edges again, so
a single pulse with n edges inside it resets the core at edges 1 to n + 8. The bench accepts a wider range. The core
reset must be low at edges 1 to L, where L is at least the later of edge 8 and the second edge that finds ``rst_n``
high after its last fall, and at most the 10th such edge. For a pulse with n edges inside it L therefore lies
between the larger of 8 and n + 2, and n + 10.

The three registers from the core reset to a slice's ``rst_n`` are core registers and are cleared by it, so the
slice's ``rst_n`` is low after edges 1 to L + 2. The slice's own pin register follows one edge later, and
``med_reset`` is the register after that. ``medN_reset`` is therefore high after edges 3 to L + 4 and falls at edge
L + 5, in all four slices at once. The bench runs the shortest and the longest reset through these registers at every
edge. Every slice's ``medN_reset`` must be high where the shortest holds it high, low where the longest has let it
fall, the same in all four slices, and, once fallen, low until the next reset.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 44 22 8

   * - Plusargs
     - What it does and checks
     - Covers
     - Cycles
   * - ``+test=workload``
     - Two lines a cycle with both lanes on different slices, addresses spread evenly, hints 56 beats ahead, and each
       line's record drawn on its own from 16, 24, 32, 40 and 48 bytes (32-byte average). A fifth of each slice's
       lines repeat one of that slice's lines written 4 to 40 of its lines before, so some are hinted again before
       their first write. Lines per cycle over a
       steady window of 2,200 cycles with no commits in it, printed as ``FIGURE write_lines_per_cycle`` with the
       window's bounds as ``window_start_ns`` and ``window_end_ns``, which must be at least 1.98. The power workload.
     - R1, R2, throughput
     - 5,681
   * - ``+test=same_line``
     - H1 W1 H2 W2 spaced and back to back, H1 H2 W1 W2 spaced and back to back, both lanes of one beat on one line
       with and without hints, four writes of one line. Then the whole log is replayed. Media credits are granted
       in 60% of cycles.
     - R3, R4
     - 5,131
   * - ``+test=commit``
     - One commit alone in each slice, then four in four slices whose write-done messages are released in the same
       cycle, one transaction over four slices, ten transactions completed by one write-done, four empty commits
       and a commit offered again while pending.
     - R5, S2
     - 3,981
   * - ``+test=light_commit``
     - Sixteen commits each of one or two lines with ``FLUSH_TIMEOUT`` at 65535, so only the flush can write the
       partial block. Latency within 80 cycles. Alongside, a hint alone in slice 2 with ``HINT_TIMEOUT`` at 8,200
       must still be live at the end, about 6,000 cycles later.
     - R13
     - 7,094
   * - ``+test=reorder``
     - Slice 0 fills blocks 0 to 10 with transaction 1, whose last record runs into block 11, where transaction 2
       follows. Block 10's write-done is held 200 cycles after block 11's, and neither commit may be acknowledged
       before it. ``DURABLE`` reads 10 meanwhile.
     - S1
     - 3,596
   * - ``+test=replay``
     - Logs built by the reference writer and preloaded: lines of every length from 2 to 11 words, markers, a block
       closed early, records straddling blocks, and a range that wraps from block 39 to 0. Then a malformed record
       in every slice (length 12 in slices 0 and 2, raw flag in slice 1, descriptor against tags in slice 3) must
       stop its replay with ``SLICE_STATUS`` bit 2. Slices 0 and 2 replay 513 blocks, so the malformed record ends
       a range whose count has bit 9 set. Then the first logs again with ``rp_ready`` low in 30% of cycles. Each
       well-formed log has a line record whose header words lie in two blocks. Last, ranges that end inside a
       record, after its second header word in slices 0 and 2 and after its first in slices 1 and 3.
     - R2, S2
     - 12,551
   * - ``+test=resets``
     - Core reset in mid-traffic with line reads outstanding, then a register read in the first register cycle after
       it and a write beat offered from the first core cycle. Logging resumes from the durable block. Register reset
       in mid-handshake of a read and of a write, each followed by a read in the first register cycle. Core reset in
       mid-handshake of a write, which must complete once after the reset on the reset values. Write-done
       messages come up to 96 cycles after their blocks, so they often arrive out of order in every slice. Last,
       short core resets while slice 0's durable report of a lone record is on its way out: pulses 2 to 6 cycles
       after its write-done, each once between two ``clk`` edges and once across one, then pulses with 2 to 9 edges
       inside them, then a pulse between two edges followed by a second pulse across the 5th, the 9th or the 10th
       edge (inside the eight-edge reset, at the first edge after it, and one edge later). Each is followed by
       ``STATUS`` reading 0x1 and logging started again.
     - R6, R8, S5
     - 42,787
   * - ``+test=mode_change``
     - Replay requested in mid-traffic with the write, hint and commit ports still offered. Nothing is taken after
       the ``MODE`` write is acknowledged, every line and commit is durable before the first block read, and the
       session's own log is replayed with ``rp_ready`` low in 20% of cycles.
     - R7
     - 9,394
   * - ``+test=hints``
     - In every slice: seven rounds of three hints and then a hint and write of one line, after which
       ``HINTS_LIVE`` must read 3 and the line is read once, whichever queue slot the write takes. 62, 55, 61 and
       48 unclaimed hints in slices 0 to 3 with their reads held for six time-out ticks, the last one naming the
       slice's line with tag zero, which must not expire before they have aged and must all expire within the bound
       after. 57 hinted lines and a waiting write with their reads held, then ``HINT_DISCARD``, the reads released,
       the 57 lines written home and written again, so every record must use the new home copy. Then a hint alone
       (live, then expired after ``HINT_TIMEOUT`` and counted), the same line written later, writes without hints on
       one and two lanes, 70 unclaimed hints in one slice, ``HINT_DISCARD`` with five hinted lines and one claimed,
       and ``HINTS_EXPIRED`` cleared by a write. Then twice, at a different depth of the tag array in each slice
       (45, 3, 31 and 62 entries held, then 52, 17, 8 and 38): six writes alone through the next entry, written home
       and written again, a hint that joins a write waiting for its line and must stay after the read, a line
       hinted 2 to 17 times whose write must take every hint without a line read, and a discard of the filled
       entries, after which every line written home is fetched once more. Media credits are granted in 60% of
       cycles.
     - R14, S4
     - 29,141
   * - ``+test=log_full``
     - Slice 0 with 9 blocks, whose last index has its low three bits clear, and about 12 blocks of records. It must
       stall with 8 blocks written, hold the write port low, set ``SLICE_STATUS`` bit 3, and resume each time
       software retires durable blocks by advancing ``OLDEST``. Beat credits are held for the first 400 cycles,
       so the packer stops with both output registers full. Then every slice logs just over four blocks of lines in
       a region of 12 blocks whose media block numbers run past 0xFFFFFFFF (``LOG_BASE`` of 0xFFFFFFFF,
       0xFFFFFFFE, 0xFFFFFFF6 and 0xFFFFFFF5 from ``TAIL`` 9, 10, 8 and 8), so the six blocks that it writes pass
       both the carry into line address bit 34 and the wrap from block 11 to 0. Each block must be written at line
       address 4 x (``LOG_BASE`` + b) and nowhere else, and the blocks are then replayed. ``+test=block_carry``
       runs this part alone.
     - S5, block addresses
     - 9,526
   * - ``+test=registers``
     - Reset values of every register, undecoded addresses, writes to read-only registers, writes in idle, writes
       refused while logging, ``MODE`` of 3 and logging with a region of one block, ``OPEN_TXNS`` and ``STATUS``,
       ``PROTOCOL_ERRORS`` after a line taken during its commit, counters and pointers after the drain.
     - register map
     - 17,177
   * - ``+test=free_entries``
     - The two-free rule of the old-line buffer at exactly three free entries, for each of the 31 nodes of the
       buffer's counting tree at levels 2 to 6: the first entry of the node's left half and the first two of its right
       half are free and every other entry is busy, built from empty with ``HINT_TIMEOUT`` at 600 by hints of lines
       whose reads the media holds, hints of plain lines for the three, which then expire alone, and for entry 63 a
       write that misses with its read held and a hint that joins it. A write that misses then takes the lowest free
       entry and a hint of a new line is taken in the next cycle, with the write in an even and then in an odd cycle,
       so that in one of the two the hint acts in the cycle after the allocation. Two entries are still free, so each
       such hint must take an entry: ``HINTS_EXPIRED`` must count exactly the time-outs (checked after each level),
       and ``HINTS_LIVE`` must be 0. In a probe of the buffer's signals (scratch, not kept) the hint acted in the
       cycle after the allocation at three free entries for every node in every slice.
     - old-line buffer entry counting
     - 64,933
   * - ``+test=murphi``
     - The counterexamples in ``tests/cases/murphi_*.txt`` replayed at the ports, then the whole log through replay.
       ``murphi_two_hints_one_write`` is not a case of this test, and ``+test=hint_retire`` makes its events in
       every slice. ``+case=NAME`` runs one case alone.
     - R3, R4, R7, S1, S4
     - 23,090
   * - ``+test=hint_retire``
     - In every slice two hints of one line (both lanes of one beat in slice 1, three hints in slice 3), looked up
       and filled, then the first write of the line, in slice 2 taken in the same cycle as the second hint. Once the
       write is committed, software advances ``OLDEST`` past its block and writes the line home with no discard. The
       second write (behind a hint of its own in slice 1) must be encoded against the new home copy, ``HINTS_LIVE``
       must read 0, and the log from ``OLDEST`` is replayed against the new copies.
     - hint retirement
     - 5,615
   * - ``+test=record_start``
     - ``RECORD_START`` (offset 0x0F) read-only, 0x10 and 0x3F undecoded. In every slice records straddle every block
       boundary but one, which a record ends exactly, at block 2 or 3 of the session. ``RECORD_START`` must follow a
       write of ``TAIL`` in idle, give the first block when logging starts and after records across a boundary, the
       block after the exact end from then on (read also while later records are encoded), and the tail's block
       after the commit's close and in idle. With ``OLDEST`` and ``REPLAY_START`` at the block after the exact end,
       the replay to ``TAIL`` must give exactly the lines whose records start there or later, in log order.
     - replay start
     - 8,035
   * - ``+test=core_reset_outputs``
     - Core reset pulses of 50 to 350 ps between two ``clk`` edges: six in traffic with write and hint beats offered
       at the next edge, one with a commit request whose ready would be computed at that edge, one on the edge
       before an empty commit's acknowledgement, and two in mid-replay with ``rp_valid`` high. ``wr_ready``,
       ``wr_hint_ready``, ``cm_req_ready``, ``cm_ack_valid`` and ``rp_valid`` must be low at every edge of the
       reset, the first included. Logging resumes after each, and the whole log of the last session is replayed.
     - R6, resets
     - 21,275
   * - ``+test=register_reset_outputs``
     - Register reset pulses of 0.2 to 4.2 ns between two ``reg_clk`` edges, with traffic running: just after
       ``reg_ack`` rose (three reads, a read of an undecoded address and a write), while a request waits, and after
       the request fell with ``reg_ack`` high. The requester samples its reset only on its clock edges and holds
       its request over the pulse. ``reg_ack`` and ``reg_error`` must be low at the first ``reg_clk`` edge that sees
       the reset, and every access must then complete with the right data, error and effect.
     - R6, resets
     - 3,811
   * - ``+test=power_up_reset``
     - Run with ``+verilator+rand+reset+2 +verilator+seed+3``, so every register starts at a random value. The first
       ``rst_n`` pulse falls and rises before the first ``clk`` edge, and the ``medN_reset`` check needs eight edges
       of core reset. Logging then runs. It must be the first test of its run.
     - S5
     - 2,457
   * - ``+test=replay_exit``
     - Preloaded logs of about 20 blocks a slice. Twice, after 40 to 59 and 95 to 114 beats, ``rp_ready`` is held
       low, ``MODE`` is written to 0 and must read 0x120, and ``rp_ready`` is released. At most 18 beats may follow,
       each the next of its slice's log with the two halves of a line together, and ``MODE`` must read 0 within 300
       cycles. The range is then replayed in full with ``rp_ready`` low in 20% of cycles.
     - replay exit
     - 7,507
   * - ``+test=protocol_errors``
     - An empty commit of T and a line of T taken 1 to 10 cycles after the commit's transfer, one case a
       transaction. ``PROTOCOL_ERRORS`` must count the line exactly when it was taken while the commit was pending,
       including the cycle before the acknowledgement, and not in the acknowledgement's own cycle, which one case
       must hit. The line then belongs to T's next commit.
     - protocol errors
     - 3,745
   * - ``+test=rate_mixes``
     - The workload's lanes and transactions with hints 48 lines ahead of their writes (each window's first write
       waits for its lead), a fifth of the lines written again as in the workload, line reads answered and
       write-done sent 8 cycles after the request or the block's last beat, 64 request and beat credits, and a log
       region of 4,096 blocks. Three mixes back to back, each line's length drawn on its own: a fifth ten-word
       records and the rest all-zero deltas (28.8 bytes on average), then 2 to 10 words weighted 9, 7, 5, 3, 2, 1, 1,
       1 and 1 (four words on average), then 2 to 6 words (four words on average) with a commit every 1,024 beats,
       whose closes must not leave a packer behind. Each is measured over 6,000 cycles after 400 beats, printed as
       ``FIGURE ten_word_lines_per_cycle``, ``FIGURE two_to_ten_lines_per_cycle`` and ``FIGURE
       closes_lines_per_cycle``, and each must be at least 1.98. The frozen build has no raw record, and a raw record
       would be as long as a ten-word one, so the first mix stands for the raw one as well.
     - throughput
     - 21,753
   * - ``+test=rewrite_rate``
     - Four-word records while 5% and then 20% of each slice's lines repeat one of that slice's lines written 4 to 40
       of its lines before, every line hinted ahead. Two windows run at the settings of ``+test=rate_mixes``, two at
       the interface's bounds (hints 56 beats ahead, a line read's last beat 47 cycles after its request, write-done
       11 cycles after a block's last beat). In the bound windows a checkpointing host advances ``OLDEST`` in every
       slice every 500 cycles to the latest block that begins with a record header at least 40 blocks behind the
       tail. Each window is 4,000 cycles after 400 beats and must reach 1.98 lines a cycle. ``HINTS_EXPIRED`` must stay
       0, and the last 12 blocks of each slice's log are replayed.
     - lines written again, throughput
     - 26,583
   * - ``+test=rewrite_often``
     - Four-word records at the interface's bounds while every fourth line of each slice is one of two lines of that
       slice, so each of the eight is written every eighth line of its slice and its next hint is always taken
       before its latest write. A checkpointing host advances ``OLDEST`` in every slice every 500 cycles to the
       latest block that begins with a record header at least 40 blocks behind the tail in the first window and at
       least 64 in the second. Each window is 4,000 cycles after 400 beats, in which every slice's tail must pass
       more than 64 blocks, and must reach 1.98 lines a cycle (``FIGURE rewrite_often_40_lines_per_cycle`` and
       ``FIGURE rewrite_often_64_lines_per_cycle``). Each of the eight lines must be read from the media once, and
       ``HINTS_EXPIRED`` must stay 0.
     - lines written again and again, served entries and ``OLDEST``, throughput
     - 11,671
   * - ``+test=oldest_epochs``
     - In each slice an entry that one write has read keeps a hint for a second write of its line. ``OLDEST`` is then
       written at least 16 blocks before that write's record (slice 0), past it at fewer than 64 blocks behind the
       tail (slice 1) and at 64 or more (slice 2), and with its present value (slice 3). The second write must read
       the buffered line where the entry is kept and, after a home write, fetch the new home copy where it is
       dropped, checked through line reads, ``HINTS_LIVE``, ``HINTS_EXPIRED``, the record and a replay from
       ``OLDEST``.
     - served entries and ``OLDEST``
     - 13,910
   * - ``+test=oldest_latest``
     - In slices 0 and 1 a line is hinted three times, and two writes read it, the second 70 blocks (more than four
       epochs) after the first, which leaves one hint for a third write. In slice 0 ``OLDEST`` is then written past
       the first write's record and at least 16 blocks before the second's, fewer than 64 blocks behind the tail:
       the line must be kept and the third write must read it (one line read). In slice 1 ``OLDEST`` is written past
       the second write's record: the line must be dropped, and after a home write the third write must fetch the
       new home copy (two line reads). Checked through line reads, ``HINTS_LIVE``, ``HINTS_EXPIRED``, the records
       and a replay from ``OLDEST``.
     - served entries and ``OLDEST``, lines written again and again
     - 10,065
   * - ``+test=served_entries``
     - Every entry of every slice's buffer as a served entry: 63 entries served through hints, and entry 63 reached
       by a write that misses while its fill is held, with a hint joining after a write of ``OLDEST`` has freed the
       others. Writes of ``OLDEST`` must keep or drop the entries as their reads are dated, in kept, dated,
       undated and split-epoch rounds, checked through line reads, ``HINTS_LIVE``, ``HINTS_EXPIRED``, the records
       and a replay from ``OLDEST``.
     - served entries and ``OLDEST``
     - 50,527

Every run ends with the drain: all transactions committed, every record durable, and ``LINES_LOGGED``,
``WORDS_LOGGED``, ``DURABLE``, ``TAIL``, ``OPEN_TXNS`` and ``PROTOCOL_ERRORS`` as predicted. The cycle counts are
those of each test run alone with seed 1 on the RTL and bench of commit ``db4df12``, every one of which passes.

``design.json`` and ``designs/rlog_slice.json`` give the sign-off command these twelve runs. Run one after another
from the build of ``scripts/bench_runs.sh`` under Results, beside a detailed routing on eight threads (load 11 on 15
cores), they took 37.6 s together, 6.8 s of it in ``registers,free_entries``, against the sign-off command's
guidance of 40 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Tests
   * - ``+test=workload``
     - workload
   * - ``+test=same_line,hint_retire,oldest_epochs,oldest_latest``
     - same_line, hint_retire, oldest_epochs, oldest_latest
   * - ``+test=commit,protocol_errors``
     - commit, protocol_errors
   * - ``+test=light_commit,reorder``
     - light_commit, reorder
   * - ``+test=replay,record_start``
     - replay, record_start
   * - ``+test=resets,core_reset_outputs,register_reset_outputs``
     - resets, core_reset_outputs, register_reset_outputs
   * - ``+test=mode_change,replay_exit``
     - mode_change, replay_exit
   * - ``+test=rewrite_often,served_entries,hints``
     - rewrite_often, served_entries, hints (rewrite_often first, since its check of the media model's longest
       answers counts from the session's start)
   * - ``+test=rewrite_rate,log_full,rate_mixes``
     - rewrite_rate, log_full, rate_mixes (rewrite_rate first, since its check of the media model's longest answers
       counts from the session's start)
   * - ``+test=registers,free_entries``
     - registers, free_entries
   * - ``+test=murphi``
     - murphi
   * - ``+test=power_up_reset +verilator+rand+reset+2 +verilator+seed+3``
     - power_up_reset

The second pulse of the last ``+test=resets`` cases spans an edge. A second pulse between two edges there would
show only through the synchronizer's asynchronous clear. In the netlist that the sign-off mutant check
simulates, that clear comes through an assign, and Verilator 5.046 drops the edge, so the bench would fail there
with no mutant on.

Counterexamples
~~~~~~~~~~~~~~~

Each case is reproduced as an order of events at the ports. The outcome of the old-line buffer cases depends on the
cycle in which events meet inside the slice, so a case can pass in the full run and fail alone, or the reverse. The
fill timing of the models becomes held and released read answers on the media channel. "Occupy 62" becomes 62 hints
whose answers are held. "Retire" becomes a commit that is acknowledged, and a home write becomes a new home copy in
the media model. The results are those of ``+test=murphi`` and of each case run alone with ``+case=NAME``.

.. list-table::
   :header-rows: 1

   * - Case
     - Checked
     - Result
   * - ``same_line_hwhw``, ``same_line_hhww``, ``both_lanes``
     - Records against the home copy, two line reads in each (the first write takes every hint and frees the
       entry, so the second fetches the line again)
     - pass
   * - ``no_writeback``
     - One line read for two writes and a following hint, the hint 1 to 4 cycles after the writes from either
       clock phase
     - pass in the run, watchdog alone (see Known weaknesses)
   * - ``write_before_hint``, ``discard_after_hint``
     - After the software rule (``HINTS_LIVE`` 0 before a home write) the next write fetches the new home copy
     - pass, and ``HINTS_LIVE`` reads 0 before the home write without a second discard
   * - ``discard_unfilled``, ``reserve_join``
     - The write that takes the last entry gets a correct record, ``HINTS_EXPIRED`` after the discard
     - pass
   * - ``reserve_hint_alloc``
     - One line read of B: the hint may not take the entry kept for demand fetches
     - pass
   * - ``fill_back_to_back``
     - Two answers released together, one read of A
     - pass
   * - ``flush_until_durable``, ``marker_behind_lines``, ``marker_every_slice``
     - Acknowledge within 100 cycles, marker behind its lines, marker for a line already durable
     - pass
   * - ``late_line``
     - ``PROTOCOL_ERRORS`` counts a line taken after an empty commit exactly when it was taken before the
       acknowledgement, and the line goes to the next commit
     - pass, the line taken before the acknowledgement
   * - ``reorder_straddle``, ``report_in_log_order``
     - No acknowledge while the earlier block is held
     - pass
   * - ``mode_flush``, ``mode_line_in_ingress``, ``mode_line_on_spine``, ``mode_open_txn``, ``mode_hint_in_flight``
     - Switch within 100 cycles, drained before the first block read, all four slices starting replay in the same
       cycle, nothing taken outside logging, transaction open through replay
     - pass
   * - ``two_hints_one_write``
     - Not a case of ``+test=murphi``. ``+test=hint_retire`` makes two hints, a write, its retirement, a home write
       and a second write of one line in every slice.
     - pass (``hint_retire``)

Results on the RTL
------------------

``scripts/bench_runs.sh --expect pass rtl . OUT_DIR`` with the twelve runs of ``design.json`` as its tests and
``BENCH_JOBS=4`` ends in ``BENCH RUNS: all 12 pass`` on the RTL of commit ``048748e`` and the bench of ``36cb505``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figures
   * - ``workload``
     - pass
     - 1.9991 lines a cycle
   * - ``same_line,hint_retire,oldest_epochs,oldest_latest``
     - pass
     - 34,702 cycles
   * - ``commit,protocol_errors``
     - pass
     - Commit alone acknowledged 9 to 11 cycles after its last write-done, four together 10 and 11. The empty commit
       is acknowledged 3 cycles after it is taken, so lines 1 and 2 cycles after it count as protocol errors and the
       line 3 cycles after it does not.
   * - ``light_commit,reorder``
     - pass
     - Longest light commit 55 cycles
   * - ``replay,record_start``
     - pass
     - 20,274 cycles
   * - ``resets,core_reset_outputs,register_reset_outputs``
     - pass
     - 67,617 cycles
   * - ``mode_change,replay_exit``
     - pass
     - 14 beats after the release, and ``MODE`` reads 0 within 74 cycles of it
   * - ``rewrite_often,served_entries,hints``
     - pass
     - ``rewrite_often`` 2.0000 and 2.0000 lines a cycle, each of its eight lines read once; 91,225 cycles
   * - ``rewrite_rate,log_full,rate_mixes``
     - pass
     - ``rewrite_rate`` 2.0000 in all four windows; rate mixes 2.0000, 2.0000 and 1.9920 lines a cycle
   * - ``registers,free_entries``
     - pass
     - 82,094 cycles
   * - ``murphi``
     - pass
     - 22,804 cycles
   * - ``power_up_reset +verilator+rand+reset+2 +verilator+seed+3``
     - pass
     - 2,457 cycles

A copy of the RTL whose ``rlog_top`` ties bit 34 of every ``med*_out_addr`` to zero fails ``test=log_full`` and
``test=block_carry`` at the first block write above media block 0xFFFFFFFF. That is slice 0's block 9 (media block
0x100000008), which reaches the channel at line address 0x20 and is reported as ``slice 0 wrote block 0000000020
outside its log region``.

The sign-off command ran the bench, mutant and coverage checks at both levels at commit ``36cb505`` (RTL of
``048748e``), as ``signoff run signoff/rlog_slice.toml --only lock,design,bench,coverage,mutants -j 3 --out
build/signoff/fn-slice-m6`` and the same with ``signoff/rlog_top.toml`` and ``--out build/signoff/fn-top-m6`` (runs
``fn-slice-m6`` and ``fn-top-m6``).

.. list-table::
   :header-rows: 1

   * - Check
     - ``rlog_slice``
     - ``rlog_top``
   * - Bench
     - 12 runs pass
     - 12 runs pass
   * - Mutants, all
     - 29 of 30 caught (1 more proved equivalent), 85% needed
     - 27 of 30 caught, 85% needed
   * - Mutants, control
     - 18 of 20 caught (2 more proved equivalent), 70% needed
     - 19 of 20 caught, 70% needed
   * - Lines covered
     - 98.8%, 90% needed
     - 98.9%, 90% needed
   * - Branches covered
     - 98.0%, 90% needed
     - 98.2%, 90% needed

The mutant draws and coverage figures are those of runs ``fn-slice-m4`` and ``fn-top-m4`` as well; only the top's
survivors changed in between (run ``fn-top-m5``: 26 of 30).

Four-state simulation
---------------------

``scripts/four_state_sim.sh [RTL_DIR]`` converts the RTL with Yosys (``read_slang``, ``proc``, ``write_verilog
-noexpr``) and simulates it in Icarus with Yosys' cell library, whose multiplexers pass an unknown select on as
unknown. All valids are held low and every data and address input is unknown. From the fourth cycle of each domain's
reset to 400 ns after release, every control output (``wr_ready``, ``wr_hint_ready``, ``cm_req_ready``,
``cm_ack_valid``, ``cm_ack_mask``, ``rp_valid``, ``reg_ack``, and ``medN_req_valid``, ``medN_out_valid``,
``medN_in_credit``, ``medN_done_credit`` and ``medN_reset``) must be 0 or 1. It takes about two minutes, most of
it in Icarus' compile.

.. list-table::
   :header-rows: 1

   * - Input (commit ``db4df12``)
     - Result
   * - ``rtl``
     - ``FOUR STATE PASS: no unknown control output in 480 cycles``
   * - A copy of ``rtl`` with the reset of ``wr_ready`` removed from ``write_ingress``
     - ``FOUR STATE FAIL: 1 cycles with an unknown control output``, exit status 1. The top gates ``wr_ready`` with
       the core reset, so the unknown shows only in the first cycle after the core leaves reset (cycle 52).

Scan shift simulation
---------------------

``make scan-shift-slice`` writes the netlist of a placed slice database, traces each chain from its scan input to its
scan output, and compares every chain's length with the stitch log. It also checks that every scan flop lies in
exactly one chain and that no synchronizer first stage or reset synchronizer flop is in a chain. The netlist is then
simulated in Verilator with cell models that Yosys builds from the typical Liberty. After a reset, ``scan_en`` is held
at 1 and each chain shifts a pattern of 416 bits (256 random bits, a walking one, a walking zero and a slow toggle).
The check passes when every ``scan_out`` returns its pattern delayed by exactly the chain's length, with the inversion
parity traced from the netlist: each ``SDFH`` inverts once, so a chain of odd length inverts. A run takes about four
minutes, most of it the Verilator build.

.. list-table:: Slice chains (databases ``3_place`` and ``4_cts`` of run ``slice-r1``)
   :header-rows: 1

   * - Chain
     - Flops
     - Output
   * - 0
     - 4,469
     - inverted
   * - 1 to 3
     - 4,470 each
     - not inverted

The bench samples ``scan_out`` on the falling edge through ``sample_scan_out`` (``scripts/scan_shift/scan_strobe.svh``),
whose assertion stops the run when ``scan_en`` is not 1. That is the rule that makes the top's functional-mode
exception on ``scan_out`` safe, since a tester that strobed outside the shift mode would read a value that is neither
defined nor timed. ``make scan-strobe-selftest`` runs the assertion in Icarus on two small testers of
``tests/cases/scan_strobe_cases.sv``: one that raises ``scan_en`` before its first strobe passes, and one that strobes
a cycle before raising it stops with ``SCAN STROBE FAIL``.

``make scan-shift-selftest`` cuts the scan input of one flop and swaps two in another chain, and passes only when the
trace and the simulation fail with exactly those four messages. ``make scan-shift-top`` simulates the top's own
chains with the four slices as the slice netlist. It has run only on a netlist made for the test, not on a placed top.
The simulation is zero-delay and two-state, so it says nothing about shift timing or hold, a floating scan input reads
as 0, and capture cycles and ATPG coverage are not covered.

Questions for the specification
-------------------------------

* The slice's latency from write-done to its durable report. Neither the interface nor the specification gives it,
  and the bench bounds it at 5 cycles (see Bounds).

Known mutant survivors
----------------------

The slice-level mutant check draws each mutant in the ``rlog_slice`` module, so all four slice instances carry it.
These are the survivors of the draws at commit ``61602c5`` whose lines are still in the RTL, with the reason argued
on the present RTL. The draws on the frozen RTL of commit ``048748e`` with the bench of ``36cb505`` (runs
``fn-slice-m6`` and ``fn-top-m6``) left no other survivor. The top's draw with the bench of ``190e584`` (run
``fn-top-m5``) also left survivor 30, a left child's 'at least one' stuck at 0 in its parent's 'at least three'
term of ``oldline_buffer``'s free-entry tree, which ``+test=free_entries`` now kills; and a draw on the RTL of
``1ab6aa1`` before ``+test=served_entries`` left seven in the per-entry served logic, which that test kills. The
survivors below change nothing at the top's ports in a run of reasonable length, or nothing that the documents
define.

.. list-table::
   :header-rows: 1

   * - Place
     - Why it survives
   * - ``media_port.sv``, ``in_owed + in_asked`` bit 7 stuck at 0
     - Only matters with 126 or more inbound beats owed. The slice grants one a cycle from the cycle after each
       request, hints ask at most two beats every second cycle, and a demand fetch waits for its own beats, which
       queue behind every owed credit. The owed count grows by about two per fetch latency, and 64 entries with
       the two-free rule cap the reads in flight, so the count stays far below 126 in any run the bench can make.
   * - ``clock_gate.sv``, ``clk`` inverted at one tag register's gate in ``oldline_buffer``
     - The tag register then loads the same action address half a cycle early, on the falling edge of its
       allocation cycle. The entry is not busy in that cycle and so matches nothing, and from the next edge on the
       stored tag is the one a correct gate gives. Only timing analysis sees the half-cycle path.
   * - ``oldline_buffer.sv``, one entry's ``alloc_onehot`` stuck at 0 as the condition of its allocation branch, in
       the logic of ``served_epoch`` alone (drawn in ``eco/design.json``'s configuration, run ``fn-slice-eco-m1``)
     - Equivalent. ``served_epoch`` is read only while ``served`` is set, and every read of the entry, the one that
       sets ``served`` included, writes ``served_epoch`` at the same edge. The mutant can only let a read write
       ``served_epoch`` in the entry's allocation cycle, when the entry is free and no read can select it, and any
       value it leaves is overwritten before ``served`` is set.
   * - ``staging_banks.sv``, bit 1 of lane 0's ``lane_skew`` stuck at 1 in the ``lane_first_entry`` add
     - Equivalent. Lane 0's skew is ``-position[1:0]`` modulo 4, and only the carry out of ``position[1:0] + skew``
       is used, which is 1 exactly when ``position[1:0]`` is not 0. Setting bit 1 of the skew changes the sum only
       for ``position[1:0]`` of 0 (0 + 2) and 3 (3 + 3), and the carry is the same in both.
   * - ``block_packer.sv``, ``row_distance`` bit 7 stuck at 0 in ``row_distance_next``
     - Changes ``next_row_written`` only at a row distance of 128, 129, 384 or 385 rows. The rows between the read
       position and the written position hold records that are not yet durable, at most ``RECORDS_IN_FLIGHT`` of
       them, and at most one closed block of pad, so at the default of 32 the distance is at most 32 x 11 + 31
       words, under 96 rows. Behind the read position it is at most 8 rows. Neither range reaches bit 7.
   * - ``tail_allocator.sv``, bit 28 of the tail block sequence inverted on a transfer without a carry
     - Equivalent. Bits 31:8 of ``tail_seq`` reach only the upper bits of ``record_position``, ``close_position``
       and ``written_position``, and their users read bits 12:0 alone (bank row and lane, packer distances, close
       offset). ``TAIL`` and ``DURABLE`` are counted separately.
   * - ``rlog_slice.sv``, lost reset of ``sp_log_ready``
     - ``sp_log_ready`` then holds the old ``LOG_BLOCKS`` test for the first cycle of the slice's reset. The stale
       flag leaves the slice after edge 3 of the core reset and reaches the top's return registers by edge 5, while
       they are in reset up to edge 8 at least, so the top never sees it.
   * - ``slice_link.sv``, lost reset of ``sp_dur_valid``
     - ``sp_dur_valid`` then takes the allocator's report request of the slice's first reset cycle, which still
       comes from the state before the reset. Like the flag above, that report reaches the top's return registers
       by edge 5 and is dropped there.
   * - ``tail_allocator.sv``, ``run_count != RUN_LIMIT - 1`` stuck at 1
     - Removes the limit of eight records per durable report. The sign-off runs retire 20 to 24 records of one
       transaction back to back in each slice (``workload``, ``log_full,rate_mixes``), and with this mutant those
       runs are reported as one count. An acknowledgement still waits for the last record of the run, which is
       reported in the same cycle either way, and a scratch build of the mutant gave the same acknowledgements,
       cycle and mask, in all twelve runs. Only a run of 64 records, twice the record table, would wrap the count.
       The pin check of ``make ci-durable-reports`` catches it in ``+test=workload``.
   * - ``replay_merge.sv``, ``full || taken`` stuck at 1 in ``output_enable`` (top, spine merge)
     - Equivalent at the ports. The output register then also loads when nothing is waiting, but only in a cycle
       whose ``out_valid`` falls to 0, so the beat it takes is never presented; the next beat to arrive loads it
       again before ``out_valid`` rises. The interface defines ``rp_*`` only while ``rp_valid`` is high. It costs
       switching power alone, which no functional test observes.

Not covered
-----------

* Any run of the testbench on a netlist, and the scan shift on a final database or a placed top.
* A core reset during replay other than the two pulses of ``+test=core_reset_outputs``, and a write to ``MODE``
  while a change is pending.
* Out-of-range ``HINT_TIMEOUT`` and ``FLUSH_TIMEOUT`` values, which the interface does not rule on.
* A commit taken in the same cycle as a line of any transaction, since the bench never offers the two together.
* Wrap of the 24-bit sequence number and of the 32-bit block sequence.
* The order of markers of different commits within a slice.
* ``RECORDS_IN_FLIGHT`` other than its default.
* The handshake outputs between the fall of ``rst_n`` or ``reg_rst_n`` and the next edge of its clock, where the
  bench does not sample them.
* Code that no run reached in the coverage checks on the RTL of commit ``f606b1d`` (runs ``fn-slice-m3`` and
  ``fn-top-m3``: 98.9% of lines and 98.1% of branches at the slice, 99.0% and 98.3% at the top): the decoder's upper
  block-count borrow (ranges of 65,536 blocks or more), its checks for a payload that runs out or a length that
  disagrees only at the last delta word, a beat arriving for the word at the read pointer, one arm of its output's
  wait for a lookup, ``rp_ready`` low while the low half of a line is offered, the default arm of its output
  state machine, saturation of ``HINTS_EXPIRED``, ``PROTOCOL_ERRORS`` and the flush quiet counter, the staging
  banks' write count for a partial group, and the ingress's default arm of the sequence step.

Known weaknesses
----------------

* The sign-off list runs each rate test with one seed. The workload's media model sends write-done up to 16 cycles
  after a block's last beat, while the interface promises the rate only for write-done within 12 cycles, so the
  check asks more than the interface does.
* The rate at the interface's media latencies is measured only by scratch runs outside the bench (run
  ``rate-latency-2``), on the RTL of commit ``f606b1d``. A copy of the bench answered every line read and sent every write-done after a fixed delay,
  counted as the interface counts it (request to the answer's last beat, last block beat to write-done). With reads
  at 48 cycles and write-dones at 12, and again at 50 and 13, the workload's mix and records of 16, 24 or 32 bytes
  alone each gave 1.9991 lines a cycle. With reads at 50, the workload held 1.9991 with write-dones up to 28 cycles
  and gave 1.7636 at 42, and 32-byte records alone gave 1.8791 at 42. The three mixes of ``+test=rate_mixes`` gave 1.1197, 1.1197 and 1.1163 at reads
  of 50 cycles, because that test hints only 24 beats ahead, and 1.9997, 1.9997 and 1.9917 with hints 56 beats
  ahead as the interface assumes. The bench's own runs keep reads short, so no check of the sign-off list holds the
  rate at the longest latencies that the interface allows.
* The bench sees the core reset only through ``medN_reset`` and the closed ports, and accepts a release from the
  later of edge 8 and the second edge with ``rst_n`` high after the last fall up to the 10th such edge (see "Core
  reset and ``medN_reset``"). A release two edges after a long pulse, or a count that does not start again for a
  pulse during a reset, therefore passes, and no check holds the release to the eighth edge with ``rst_n`` high.
  That the reset lasts at least eight edges under any skew of the synchronizer's flops is shown by the reset stretch
  proof (own checks document, core reset stretch), not by the bench.
* A pulse between two edges while the core is still in reset is not made (see Runs), so the synchronizer's
  asynchronous clear by such a pulse is not seen in simulation. The reset stretch proof makes such pulses.
* ``reg_ack`` is checked against a core reset only from the reset's third ``reg_clk`` cycle, to allow for an
  acknowledge already in its synchronizer. A reset of eight ``clk`` edges is shorter than that, so the check does
  not act on the short resets.
* The reset output tests check the handshake outputs at clock edges only, and ``cm_ack_mask`` is not among them
  (``cm_ack_valid`` is). ``reg_rdata`` and the media port's valids and credits are not checked at the first edge,
  and the pulses land at fixed offsets from the edge. The acknowledge case places its pulse from the latency of an
  empty commit measured just before it. Skew between the flops of the reset synchronizer is made by no run, and only
  the reset stretch proof covers it.
* Only ``power_up_reset`` runs from random initial values in the sign-off list, with Verilator's seed 3, and its
  start state comes from that seed rather than from a state that the bench sets. At commit ``61602c5`` the twelve
  runs of the list then in use passed from random starts (built with ``--x-initial unique`` in
  ``build/h_bench2/randinit`` and run with ``+verilator+seed+N +verilator+rand+reset+2`` for N from 1 to 3, and with
  ``+verilator+seed+1`` alone). The present list has not been run that way.
* Verilator evaluates both arms of a conditional wider than 64 bits, and reading a missing key of an associative
  array adds an entry with the array's default value, which random initialization fills with random bits (all ones
  with ``+verilator+rand+reset+1``). The media model's block read and ``expect_replay`` therefore read their stores
  through an if/else, so a block never written reads as zeros. At commit ``61602c5``, with the media model's read
  written as ``store.exists(a) ? store[a] : '0``, ``test=mode_change`` reported a malformed record in slice 2's own
  log from random starts with seeds 1 to 3.
* ``no_writeback`` gives its writes hint number 0 where it means no hint (the eighth argument of ``push_write``). In
  ``+test=murphi`` hint 0 was taken long before, but run alone (``+case=no_writeback``) hint 0 is the case's own
  hint, which waits for the writes, so neither is offered and the run stops at the watchdog after 150,000 cycles.
* The scoreboard accepts any of three numberings of the sequence counter (see Reference model and scoreboard), so a
  design that numbered lines alone, or only the commits that write markers, would pass.
* The acknowledge check expects an acknowledgement to wait for every line of its transaction taken more than three
  cycles before it. A line that the ingress holds while its slice's line queue is full is not waited for (interface
  document, commit port), and a scratch run that took such a protocol error behind a full queue failed the check on
  a correct acknowledgement. No run of the bench makes one.
* The check of hints after a replay holds only while every record's lookup comes within ``HINT_TIMEOUT`` of its
  hint. A scratch replay at commit ``a73d758`` with ``HINT_TIMEOUT`` at 16 and ``rp_ready`` low in 96% of cycles
  let 35 to 43 hints a slice expire, each counted in ``HINTS_EXPIRED`` and its line fetched again, and every replay
  beat was correct. No run replays under a short ``HINT_TIMEOUT``.
* No run checks when a mode change drops filled hinted entries. The specification drops them when the change starts,
  and in a scratch run at commit ``a73d758`` the RTL dropped them when the slices switched mode, 4 cycles after the
  engine's mode changed.
* The rate holds when a write of ``OLDEST`` lies far enough behind the tail. An entry is dated by the epoch of 16
  tail blocks in which the latest write read it, so a new ``OLDEST`` that passes the start of that epoch drops it
  even when the write's record lies after the new value. In scratch copies of ``+test=rewrite_rate`` on the RTL of
  commit ``048748e`` whose host advanced ``OLDEST`` to the latest header block at least 2 blocks behind the tail, the
  bound windows with 5% and a fifth of the lines written again gave 1.7190 and 1.0490 lines a cycle with a write of
  ``OLDEST`` every 500 cycles, and 1.8990 and 1.7285 with one every 2,000 cycles; at least 12 blocks behind, every
  500 cycles, 1.9515 and 1.7255; at least 24 blocks, 2.0000 and 2.0000, as at 40 (the test's own setting). Records
  lie within about 5 blocks of the tail while their lines can be written again, so a host that retires that close
  to the tail costs demand fetches in any design.
* Only ``+test=rewrite_rate``, ``+test=rewrite_often``, ``+test=oldest_epochs``, ``+test=oldest_latest``,
  ``+test=served_entries`` and ``+test=hint_retire`` write ``OLDEST`` while lines are kept for a later write.
  Replay hints one record at a time, so no run replays with an entry kept for a later record.
* When both lanes of a hint beat name one slice, lane 1 reaches the slice a cycle after lane 0 and counts as taken
  then (interface document, Requests that meet). No test takes a write of lane 1's line in the beat's own cycle.
  A scratch test at commit ``e9b1556`` did so with the line hinted before, and with a home write after the write's
  record was retired, which the rule now forbids, the next write read the old copy.
* Verilator 5.046 compiled ``match_record`` so that the commit's latest durable report was lost, which only ever
  brought an acknowledgement deadline forward. It showed as ``transaction 3 durable in cycle 35793 but not
  acknowledged by cycle 35805`` in ``+test=hints,served_entries``. The update now sits in each branch
  (``note_report``), and that order passes. The bench has no check that the generated code keeps such reads, so a
  similar fault elsewhere would show only as a false failure or a weaker check.
* ``hint_retire`` checks the second write's record, its replay and ``HINTS_LIVE``, not the number of line reads.
  Only slice 2 takes a hint in the same cycle as the write, and no hint is taken between the two writes, which
  the next write would retire.
* ``record_start`` reads ``RECORD_START`` at quiet points, where the expected block is exact, and once while records
  are still being encoded. It does not make a close by ``FLUSH_TIMEOUT``, a log that wraps, or a read during replay,
  and its set of blocks that begin with a header comes from the bench's own parser. Replay from a block that begins
  inside a record, which the software rule forbids, is not made.
* ``replay_exit`` bounds the beats after ``MODE`` leaves replay from above and checks that no line is split. It does
  not count how many beats the stop should leave, and sees a block read that is absorbed only through ``MODE``
  reaching 0 and a clean second replay. The exit is made only with ``rp_ready`` held low.
* ``protocol_errors`` uses single-lane lines and empty commits. A line in the acknowledgement's own cycle is made
  from the empty commit's latency, so a commit with markers is not tried there.
* Each run uses one seed. On the RTL of commit ``f606b1d`` the workload gives 1.9991 for each of seeds 1 to 20, the
  first two mixes 1.9997 and the closes mix 1.9917 for each of seeds 1 to 5. On the RTL of commit ``e1240f9``, whose
  packer could stay behind the staging write head once it had lost it, the workload gave 1.9518 to 1.9991 over
  seeds 1 to 20. The mixes run with one set of media delays and hints 48 lines ahead, and in the frozen build only.
* The rate falls when commits come often, and no check asks for it. Scratch copies of the closes mix with a commit
  every 256 beats gave 1.9677 lines a cycle, and with a commit after every 64 beats 1.8817, on the RTL of commit
  ``f606b1d`` (1.9317 and 1.8283 on that of ``e1240f9``). Each commit closes a partial block in every slice, and a
  record that starts the block after a close waits until the staging write buffer is empty. No check looks at the
  packer's distance from the staging write head.

Raw records (ECO build)
-----------------------

The ECO build's testbench is the frozen one with ``eco/raw_record_bench.patch`` applied, and it runs on the RTL with
``eco/raw_record_rtl.patch`` applied, both as copies under ``build/eco_raw/`` (``make eco-raw-sources``). The
frozen ``tb/`` and ``model/`` are unchanged, so the frozen build keeps the bench described above.

Changes to the bench and model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference encoder logs a line raw when its descriptor and kept bytes exceed 64, and can still give the coded
record of any length for logs in the frozen build's format. The reference decoder takes a raw record with length 10,
tags 0xFF and no commit flag, and refuses any other record with the raw flag. The scoreboard compares every record
with the model word for word as before, so the encoder's raw choice and layout are checked on every line of every
run.

Lines that the frozen bench made for 11-word records are now logged raw in 10 words, which moves the log layout
that some runs plan. These existing runs were adapted, with their checks unchanged.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
   * - Line maker
     - Checks the coded length of the line it makes, since an 11-word coded length is logged raw.
   * - ``+test=reorder``, ``+test=block_carry``
     - Count logged words (10 for a raw line). The record that straddles blocks 10 and 11 in ``reorder`` is now raw.
   * - Counterexamples ``reorder_straddle``, ``report_in_log_order``
     - Five records in place of four, because three records of at most 10 words cannot reach past a block
       boundary. The layouts are as before, with the straddling or last record raw.
   * - Replay padding and hint rule
     - Pad records are at most 10 words. A hint is expected after a raw header that passes its checks.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 60 10

   * - Plusargs
     - What it does and checks
     - Cycles
   * - ``+test=raw_workload``
     - The throughput workload with one incompressible line (coded payload of 65 to 72 bytes, a raw record of 80
       bytes) and seven of 16 to 32 bytes in every group of eight per slice, 32 bytes on average.
       ``FIGURE write_lines_per_cycle`` must be at least 1.98.
     - 5,670
   * - ``+test=raw_lengths``
     - In every slice, twice each: eight nonzero words with payloads of 65, 64 and 63 bytes, seven full words, eight
       full words, and seven full words with one byte in the eighth. Each line is first checked against the
       boundary table of the specification (raw flag, length 10, a raw payload equal to the delta). Six raw records
       per slice must be logged, every record at its planned block, and the session is replayed.
     - 6,561
   * - ``+test=raw_straddle``
     - In every slice a raw record at word 31, 30, 25 or 23 of a block (header words in two blocks, payload wholly in
       the next, payload split, last word in the next), a coded record of 64 payload bytes, a 10-word coded record
       at word 27, 24, 30 or 22 of the next block, two raw records in a row, an all-zero delta and a raw record
       that starts a block. Every record must start and end in its planned block, and the session is replayed.
     - 6,583
   * - ``+test=raw_power_loss``
     - Every slice logs a committed transaction with raw records, then an open one that ends with a raw record from
       word 28, 31, 30 or 24 of block b into block b + 1 and two more lines. Once block b is durable the core is
       reset. Block b + 1 must never be written, replay of blocks 0 to b must emit every line before the raw record
       and drop it, with one hint left where both header words were read (slices 0, 2 and 3) and none where only
       the first was (slice 1). Logging then resumes at block b + 1 with raw records, which are replayed.
     - 11,660
   * - ``+test=raw_decode``
     - Preloaded logs that mix raw records, 11-word coded records of the frozen format, coded records and markers,
       with records across blocks, replay in full with ``rp_ready`` low in 20% of cycles. Then a malformed raw
       record in each slice (raw flag on an 11-word coded record, tags 0x7F, raw flag on a marker, length 9) must
       stop its replay with ``SLICE_STATUS`` bit 2 and leave no hint.
     - 8,954
   * - ``+test=raw``
     - ``raw_workload`` and then the four sections above in one session, the run that the sign-off configuration
       uses.
     - 30,032

``eco/design.json`` lists ``+test=raw`` in place of ``+test=workload``, because ``signoff`` takes at most twelve
runs. The raw workload is the same generator with incompressible lines, so its power workload and throughput figure
come from ``+test=raw``, and ``+test=workload`` itself runs in ``make eco-raw-bench``.

Results on the ECO build
~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-raw-bench`` runs every frozen test and the six raw record tests on the patched RTL. On the RTL of commit
``048748e`` and the bench and patches of ``190e584`` it ends in ``BENCH RUNS: all 32 pass``, with 1.9991 lines a
cycle for ``+test=raw`` and for the workload. The ECO bench patch keeps ``record_start``'s records at 10 words or fewer, since an 11-word
coded line is logged raw.
``make eco-raw-bench-frozen-rtl`` runs the six new tests on the frozen RTL, and at commit ``190e584`` all six fail,
the encoder tests at the first raw line (``record differs``) and ``raw_decode`` at its first raw record (``slice 0
reports a malformed record in a well-formed log``). ``make eco-raw-faults`` plants eight faults in the patched RTL,
four in the encoder and four in the decoder, and at commit ``190e584`` ``+test=raw`` fails on each, as the table
gives; the two faults of unchecked raw fields now fail at the check after the replay (``slice 0 after replay:
HINTS_LIVE 1``). The sign-off run at the end of this section was made with the patches of the run record
``runs/eco-raw-bench.rst`` and has not been repeated on the RTL of commit ``048748e``.

.. list-table::
   :header-rows: 1

   * - Fault (``tests/cases/eco_raw_faults``)
     - First failing check in ``+test=raw``
   * - ``raw_at_equal``: a 64-byte payload logged raw
     - ``raw_lengths``: record differs
   * - ``raw_one_late``: a 65-byte payload kept coded
     - ``raw_workload``: record differs
   * - ``header_tags``: raw header with tags 0
     - ``raw_workload``: record differs
   * - ``kept_not_whole``: compactor given the coded kept counts
     - ``raw_workload``: record differs
   * - ``window_offset``: raw expansion starts at offset 0
     - ``raw_lengths``: malformed record reported in a well-formed log
   * - ``raw_reads_descriptors``: a raw record reads a descriptor word
     - ``raw_lengths``: malformed record reported in a well-formed log
   * - ``raw_tags_unchecked``: raw tags not checked
     - ``raw_decode``: one hint left after the malformed record
   * - ``raw_length_unchecked``: raw length not checked
     - ``raw_decode``: one hint left after the malformed record

``make eco-raw-decoder-equiv`` proves with Yosys (``equiv_make``, ``equiv_simple``, ``equiv_induct``) that the
patched decoder equals the one of the patch at ``491928e`` at every register and output bit, since the later patch
only moved the raw case to the register inputs. At commit ``190e584`` it proves all 3,544 ``$equiv`` cells, and it
fails on each of the four planted decoder faults (1, 1, 16 and 16 unproven cells).

``make eco-raw-function`` (``signoff run signoff/rlog_slice_eco.toml --only lock,design,bench,coverage,mutants``,
here at ``-j 3``) passes all five checks at commit ``36cb505`` (run ``fn-slice-eco-m1``): lines 98.8%, branches
98.3%, mutants 29 of 30 and 17 of 20 (survivors 29, 92, 95 and 96, each argued under Known mutant survivors). Its
mutant draw put no mutant on a line that the patches change, which is why the planted faults above are kept.

Weaknesses of the ECO tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The model's raw rule and the RTL patch were not written independently, so a misreading of the rule that both
  share would pass the scoreboard. ``raw_lengths`` checks the model against the boundary table of the specification
  before any line is sent, which covers the compare itself but not the table.
* A decoder that skips the raw tag or length check is caught only through the hint count after the replay, because
  the malformed record then stops the replay one check later and the beats before it are the same.
* The payload of a raw record is not checked by the decoder, and no test replays a range that runs past the last
  written block into a torn raw record. The interface makes that the software's duty.
* The planned layouts follow the live ``TAIL`` after each commit, because a commit's flush can close the lines'
  block before its marker arrives and then the marker's block, so where a commit's close lands is not itself
  checked.
* Incompressible lines are measured only at the 32-byte average, one in eight in the run. A scratch run of the same
  generator with one in four (the rest all-zero deltas) gave 1.9873 lines a cycle, and with two raw lines together
  in each group of eight 1.9855. Averages above 32 bytes are outside the requirement and were not run.
* Gate-level simulation, equivalence, the structure check and timing of the ECO have not run, since there is no ECO
  netlist yet. What the specification says of the raw compare's depth rests on the RTL's structure, not on a
  timing report.
* The frozen build's replay of an ECO log was run only as ``raw_decode`` on the frozen RTL, where it stops at the
  first raw record as the interface says.
