rtl-r4: a line written again and again keeps its buffered line, RTL frozen at 048748e
====================================================================================

The RTL of ``1ab6aa1`` dated a served entry of the old-line buffer only at its first read. A line written again and
again, each of its hints taken before its latest write, keeps one entry that every write reads, and four epochs (64
tail blocks) after the first read that entry was marked undated, so that every write of ``OLDEST`` dropped it,
however far behind the tail the new value lay. Each next write of the line then missed and stalled its slice's write
path for a demand line read. The RTL is frozen again at ``048748e``, and both levels are laid out again from it.

Cause and mend
--------------

A home write of a line needs every record of the line retired, the latest write's included, so the record that
decides when the buffered line may go is that of the latest write that read it. In ``rtl/oldline_buffer.sv`` the
branch that sets ``served_epoch`` and clears ``undated`` ran only for a read with ``served`` still clear; it now runs
at every read of the entry. A write of ``OLDEST`` drops a served entry when the record of the latest write that read
it may lie before the new value (``doc/spec.rst``, Old-line buffer; interface document, Requests that meet;
integration notes, Rules for software). The epochs, the link's distance and the drop timing are unchanged.

Tests
-----

``scripts/bench_runs.sh`` with Verilator 5.046, seed 1, on the RTL before (``97aacf9``) and after (``048748e``), with
the bench of this change.

.. list-table::
   :header-rows: 1

   * - Test
     - ``97aacf9``
     - ``048748e``
   * - ``rewrite_often``: two lines of each slice take every fourth line of it, interface's bounds, ``OLDEST``
       advanced every 500 cycles at least 40 and then 64 blocks behind the tail
     - 0.8925 and 0.7295 lines a cycle; fails
     - 2.0000 and 2.0000, each of the eight lines read once, ``HINTS_EXPIRED`` 0
   * - ``oldest_latest``: two writes read a line 70 blocks apart; ``OLDEST`` between their records, then past the
       second
     - fails the kept case (``HINTS_LIVE`` reads 0 after ``OLDEST``)
     - pass: kept with one line read, dropped and the new home copy fetched with two
   * - The twelve sign-off runs (``design.json``)
     - not run
     - all 12 pass

``make eco-raw-bench`` passes 32 of 32 with the bench patch regenerated, and ``make eco-raw-bench-frozen-rtl`` fails
all six raw record tests on the frozen RTL. The Murphi model of the buffer (``make model``) drops every served entry
at every write of ``OLDEST``, the most that any dating can drop, so the dates are not in it and it is unchanged.

In scratch copies of ``+test=rewrite_rate`` on ``048748e`` whose host wrote ``OLDEST`` closer to the tail, the bound
window with a fifth of the lines written again gave 1.0490 lines a cycle at 2 blocks and more behind the tail
(every 500 cycles), 1.7255 at 12, and 2.0000 at 24 (``doc/verification.rst``, Known weaknesses).

Cost
----

.. list-table:: The flow's synthesis of ``rlog_slice``
   :header-rows: 1

   * - RTL
     - Cells
     - Area (um2)
   * - ``1ab6aa1``
     - 84,450
     - 17,454.7
   * - ``048748e``
     - 84,051
     - 17,410.2

The slice is laid out again from this synthesis in run ``slice-r15``.
