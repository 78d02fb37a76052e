Verification
============

The top-level testbench ``rlog_tb`` drives ``rlog_top`` (instance ``dut``) only through its ports and checks every
result against a reference model written from the interface document and the specification. It runs in Verilator
with ``--binary --timing``, one run per plusargs entry, and ends each run with ``BENCH PASS`` or a failed check. A
short four-state simulation in Icarus checks the control outputs after reset.

``+test=`` names one test or several joined by commas. Tests named together run one after another in one
simulation, each from its own power-on reset, with the media and replay port settings back at their defaults in
between and the watchdog counted from each test's start. The sign-off command takes at most twelve runs, so each new
test shares a run with an older one on the same subject (see Runs).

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
  order. The beats of one answer are never interleaved with another. The longest answer seen in the workload is 29
  cycles.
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

Each run starts with a known-answer record worked by hand from the record format, a marker, and 200 random lines
taken through encode, block packing, parsing and decode.

The interface leaves open whether a commit takes a number from the sequence counter. The scoreboard accepts lines
numbered alone, lines and commits that write markers, or lines and every commit, and the first record that tells
them apart fixes the reading for the rest of the run. The present RTL numbers every commit.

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
     - Core reset at edges 1 to L, with L from the later of 8 and the synchronizer's release up to the 10th edge with
       ``rst_n`` high after the last pulse, and ``medN_reset`` high after edges 3 to L + 4
     - See "Core reset and ``medN_reset``" below.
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
fallen since the edge before, so a pulse between two edges starts the count at the next edge. The core reset is low
at edges 1 to L. L is at least the later of edge 8 and the second edge that sees ``rst_n`` high after its last fall,
after which the synchronizer releases, and at most the 10th edge that sees ``rst_n`` high after the last pulse. For a
pulse with n edges inside it L therefore lies between the larger of 8 and n + 2 and n + 10. The present RTL gives
the lower end. A stretch counted in flops that ``rst_n`` clears asynchronously stands still while ``rst_n`` is low
and gives about n + 8.

The three registers from the core reset to a slice's ``rst_n`` are core registers and are cleared by it, so the
slice's ``rst_n`` is low after edges 1 to L + 2. The slice's own pin register follows one edge later, and
``med_reset`` is the register after that. ``medN_reset`` is therefore high after edges 3 to L + 4 and falls at edge
L + 5, in all four slices at once. The bench runs the shortest and the longest reset through these registers at every
edge. Every slice's ``medN_reset`` must be high where the shortest holds it high, low where the longest has let it
fall, the same in all four slices, and, once fallen, low until the next reset.

The documents leave three points open, and the bench reads them as follows.

* The interface gives the eight edges as a minimum and no maximum. The bench allows eight edges counted after
  ``rst_n`` rises or after the synchronizer releases, and no more.
* The spine registers reset with the core, because every register except the synchronizers resets synchronously.
  The slices therefore enter reset after edge 1, and ``medN_reset`` is high after edge 3, not three edges later.
* A pulse that falls while the core is still in reset may continue that reset or start the count again. The
  shortest reset then ends at the later of the first pulse's edge 8 and the synchronizer's release after the last
  pulse, and the longest at the 10th edge with ``rst_n`` high after the last pulse.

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
       line's record drawn on its own from 16, 24, 32, 40 and 48 bytes (32-byte average). Lines per cycle over a
       steady window of 2,200 cycles with no commits in it, printed as ``FIGURE write_lines_per_cycle`` with the
       window's bounds as ``window_start_ns`` and ``window_end_ns``, which must be at least 1.98. The power workload.
     - R1, R2, throughput
     - 5,681
   * - ``+test=same_line``
     - H1 W1 H2 W2 spaced and back to back, H1 H2 W1 W2 spaced and back to back, both lanes of one beat on one line
       with and without hints, four writes of one line. Then the whole log is replayed. Media credits are granted
       in 60% of cycles.
     - R3, R4
     - 5,120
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
     - 7,050
   * - ``+test=reorder``
     - Slice 0 fills blocks 0 to 10 with transaction 1, whose last record runs into block 11, where transaction 2
       follows. Block 10's write-done is held 200 cycles after block 11's, and neither commit may be acknowledged
       before it. ``DURABLE`` reads 10 meanwhile.
     - S1
     - 3,662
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
       edge (inside the hold, at the first edge after it, and one edge later). Each is followed by ``STATUS`` reading 0x1 and logging started again.
     - R6, R8, S5
     - 42,468
   * - ``+test=mode_change``
     - Replay requested in mid-traffic with the write, hint and commit ports still offered. Nothing is taken after
       the ``MODE`` write is acknowledged, every line and commit is durable before the first block read, and the
       session's own log is replayed with ``rp_ready`` low in 20% of cycles.
     - R7
     - 9,691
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
       hinted 2 to 17 times, and a discard of the filled entries, after which every line written home is fetched
       once more. Media credits are granted in 60% of cycles.
     - R14, S4
     - 29,179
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
   * - ``+test=murphi``
     - Every counterexample in ``tests/cases/murphi_*.txt`` replayed at the ports, then the whole log through replay.
       ``+case=NAME`` runs one case alone.
     - R3, R4, R7, S1, S4
     - 22,837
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
     - 21,242
   * - ``+test=register_reset_outputs``
     - Register reset pulses of 0.2 to 4.2 ns between two ``reg_clk`` edges, with traffic running: just after
       ``reg_ack`` rose (three reads, a read of an undecoded address and a write), while a request waits, and after
       the request fell with ``reg_ack`` high. The requester samples its reset only on its clock edges and holds
       its request over the pulse. ``reg_ack`` and ``reg_error`` must be low at the first ``reg_clk`` edge that sees
       the reset, and every access must then complete with the right data, error and effect.
     - R6, resets
     - 3,827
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
     - 3,734
   * - ``+test=rate_mixes``
     - The workload's lanes and transactions with hints 48 lines ahead of their writes, line reads answered and
       write-done sent 8 cycles after the request or the block's last beat, and 64 request and beat credits. Two
       mixes back to back, each line's length drawn on its own: a fifth ten-word records and the rest all-zero deltas
       (28.8 bytes on average), then 2 to 10 words weighted 9, 7, 5, 3, 2, 1, 1, 1 and 1 (four words on average).
       Each is measured over 6,000 cycles after 400 beats, printed as ``FIGURE ten_word_lines_per_cycle`` and
       ``FIGURE two_to_ten_lines_per_cycle``, and both must be at least 1.98. The frozen build has no raw record, and
       a raw record would be as long as a ten-word one, so the first mix stands for the raw one as well.
     - throughput
     - 14,300

Every run ends with the drain: all transactions committed, every record durable, and ``LINES_LOGGED``,
``WORDS_LOGGED``, ``DURABLE``, ``TAIL``, ``OPEN_TXNS`` and ``PROTOCOL_ERRORS`` as predicted. On the present RTL the
workload and the eight new tests stop at their first failed check (see Results), so their cycle counts are from the
trial copy of the RTL described there, where all but ``rate_mixes`` run to the end. The count of ``rate_mixes`` is
to its rate check.

``design.json`` and ``designs/rlog_slice.json`` give the sign-off command these twelve runs, each new test after an
older one on the same subject. The older runs took about 9.5 s together, and the new tests add about 4.5 s when
they run to the end.

.. list-table::
   :header-rows: 1

   * - Run
     - Tests
   * - ``+test=workload``
     - workload
   * - ``+test=same_line,hint_retire``
     - same_line, hint_retire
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
   * - ``+test=hints``
     - hints
   * - ``+test=log_full,rate_mixes``
     - log_full, rate_mixes
   * - ``+test=registers``
     - registers
   * - ``+test=murphi``
     - murphi
   * - ``+test=power_up_reset +verilator+rand+reset+2 +verilator+seed+3``
     - power_up_reset

The second pulse of the last ``+test=resets`` cases spans an edge. A second pulse between two edges there would
show only through the first synchronizer flop's asynchronous clear. In the netlist that the sign-off mutant check
simulates, that clear comes through an assign, and Verilator 5.046 drops the edge, so the bench would fail there
with no mutant on.

Counterexamples
~~~~~~~~~~~~~~~

Each case is reproduced as an order of events at the ports. The outcome of the old-line buffer cases depends on the
cycle in which events meet inside the slice, so a case can pass in the full run and fail alone, or the reverse. The fill timing of the models becomes held and released
read answers on the media channel. "Occupy 62" becomes 62 hints whose answers are held. "Retire" becomes a commit
that is acknowledged, and a home write becomes a new home copy in the media model.

.. list-table::
   :header-rows: 1

   * - Case
     - Checked
     - Result
   * - ``same_line_hwhw``, ``same_line_hhww``, ``both_lanes``
     - Records against the home copy, number of line reads
     - pass
   * - ``no_writeback``
     - One line read for two writes and a following hint, the hint 1 to 4 cycles after the writes from either
       clock phase
     - fails alone: two reads
   * - ``write_before_hint``, ``discard_after_hint``
     - After the software rule (``HINTS_LIVE`` 0 before a home write) the next write fetches the new home copy
     - pass, with a second discard needed
   * - ``discard_unfilled``, ``reserve_join``
     - The write that takes the last entry gets a correct record, ``HINTS_EXPIRED`` after the discard
     - pass
   * - ``reserve_hint_alloc``
     - One line read of B: the hint may not take the entry kept for demand fetches
     - fails in the run: two reads (passes alone)
   * - ``fill_back_to_back``
     - Two answers released together, one read of A
     - pass
   * - ``flush_until_durable``, ``marker_behind_lines``, ``marker_every_slice``
     - Acknowledge within 100 cycles, marker behind its lines, marker for a line already durable
     - pass
   * - ``late_line``
     - A line taken during an empty commit holds its acknowledge back until it is durable
     - fails alone: acknowledged 3 cycles after the commit
   * - ``reorder_straddle``, ``report_in_log_order``
     - No acknowledge while the earlier block is held
     - pass
   * - ``mode_flush``, ``mode_line_in_ingress``, ``mode_line_on_spine``, ``mode_open_txn``, ``mode_hint_in_flight``
     - Switch within 100 cycles, drained before the first block read, all four slices starting replay in the same
       cycle, nothing taken outside logging, transaction open through replay
     - pass

Results on the RTL
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - First failing check
   * - ``test=workload``
     - fail
     - ``workload: 1.9382 lines a cycle, below 1.98`` (1.905 to 1.947 over seeds 1 to 5)
   * - ``test=same_line``, ``test=commit``, ``test=light_commit``, ``test=reorder``
     - pass
     - Commit alone 9 to 11 cycles after write-done, together no later, longest light commit 53 cycles
   * - ``test=resets``, ``test=hints``, ``test=log_full``, ``test=block_carry``, ``test=registers``
     - pass
     -
   * - ``test=replay``, ``test=mode_change``, ``test=murphi``
     - pass
     -
   * - ``test=hint_retire``
     - fail
     - ``slice 2 block 2: record differs``, expected a 3-word record against the new home copy, got an 11-word one
       against the old
   * - ``test=record_start``
     - fail
     - ``read of register 10f gave reg_error``
   * - ``test=core_reset_outputs``
     - fail
     - ``at edge 1 of a core reset: high: wr_hint_ready with a hint offered``
   * - ``test=register_reset_outputs``
     - fail
     - ``reg_ack 1 and reg_error 0 at a register clock edge in a register reset (reg_req 1)``
   * - ``test=power_up_reset`` with seed 3
     - fail
     - ``med0_reset is 0 at edge 8 of a core reset, expected 1``. Seeds 1 to 6 fail, 7, 8 and the default pass.
   * - ``test=replay_exit``
     - fail
     - ``replay beat 19 after MODE was written to 0 and rp_ready released, at most 18 may follow``
   * - ``test=protocol_errors``
     - fail
     - ``PROTOCOL_ERRORS after a line 2 cycles after an empty commit reads 00000001, expected 00000002``. The empty
       commit is acknowledged 3 cycles after it is taken, and the line 1 cycle after it is counted.
   * - ``test=rate_mixes``
     - fail
     - ``rate ten_word: 1.9197 lines a cycle, below 1.98``, with 1.9090 for the second mix. Over seeds 1 to 5 the
       mixes read 1.914 to 1.946 and 1.883 to 1.916.

Run with the sign-off list's plusargs (by the testbench binary, not through the command), 8 of the 12 runs fail on
the present RTL. ``light_commit,reorder``, ``hints``, ``registers`` and ``murphi`` pass, and each combined run
passes its older test before it reaches the new one.

The new tests were also run on a trial copy of the RTL, kept out of the tree, with one change for each rule: a write
takes every hint of its line in the count at its first lookup, the slice keeps ``RECORD_START`` from the tail's block
whenever the tail is at a block's first word and from a write of ``TAIL``, the handshake outputs are ANDed with the
asynchronously asserted reset of their domain, the reset stretch counts in flops that ``rst_n`` clears, the slices
leave replay as soon as a change away from it is requested, a line counts as a protocol error also when
``cm_ack_mask`` holds its transaction, and ``RECORDS_IN_FLIGHT`` is 48. There every new test passes except
``rate_mixes`` (1.9893 and 1.9590 with seed 1, the second mix 1.929 to 1.965 over seeds 1 to 5), and the workload
gives 1.9836. Two older checks then fail, because they count hints the old way: ``hints`` expects a write of a line
hinted 2 to 17 times to leave one hint live (``HINTS_LIVE ... reads 0000002d, expected 0000002e``), and the
``same_line_hhww`` case of ``murphi`` expects one line read for H1 H2 W1 W2, where the second write now fetches its
line again.

A copy of the RTL whose ``rlog_top`` ties bit 34 of every ``med*_out_addr`` to zero fails ``test=log_full`` and
``test=block_carry`` at the first block write above media block 0xFFFFFFFF. That is slice 0's block 9 (media block
0x100000008), which reaches the channel at line address 0x20 and is reported as ``slice 0 wrote block 0000000020
outside its log region``.

The sign-off command ran the bench, mutant and coverage checks at both levels, as ``signoff run
signoff/rlog_top.toml --only lock,design,bench,mutants,coverage -j 4 --out build/h_bench2/top_cov`` and the same
with ``signoff/rlog_slice.toml`` and ``--out build/h_bench2/slice_cov``. The bench alone was also run with ``--only
lock,design,bench`` into ``build/h_bench2/top_bench``, where the twelve runs took 9.5 s of simulation together.
These figures predate the eight new tests, and the mutant and coverage checks have not been run with them.

.. list-table::
   :header-rows: 1

   * - Check
     - ``rlog_slice``
     - ``rlog_top``
   * - Bench
     - 12 runs pass
     - 12 runs pass
   * - Mutants, all
     - 28 of 30 caught, 85% needed
     - 27 of 30 caught, 85% needed
   * - Mutants, control
     - 17 of 20 caught, 70% needed
     - 18 of 20 caught, 70% needed
   * - Lines covered
     - 98.3% (1,125 of 1,144), 90% needed
     - 98.6% (1,548 of 1,570), 90% needed
   * - Branches covered
     - 97.5% (508 of 521), 90% needed
     - 97.8% (662 of 677), 90% needed

Before the present tests the slice draw caught 22 of 30 and 12 of 20. The lost reset of ``sp_dur_valid`` was caught
while a core reset could last two edges, and the eight-edge core reset now hides it (see the survivors below). The
slice's mutant check still fails on its row in ``signoff/pending``, which no longer has anything under it.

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

   * - Input
     - Result
   * - ``rtl``
     - ``FOUR STATE PASS: no unknown control output in 480 cycles``
   * - A copy of ``rtl`` with the reset of ``wr_ready`` removed from ``write_ingress``
     - ``FOUR STATE FAIL: 43 cycles with an unknown control output``, exit status 1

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

* Which sequence numbers a commit takes. The RTL gives every commit request a number, even one with no marker.
* Whether a line taken while an empty commit of its transaction is pending holds that acknowledgement back. The
  6-cycle rule for empty commits says no, the rule that every line of the transaction be durable says yes, and the
  late-line counterexample chose yes.
* Whether a write claims a hint of its line taken just after it. A write takes every hint that has looked up
  before it, those of its own cycle included, but a hint taken after it that looks up later stays live, so software
  needs a second ``HINT_DISCARD`` once the write has read its line.
* How many hints a write claims. The interface retires a hint with the next write of its line taken after it, the
  same cycle counting as after, so a write must claim every hint of its line taken before it or in its own cycle,
  and ``+test=hint_retire`` holds the RTL to that. The specification has a write take one hint, the present RTL
  does so, and ``+test=hints`` and the ``same_line_hhww`` case still count hints that way. Under the interface's
  rule the second write of H1 H2 W1 W2 cannot use the first write's entry once that write has read it, unless the
  buffer keeps the entry for a write of the line already taken, which the rules allow because no home write can
  come while a write of the line is in flight.
* Where replay may start. The interface gives offset 0x0F ``reg_error``, while ``+test=record_start`` reads
  ``RECORD_START`` there. The bench takes it as the latest block known to begin with a record header, which is the
  tail's block whenever the tail stands at a block's first word, kept in idle and set by a write of ``TAIL`` in
  idle. Software advances ``OLDEST``, and sets ``REPLAY_START``, only to a block that ``RECORD_START`` or ``TAIL``
  in idle has returned, once every record in the blocks before it is retired.
* Which outputs a reset must hold low from its first edge. The two reset output tests take ``wr_ready``,
  ``wr_hint_ready``, ``cm_req_ready``, ``cm_ack_valid``, ``rp_valid``, ``reg_ack`` and ``reg_error``. The media
  port's valid and credit outputs are left to ``medN_reset``, under which the channel controller drops everything.
* The reset value of ``STATUS`` and ``SLICE_STATUS``: bit 0 (empty) reads 1 after reset, while the table gives 0.
* The slice's latency from write-done to its durable report, which the bench bounds at 5 cycles.
* When the slices enter reset. The specification says three or four edges after the top, but the three registers
  that carry the reset to the slices are cleared by the core reset, so a slice's ``rst_n`` falls after the first
  edge and ``medN_reset`` rises at the third in every slice. The bench holds the RTL to the latter.
* Whether the eight edges of a core reset start again with a pulse that comes while the core is still in reset. The
  present RTL does not restart them, and the slices stay in reset throughout, so nothing from before the first pulse
  can reach the top. The bench accepts either.
* How long a core reset may last. The interface gives a minimum only, and the bench allows up to the 10th edge with
  ``rst_n`` high after the last pulse.
* Whether replay can be left before its range ends. The specification describes the decoder stopping early, and
  ``+test=replay_exit`` requires it, but the present RTL changes the mode only when every slice reports ``sp_idle``,
  which a replaying slice holds low until its range is done. A range of 513 blocks over a 40-block region ran to its
  end (about 22,000 cycles) before ``MODE`` reached idle.

Known mutant survivors
----------------------

The slice-level mutant check draws each mutant in the ``rlog_slice`` module, so all four slice instances carry it.
These survivors change nothing at the top's ports in a run of reasonable length, or nothing that the documents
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
   * - ``oldline_buffer.sv``, ``at_least`` tree, one ``node[2*index][0]`` term of the three-free flag stuck at 0
     - Undercounts three free entries as two when exactly one is free in entries 8 to 11 and two in 12 to 15 and
       every other entry is busy, in the cycle of a demand allocation. The only effect is one hint dropped in the
       next cycle that could have been kept. Entries are taken lowest first, so the pattern needs entry 63 held by a
       waiting write while the others are freed selectively, which no port sequence sets up without timing every
       fill.
   * - ``oldline_buffer.sv``, ``read_frees`` of entry 63 with ``hints[entry] <= 4'd0``
     - Keeps entry 63 after a fresh hit that takes its only hint. A hint never allocates entry 63 (it needs two
       free entries, and 63 is only the lowest free one when it is the last), so entry 63 holds a hint only when a
       hint joins a waiting write there while another entry is free, and a later write of the line hits it fresh.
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
       by edge 5 and is dropped there. It was caught while a core reset could last two edges.
   * - ``tail_allocator.sv``, ``run_count != RUN_LIMIT - 1`` stuck at 1
     - Removes the limit of eight records per durable report. The limit shows only on the slice's ``sp_dur_count``
       inside the top, and the acknowledge timing is the same, so only the record count held against
       ``RECORDS_IN_FLIGHT`` drops later. The workload still gives 1.990 lines a cycle with the limit removed in one
       slice.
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
* Murphi counterexamples added after these runs.
* The ready, valid and acknowledge outputs between the fall of ``rst_n`` or ``reg_rst_n`` and the next edge, and a
  line taken in the cycle before the acknowledgement of its transaction's commit.
* Code that no run reaches: the decoder's upper block-count borrow (ranges of 65,536 blocks or more), its checks for a
  payload that runs out or a length that disagrees only at the last delta word, a beat arriving for the word at the
  read pointer, leaving replay before the range ends (which ``+test=replay_exit`` asks for and the present RTL does
  not do), the default arms of its state machines, the compactor's
  ``pair_open`` arm, a ``HINT_DISCARD`` waiting behind queued hints, saturation of ``HINTS_EXPIRED``,
  ``PROTOCOL_ERRORS`` and the flush quiet counter, and two lines and a commit stamped in one cycle.

Known weaknesses
----------------

* From random initial values, ``test=mode_change`` reported a malformed record in slice 2's own log. The fault was
  in the bench. The media model answered a block read with ``store.exists(a) ? store[a] : '0``, and
  ``expect_replay`` read ``media_image`` the same way. Verilator evaluates both arms of a conditional wider than 64
  bits, and reading a missing key of an associative array adds an entry with the array's default value, which
  random initialization fills with random bits (all ones with ``+verilator+rand+reset+1``). A read of a block never
  written then returned that value instead of zeros, and the decoder rightly stopped on it. Both reads are now an if/else. With the media model's read alone put back,
  ``test=mode_change`` fails again for seeds 1 to 3.
* The same runs found a second fault in the bench. Both resets started low at time 0, so the synchronizers'
  asynchronous clear had no edge, the first ``clk`` edge found the core synchronizer at its random value, and
  ``medN_reset`` rose one edge late. The resets now fall 0.1 ns into the run.
* With both fixes the twelve runs pass from random starts. The bench was built in ``build/h_bench2/randinit`` with
  ``--x-initial unique`` and run with ``+verilator+seed+N +verilator+rand+reset+2`` for N from 1 to 3, and with
  ``+verilator+seed+1`` alone.
* A core reset pulse with no ``clk`` edge inside it used to last two edges in the top, and a durable report that
  left slice 0 before the slice's own reset drove a transaction's outstanding count to 127. The core reset now lasts
  at least eight edges, ``+test=resets`` makes such pulses, and the separate ``+test=short_reset`` was removed.
* ``reg_ack`` is checked against a core reset only from the reset's third ``reg_clk`` cycle, to allow for an
  acknowledge already in its synchronizer. A reset of eight ``clk`` edges is shorter than that, so the check does
  not act on the short resets.
* A pulse between two edges while the core is still in reset is not made (see Runs), so the asynchronous clear of
  the first synchronizer flop by such a pulse is never observed.
* The acknowledge check expects an acknowledgement to wait for every line of its transaction taken more than three
  cycles before it. A line that the ingress holds while its slice's line queue is full is not waited for (interface
  document, commit port), and a scratch run that took such a protocol error behind a full queue failed the check on
  a correct acknowledgement. No run of the bench makes one.
* The workload runs only at the media model's own latencies and with its own record mix. Scratch runs of the same
  generator with fixed latencies gave at least 1.98 lines a cycle with write-dones 12 cycles after a block's last
  beat and line reads answered 48 cycles after their request, for records of 16, 24 or 32 bytes alone and for the
  mix. With write-dones at 13 cycles, 16-byte records alone gave 1.939 lines a cycle, and at the media model's own
  latencies 1.9445, so a workload of all-zero deltas would fail the throughput goal. 32-byte records alone held the
  rate up to 27 cycles and gave 1.6391 at 41. The ECO build's raw workload gave 1.9991 at 12 and 48 cycles.
* The check of hints after a replay holds only while every record's lookup comes within ``HINT_TIMEOUT`` of its
  hint. A scratch replay with ``HINT_TIMEOUT`` at 16 and ``rp_ready`` low in 96% of cycles let 35 to 43 hints a
  slice expire, each counted in ``HINTS_EXPIRED`` and its line fetched again, and every replay beat was correct. No
  run replays under a short ``HINT_TIMEOUT``.
* No run checks when a mode change drops filled hinted entries. The specification drops them when the change starts,
  and in a scratch run the RTL dropped them when the slices switched mode, 4 cycles after the engine's mode changed.
* Four expectations of the bench describe behaviour that the RTL no longer has, so every run fails on it. The bench
  releases the core reset at the later of edge 8 and the synchronizer's release two edges after ``rst_n`` rises (see
  "Core reset and ``medN_reset``"), while the RTL releases it after the eighth edge that finds ``rst_n`` high. Every
  run therefore stops at its first core reset (``med0_reset is 1 at edge 41 of a core reset, expected 0`` for a
  reset with ``rst_n`` low at 33 edges). ``+test=hints`` expects ``HINTS_LIVE`` to keep a line hinted 17 times after
  its first write, and the ``same_line_hhww`` and ``both_lanes`` cases of ``+test=murphi`` expect one line read. A
  write now takes every hint of its entry and frees the line at its read, so the next write of the line fetches it
  again. With these four expectations changed in a copy of the bench, the twelve runs pass on the RTL.
* The core reset's upper bound of ten edges with ``rst_n`` high is the bench's own, and a longer reset is seen
  through ``medN_reset`` alone.
* ``hint_retire`` checks the second write's record, its replay and ``HINTS_LIVE``, not the number of line reads.
  Only slice 2 takes a hint in the same cycle as the write, and no hint is taken between the two writes, which
  the next write would retire.
* ``record_start`` reads ``RECORD_START`` at quiet points, where the expected block is exact, and once while records
  are still being encoded. It does not make a close by ``FLUSH_TIMEOUT``, a log that wraps, or a read during replay,
  and its set of blocks that begin with a header comes from the bench's own parser. Replay from a block that begins
  inside a record, which the software rule now forbids, is no longer made.
* The reset output tests check the handshake outputs only. ``reg_rdata`` and the media port's valids and credits are
  not checked at the first edge, and the pulses land at fixed offsets from the edge. The acknowledge case places its
  pulse from the latency of an empty commit measured just before it, and ``power_up_reset``'s failing start on the
  present RTL comes from the simulator's seed, not from a start state that the bench sets. The case of skew between
  the reset stretch's flops is not made by any run.
* ``replay_exit`` bounds the beats after ``MODE`` leaves replay from above and checks that no line is split. It does
  not count how many beats the stop should leave, and sees a block read that is absorbed only through ``MODE``
  reaching 0 and a clean second replay. The exit is made only with ``rp_ready`` held low.
* ``protocol_errors`` uses single-lane lines and empty commits. A line in the acknowledgement's own cycle is made
  from the empty commit's latency, so a commit with markers is not tried there.
* Each run uses one seed. On the present RTL the workload gives 1.9991 for each of seeds 1 to 20 and both mixes
  1.9997 for each of seeds 1 to 5, but a design whose packer falls behind the staging write head gives figures that
  spread over the seeds by 0.03 to 0.04, and can then pass with one seed and fail with another. The mixes run with
  one set of media delays and hints 48 lines ahead, and in the frozen build only.
* No run measures the rate while commits force closes. The workload's commits come before its window, so a packer
  that falls behind at the closes lowers the figure only if it is still behind in the window, and no check looks at
  the packer's distance from the staging write head. In probes of seeds 3 and 14 on the present RTL, slice 2's packer
  fell at most 6 rows behind during the commits, for 33 and 35 cycles in all, and caught up after each close.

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
     - 5,681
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
     - 11,671
   * - ``+test=raw_decode``
     - Preloaded logs that mix raw records, 11-word coded records of the frozen format, coded records and markers,
       with records across blocks, replay in full with ``rp_ready`` low in 20% of cycles. Then a malformed raw
       record in each slice (raw flag on an 11-word coded record, tags 0x7F, raw flag on a marker, length 9) must
       stop its replay with ``SLICE_STATUS`` bit 2 and leave no hint.
     - 8,954
   * - ``+test=raw``
     - ``raw_workload`` and then the four sections above in one session, the run that the sign-off configuration
       uses.
     - 30,043

``eco/design.json`` lists ``+test=raw`` in place of ``+test=workload``, because ``signoff`` takes at most twelve
runs. The raw workload is the same generator with incompressible lines, so its power workload and throughput figure
come from ``+test=raw``, and ``+test=workload`` itself runs in ``make eco-raw-bench``.

Results on the ECO build
~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-raw-bench`` runs every frozen test and the six raw record tests on the patched RTL. The raw record tests
and every frozen test that passes on the frozen RTL pass, with 1.9964 lines a cycle for ``+test=raw``, and the
workload (1.9245) and the eight tests added for the frozen build fail at the same checks as there. The ECO bench
patch keeps ``record_start``'s records at 10 words or fewer, since an 11-word coded line is logged raw.
``make eco-raw-bench-frozen-rtl`` runs the six new tests on the frozen RTL, and all six fail, the encoder tests at the
first raw line (``record differs``) and ``raw_decode`` at its first raw record (``slice 0 reports a malformed
record in a well-formed log``). ``make eco-raw-faults`` plants eight faults in the patched RTL, four in the encoder
and four in the decoder, and ``+test=raw`` fails on each.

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
only moved the raw case to the register inputs. It fails on each of the four planted decoder faults.

``signoff run signoff/rlog_slice_eco.toml --only lock,design,bench,coverage,mutants -j 4`` passes all five checks
(lines 98.3%, branches 97.7%, mutants 28 of 30 and 18 of 20). Its mutant draw put no mutant on a changed line, which
is why the planted faults above are kept. The figures are in the run record ``runs/eco-raw-bench.rst``.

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
