rtl-r3: lines written again keep their buffered line, RTL frozen at 1ab6aa1
==========================================================================

In the RTL of ``f606b1d`` a write took every hint on its old-line buffer entry and freed the entry at its read, so
that a hint left behind could not keep the line past a home write. A line written again while an earlier write of
it was in flight then missed, fetched on demand and stalled its slice. The interface lets several hints and writes
of one line be in flight in any order and sets no limit on lines written again, and the bench's rate runs wrote
distinct lines only, so none of them showed it. The RTL is frozen again at ``1ab6aa1`` (commits ``e9b1556``,
``7c8f003`` and ``1ab6aa1``), and both levels are laid out again from it.

Cause and mend
--------------

A home copy can change only after every hint and record of its line is retired, and a record is retired only by a
write that moves ``OLDEST``. A write now takes one hint from its entry's count, and an entry that keeps hints after
a read is kept as served. A write that moves ``OLDEST`` drops a served entry when the record of the write that first
read it may lie before the new value. The entry is dated by the epoch of 16 tail blocks in which it was first read,
the link passes the distance of the new value behind the tail, and an entry four epochs old is undated and dropped by
any moving write (``rtl/oldline_buffer.sv``, ``rtl/slice_link.sv``, ``rtl/tail_allocator.sv``; ``doc/spec.rst``,
Old-line buffer).

The first form of the mend (``e9b1556``) dropped every served entry at every write of ``OLDEST``. A review of it in
simulation found two faults. A claimed read in the cycle of the drop left an entry busy with no hint and no claim,
out of reach of the time-out and of a mode change (a bench of the buffer alone). And a host that advanced ``OLDEST``
during traffic cost every line written again its buffered line. ``7c8f003`` keeps a claimed entry and ignores a
write of the present value, and ``1ab6aa1`` dates the entries.

Tests
-----

``scripts/bench_runs.sh`` on the RTL before (``e9b1556^``, the RTL of ``f606b1d``), the two intermediate forms and
the frozen one, with the bench of ``225990c``, Verilator 5.046, seed 1.

.. list-table::
   :header-rows: 1

   * - Test
     - ``e9b1556^``
     - ``7c8f003``
     - ``1ab6aa1``
   * - ``rewrite_rate``: rate mixes' settings, 5% and 20% written again
     - 1.5550, 1.0165
     - 2.0000, 2.0000
     - 2.0000, 2.0000
   * - ``rewrite_rate``: interface's bounds with ``OLDEST`` advanced every 500 cycles, 5% and 20%
     - 0.6290, 0.2690 (before the ``OLDEST`` writes were added)
     - 1.6410, 0.9195
     - 2.0000, 2.0000
   * - ``oldest_epochs``
     - fails all four cases
     - fails the kept case (two line reads)
     - pass
   * - ``workload`` (a fifth written again)
     - 0.7500
     - 1.9991
     - 1.9991
   * - ``rate_mixes`` (a fifth written again)
     - 1.0377, 1.0227, 1.0610
     - not run
     - 2.0000, 2.0000, 1.9920
   * - ``hint_retire``
     - pass
     - pass
     - pass, and fails with the drop tied off

All 23 tests pass on ``1ab6aa1``, and ``make eco-raw-bench`` passes 29 of 29 with the bench patch regenerated on
the new bench. Three older expectations go back to one line read for two hints and two writes of a line: the
``same_line_hhww`` and ``both_lanes`` cases of ``+test=murphi`` and the hint counts of ``+test=hints``. In
``oldest_epochs`` each of three planted faults in the dating (never undated, no dated drop, every moving write
drops) fails exactly one case.

The Murphi model of the buffer (``make model``) takes one reference per write, keeps served entries, and drops them
at a write of ``OLDEST`` that reaches the buffer before its acknowledgement (751,776 states, 111 s). A copy without
the drop fails "replay finds the base of every live record" with time-outs of 4 cycles, and passed with the 2 of the
model before, whose time-out always freed the entry first, so the model now runs at a time-out of 4 with 3 hints.

Cost
----

.. list-table:: The flow's synthesis of ``rlog_slice``
   :header-rows: 1

   * - RTL
     - Cells
     - Area (um2)
   * - ``f606b1d``
     - 80,785
     - 17,013.2
   * - ``e9b1556``
     - 82,284
     - 17,177.9
   * - ``1ab6aa1``
     - 84,450
     - 17,454.7

The served flags, the one-hint count and the dates cost 441 um2 (2.6%). On the outline held to the die limit the
floorplan gives a core of 273.89 x 129.60 um in a die of 278.21 x 133.92 um (37,258 um2), at 54.3% utilization at
placement (run ``slice-r14``).

Not covered
-----------

A host that advances ``OLDEST`` to blocks closer than about 20 blocks behind the tail drops entries that a line
written again still needs (``doc/verification.rst``, Known weaknesses). The ordering of lane 1 of a hint beat whose
two hints name one slice is defined in the interface document, and no bench test makes it.
