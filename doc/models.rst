Ordering models
===============

Three rules carry the engine's correctness: the old-line buffer must give every write the home copy that replay will
later find, a commit must not be acknowledged before replay can reach all of it, and a mode change must not let a
line or hint of logging reach a slice in replay. Each rule has a Murphi model in ``model/murphi``, written at the
smallest size at which its requests collide and checked by explicit state enumeration with Rumur (Debian package
``rumur``, version 2025.02.02). The models come before the RTL, and every rule that they forced is listed under
`Decisions`_ for the specification.

Every model has a host side that issues requests from a fixed budget, so its state space is finite. A model whose
budget is spent may stop with nothing enabled, which is a legitimate end, so Rumur's deadlock check is off. Progress
is checked instead by liveness properties, which Rumur takes to mean that from every reachable state some state
satisfying the property can be reached. Cover properties mark the cases that each model must reach, and a cover
that is never reached fails the run.

Running the models
------------------

``make model`` (``mk/model.mk``) turns each model into C with ``rumur --threads 4 --deadlock-detection off``, compiles
it with ``cc -O2 -mcx16 -lpthread`` and runs it under a 300 s limit, with its log in ``build/model/NAME.log``. The
target fails when ``rumur`` is not installed, when a model does not translate or compile, when a verifier reports an
error, a violated property or a cover not reached, and when a run reaches the limit. It is not part of CI.

.. list-table:: Results of ``make model`` on this machine (4 threads, Xeon at 2.0 GHz)
   :header-rows: 1

   * - Model
     - Size
     - State
     - States
     - Rules fired
     - Run time
   * - ``oldline.m``
     - 2 entries, 2 lines, 3 hints, 2 writes, 1 discard, time-out 4 cycles
     - 113 bits
     - 751,776
     - 3,009,592
     - 111 s
   * - ``durability.m``
     - 2 slices, 2 transactions, 3 lines of 4 units, 3 commits, blocks of 2 units
     - 258 bits
     - 2,657,066
     - 9,522,966
     - 76 s to 95 s
   * - ``mode.m``
     - 2 slices, 2 spine stages, 1 transaction, 3 lines, 1 hint, 2 changes
     - 90 bits
     - 33,340
     - 330,364
     - 3 s

Most of each run is Rumur's liveness pass. All three together take about three and a half minutes of wall time, and
no model had to be cut down to meet the five-minute limit.

Old-line buffer
---------------

``oldline.m`` is the buffer of one slice, cycle by cycle. One rule is one clock cycle, and its parameters are that
cycle's hint port lanes, write port lanes and media beat, so every unit acts on the same registered state. The state
holds the tag array (status, line, hint references, the write that holds the entry, read outstanding, the two halves
and their data, time-out count), the hint and line queues of depth 2, the holding register, the media channel and
the log. Free entries, empty queue slots and idle registers are undefined, so they add no states.

Writes read the SRAMs in even cycles and fills are written in odd cycles. A write looks up the tag array in the even
cycle in which it could read, and a hint looks it up in an odd cycle. A hint that matches an entry adds a reference,
otherwise it takes a free entry and sends a line read. A write that matches takes one reference and reads the entry
once both halves are filled. A write that misses takes the free entry kept for it, sends a line read and stalls the
write path until the fill. The entry is freed when its write reads it with no reference left, when it stays filled
and unclaimed for the time-out, or by the discard command. An entry that a write has read and that keeps a reference
is served, and the write of ``OLDEST`` that retires a record reaches the buffer in the next cycle and drops every
served entry that no lookup holds in that cycle. The media channel answers reads in
any order, as late as it likes, with two beats and any number of idle cycles between them, and samples the home copy
when the answer starts.

The host writes a line's home copy only when no write of it is in flight, no record of it is live, and its hints are
retired as the decisions below define. It retires the oldest record at any time by a write of ``OLDEST``, and writes
no home copy until that write has reached the buffer.

.. list-table:: Properties of ``oldline.m``
   :header-rows: 1

   * - Property
     - Kind
   * - Every live record's base equals the line's home copy, so replay rebuilds the new line
     - invariant
   * - At most one live entry per line, at most one entry held by a waiting write
     - invariant
   * - No entry is read before both halves are written, no fill lands in a free entry, no half is written twice
     - assertion
   * - No entry is freed with its line read outstanding
     - assertion
   * - A write that misses always finds a free entry
     - assertion
   * - The holding register is empty when a beat arrives in an even cycle, and two beats for one half never meet
     - assertion
   * - Every accepted write reads its entry
     - liveness

The covers reach a write waiting for a demand fetch, a hint joining a demand entry, an entry shared by two hints, a
discarded entry waiting for its fill, a hinted entry about to time out, a write waiting for an earlier hint, the high
beat in the holding register, two records of one line in the log, a home copy rewritten after hints of both
lines, a served entry kept for a later hint, a write of ``OLDEST`` with a served entry, and a served entry looked up
in the cycle of a write of ``OLDEST``. The orders H1 W1 H2 W2 and H1 H2 W1 W2 of one line and both lanes of one beat on one line are among the
explored paths, and a trace of each was drawn from a copy with a reachability goal (see `Test cases`_).

Left out: one slice only, 2 of 64 entries, a time-out of 4 cycles against ``HINT_TIMEOUT`` of 16 or more, media
request credits (always granted), resets, replay's use of the buffer, the encoder after the SRAM read and its ready
(so a filled entry is never held by a waiting write), the write port's credit loop (a queue slot is enough), the
one-cycle lag of lane 1 when both lanes of a beat name one slice, hint-count saturation, and writes of ``OLDEST``
that retire no record. A home write is taken to be complete at the media in one step.

Durability and commit
---------------------

``durability.m`` is a message model of the commit sequencer, the spine and two slices. Each step is one message or
one unit's action. The line path from the write port to a slice is a queue of depth 2 that carries lines and commit
markers in order. A slice appends each item to its log as a record of 1 or 2 units in blocks of 2 units, so records
straddle blocks. A block is written once the tail leaves it or a flush pads it, the media channel reports write-done
for any written block in any order, and the slice sends one durable report per record, in log order, through a
queue of depth 2. The sequencer keeps for each transaction a count per slice, a slice mask and a pending bit, and
acknowledges a pending commit when every count is zero. Blocks at the head of a log that are written slide out of the
window, so the log never runs out.

A message that its receiver does not expect is an error: a durable report for a slice whose count is zero, and an
acknowledgement of a transaction whose commit the host is not waiting for.

.. list-table:: Properties of ``durability.m``
   :header-rows: 1

   * - Property
     - Kind
   * - At each acknowledgement of T, replay of every slice that took a line of T before the request, reading from the
       log's start and stopping at the first block not written, reaches every such record of T and then a marker of T
     - assertion
   * - No acknowledgement without a waiting commit, no durable report for a record not outstanding, every record of
       an acknowledged commit reported
     - assertion
   * - Every requested commit is acknowledged
     - liveness

The covers reach a later block written before an earlier one, a record straddling two blocks, a commit waiting on
two slices, and a line of a transaction whose commit waits. The case of a block holding T1's records, the last of
them straddling into the next block, T2's only record following there, and that next block's write-done arriving
first, is reached and its trace kept as a test.

Left out: the ``FLUSH_TIMEOUT`` close, so that a partial block closes only by flush and the liveness check shows that
flush alone is enough; merged durable reports (``sp_dur_count`` above 1); the log region's wrap and ``OLDEST``;
the spine's timing, which is only the order of two queues; 2 of 4 slices and 2 of 32 transactions.

Mode change
-----------

``mode.m`` is the top level and two slices, cycle by cycle, in logging and replay. A line or hint taken on the write
port goes through the ingress register and the first spine stage to the lower slice, or through the second stage as
well to the upper slice, into that slice's queue. A slice logs a line into a partial block, writes the block on a
flush, takes write-done from the media and sends a durable report, which crosses one more stage from the upper slice.
A hint takes the slice's one old-line entry and sends a line read. The sequencer keeps one transaction with a count
per slice. The MODE register starts a change, which closes the ports in the next cycle, flushes every slice, waits
until the engine is empty, every count is zero and no commit is pending, and then switches both slices in one cycle.

.. list-table:: Properties of ``mode.m``
   :header-rows: 1

   * - Property
     - Kind
   * - Both slices are in the same mode, and that mode matches the engine's
     - invariant
   * - No line or hint reaches a slice in replay, no line is logged in replay, no logging fill reaches a slice in replay
     - assertion
   * - Every line taken before the switch is logged before it
     - assertion
   * - Every taken line is logged and durable, every commit is acknowledged, every offered line is taken, every change
       completes
     - liveness

The covers reach a line and a hint on the second spine stage while the change waits, a change waiting for a line
read and for a pending commit, an open transaction carried into replay, and logging resumed with a line offered.

Left out: replay's own traffic, which is a busy bit per slice; the register clock crossing; a MODE write during a
pending change; the idle mode; more than one record in flight per slice; commit markers, which the change waits for
through the counts as for lines; and separate hint and write offers (the host offers one transfer at a time). The
busy bit may clear in any cycle, so the model does not show that a change requested during replay ends the replay.
The RTL stops the decoder on the change's flush (specification, replay), and ``+test=replay_exit`` checks it.

Counterexamples
---------------

Each rule that a model depends on was checked by removing it from a copy in ``build/model`` and running the copy.
Every copy failed, and the failing trace became a test case. The traces are recorded as event lists in
``tests/cases``.

.. list-table:: Rules removed and what the checker reported
   :header-rows: 1

   * - Model
     - Rule removed
     - Reported
     - Test case
   * - oldline
     - A write looks up only after every earlier hint
     - replay base differs from the home copy: the hint joined the write's demand entry after the write, its
       reference outlived the record, and a write after a home write read the old line
     - ``murphi_write_before_hint``
   * - oldline
     - The discard drops the references on an entry held by a waiting write
     - replay base differs from the home copy
     - ``murphi_discard_after_hint``
   * - oldline
     - The discard waits for hints taken before it
     - replay base differs from the home copy (same events as above)
     - ``murphi_discard_after_hint``
   * - oldline
     - A hint takes an entry only while two are free
     - no free entry for a demand fetch
     - ``murphi_reserve_hint_alloc``
   * - oldline
     - A hint joins a demand entry only while another entry is free
     - no free entry for a demand fetch
     - ``murphi_reserve_join``
   * - oldline
     - Beats of two answers never interleave
     - two fill beats for one half in a cycle
     - ``murphi_fill_back_to_back``
   * - oldline
     - An entry with its read outstanding is kept until the fill
     - fill written into a free entry
     - ``murphi_discard_unfilled``
   * - oldline
     - No write-back into the entry
     - replay base differs from the home copy
     - ``murphi_no_writeback``
   * - oldline
     - A write of ``OLDEST`` drops every served entry (no drop)
     - replay base differs from the home copy: two hints and one write left one reference, the write's record retired
       both hints, and a write after the home write read the old line
     - ``murphi_two_hints_one_write``
   * - durability
     - Durable reports in log order, from the first block not written
     - commit acknowledged before replay can reach it
     - ``murphi_report_in_log_order``
   * - durability
     - Markers go to every slice in the mask, not only those with a count
     - commit acknowledged before replay can reach it
     - ``murphi_marker_every_slice``
   * - durability
     - Markers follow the lines on the line path
     - commit acknowledged before replay can reach it
     - ``murphi_marker_behind_lines``
   * - durability
     - Flush is held while the count is not zero (a pulse at the request instead)
     - liveness: every requested commit is acknowledged
     - ``murphi_flush_until_durable``
   * - durability
     - A late line is counted
     - acknowledged record not reported
     - ``murphi_late_line``
   * - durability
     - The mask is cleared at the commit request (cleared at the acknowledgement instead)
     - commit acknowledged before replay can reach it, at the next commit
     - ``murphi_late_line``
   * - mode
     - One switch for the whole engine (each slice switched when idle)
     - line reaches a slice in replay
     - ``murphi_mode_line_in_ingress``
   * - mode
     - The wait covers the ingress and the spine stages
     - hint reaches a slice in replay
     - ``murphi_mode_hint_in_flight``
   * - mode
     - The ports close when the change starts
     - hint reaches a slice in replay
     - ``murphi_mode_hint_in_flight``
   * - mode
     - The wait covers outstanding line reads
     - logging fill arrives during replay
     - ``murphi_mode_hint_in_flight``
   * - mode
     - Open transactions are not waited for (waited for, with the commit port closed)
     - liveness: every mode change completes, the write port takes every offered line
     - ``murphi_mode_open_txn``
   * - mode
     - The change flushes every slice
     - liveness: every taken line is logged and durable, every change completes
     - ``murphi_mode_flush``

The write-back copy repeats the fault for which write-back was taken out of the architecture. With it, a second
write of a line that shares the first write's entry is encoded against the first write's new line.

Broken copies
-------------

One broken copy of each model was run through the make target, to show that the target and the model catch a
fault::

   make model MODEL_SOURCE_DIR=build/model/variants MODELS="v7_writeback d1_lastblock m1_perslice" \
     MODEL_BUILD_DIR=build/model/broken

   model v7_writeback
     invariant "replay finds the base of every live record" failed
   model d1_lastblock
     Assertion failed: ... commit acknowledged before replay can reach it
   model m1_perslice
     Assertion failed: ... line reaches a slice in replay
   model: failed: v7_writeback d1_lastblock m1_perslice

``v7_writeback`` writes the new line into an entry that another write still needs, ``d1_lastblock`` reports a record
durable when its own last block is written, and ``m1_perslice`` switches each slice to replay when it is idle. The
target was also seen to fail with ``rumur`` off the path, with a model file missing, and with ``MODEL_TIMEOUT=10`` on
``durability.m`` (``timed out after 10 s``). The copies are not kept in the repository.

Test cases
----------

Each ``tests/cases/murphi_*.txt`` file starts with one comment line that names the bench test and says what it must
show. The other lines are events in the order in which the bench applies them, then the outcomes it checks. In the
old-line and mode cases the number in front of an event is the model's cycle, and even cycles are the slice's SRAM
read cycles. The bench keeps the order and may add idle cycles, except where a ``set`` line pins a time-out. A and B
are two lines of one slice. ``murphi_two_hints_one_write`` is not a case of ``+test=murphi``, and its events are
made in every slice by ``+test=hint_retire``.

.. list-table:: Events
   :header-rows: 1

   * - Event
     - Meaning
   * - ``hint L [L]``, ``write L [L]``
     - One beat on the hint or write port, with one or both lanes
   * - ``line T S words N``
     - A line of transaction T to slice S whose record is N words long
   * - ``line S T``, ``hint S`` (mode cases)
     - A line of T or a hint offered for slice S, held until taken
   * - ``commit T``
     - A commit request for T
   * - ``mode replay``, ``mode logging``
     - A write of ``MODE``
   * - ``fill_low L``, ``fill_high L``, ``answer S``
     - The media model's answer beats for the line read of L, or the answer to slice S's outstanding read
   * - ``hold_done S block B``, ``write_done S block B``, ``write_done S``
     - The media model holds, or gives, write-done for a block of slice S (blocks counted from 10)
   * - ``hold_answer S N``
     - The media model holds slice S's line read answers for N cycles
   * - ``occupy N``, ``release``
     - N hints of other lines of the slice whose answers the media model holds, so that two entries remain; the
       held answers are given
   * - ``discard``
     - A write of 1 to ``HINT_DISCARD``
   * - ``retire L``
     - Software retires the oldest record of L (``OLDEST`` moves past it)
   * - ``home_write L``
     - The host writes L's home copy with new data
   * - ``set REGISTER VALUE``
     - A register write before the events
   * - ``expect ...``
     - An outcome the bench checks; ``replay A write1 write2`` means that replay against the current home copies
       gives the lines of those writes, in that order

Decisions
---------

The models fixed the following rules. The specification must state each of them.

Old-line buffer:

#. A hint that matches no entry takes one only while at least two entries are free. Otherwise it is dropped, and
   its write fetches on demand.
#. A hint that matches an entry held only by a waiting write (no hint reference yet) joins it only while another
   entry is free. Otherwise it is dropped.
#. A write looks up the tag array only after every hint taken before it, or in the same cycle, has looked up.
#. Writes look up in the even cycle in which they can read and hints in odd cycles, so a hint and a write never
   allocate entries for one line in one cycle. A design that looks both up in one cycle needs a same-cycle compare.
#. Writes are looked up and read in port order. A demand fetch stalls only the slice's write path, and hint
   lookups, fills and time-outs go on.
#. Each half of a fill is written in the first odd cycle at or after its beat arrives, so one 256-bit holding
   register is enough. This needs the two beats of one answer in order, with no beat of another answer between them.
   Idle cycles between them are allowed.
#. An entry whose line read is outstanding is never freed. A discard marks it, it matches no lookup, and it is
   freed once both beats are written.
#. The time-out counts only while the entry is filled, held by no write and holds a hint. A hint or write that hits
   the entry restarts it, and no time-out fires in the cycle of a hit.
#. The discard takes effect after every hint taken before it has looked up, and the hint port is closed until it
   completes.
#. The discard drops every hint reference, including those on an entry that a waiting write holds. That entry is
   freed after the write reads it.
#. A write that matches takes one hint reference, and an entry that keeps references after the read keeps its line
   for later writes of the line. Each hint taken before the write is retired once the write's record is, so such an
   entry is dropped by the next write of ``OLDEST``, which reaches the buffer before its acknowledgement. A lookup in
   the same cycle keeps the entry, since a hint that joins it or a write that takes it is retired only by a later
   record. With the drop left out, the model fails with time-outs of 4 cycles or more. At 2 cycles the time-out
   always freed the entry before the home write, which is why the model now runs at 4.
#. The engine never writes a new line into an entry.
#. Software may write a line's home copy once no write of it is in flight, no record of it is live, and each of its
   hints is retired. A hint is retired when the next write of its line taken after it (the same cycle counts as
   after) has its record retired, or when a discard taken after the hint has completed, or when ``HINTS_LIVE``
   reads 0. ``HINTS_LIVE`` counts queued hints as well as entries. A copy that left queued hints out still passed,
   but only because the model takes a home write to be complete at the media in one step, so the specification
   should keep them in. A home write counts from its completion at the media.

Durability and commit:

#. A record is durable when its last block and every earlier block of its slice's log are written. Slices report
   records in log order.
#. A commit request sends a marker to every slice whose mask bit is set. The bit is set by every line taken since
   the transaction's previous commit request, whatever its count.
#. The marker travels the line path (ingress, spine stages, line queue) behind every line taken before the request.
#. ``sp_flush`` is a level, held to each slice while a commit is pending and that slice's count is not zero.
#. A line taken while its transaction's commit is pending is counted like any other once the ingress has sent it
   toward its slice, so an acknowledgement made after that waits for it. A line that the ingress still holds because
   its slice's line queue is full is not waited for.
#. The mask is cleared when the request sends its markers, not at the acknowledgement. A line taken while the
   commit is pending sets it again, so the next commit writes a marker behind that line.
#. A commit whose mask is empty is acknowledged without markers once every count is zero.

Mode change:

#. A MODE write closes the write, hint and commit ports from the next cycle. A transfer offered later waits until
   logging resumes.
#. The change flushes every slice.
#. The change waits until the ingress, both spine stages, every slice's queues, records, durable reports and line
   reads are empty, every count is zero and no commit is pending, and then switches every slice in one cycle.
#. The change does not wait for open transactions that have no commit request. Such a transaction stays open
   through replay and can be committed after logging resumes.
#. Filled hinted entries are dropped when the change starts. Entries with a read outstanding are waited for.
