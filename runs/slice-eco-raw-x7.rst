slice-eco-raw-x7: the decoder's raw case as one gate over the coded next state
==============================================================================

``make eco-raw-place NUM_CORES=4`` on the ECO variant of run ``slice-r11`` after its swap stage, three times: with the
patch of ``d7a76a3``, with the flow of ``ac8df56``, and with the patch of ``7de7667``. Not routed. The patch of
``7de7667`` gives the best result of the raw record ECO so far and replaces the one of ``491928e``.

In ``slice-eco-raw-x6`` the encoder change made synthesis map the decoder afresh, and the ECO copied the pointer
logic from a weak routed tap. The decoder now keeps the coded parser's next state of ``parse_state``,
``read_pointer``, ``next_pointer``, ``filled`` and ``replay_malformed`` as nets, stepped with the frozen
``consume``, and forces the raw record's values over it at each register. The coded parser takes a raw header as
malformed and goes to ``PARSE_STOP``, so ``parse_state`` needs only bit 2 cleared (``PARSE_STOP`` to ``PARSE_HEAD1``)
and bit 0 set (``PARSE_DESCRIPTORS`` to ``PARSE_EXPAND``). ``make eco-raw-decoder-equiv`` (Yosys,
``flow/eco_raw/decoder_equiv.tcl``) proves the new decoder equal to the one of ``491928e`` at all 3,543 points, every
register and output bit: ``equiv_simple -seq 2`` proves them all with the other points as assumptions, and
``equiv_induct`` finds none left. It fails on the planted decoder faults (``raw_reads_descriptors`` and
``window_offset`` 1 point, ``raw_tags_unchecked`` and ``raw_length_unchecked`` 16) and on a copy without ``rst_n`` in
the raw step (the 10 pointer bits). The beat registers' clock gates are taken out for the proof, so the beat
registers load in every cycle on both sides. The encoder change of ``slice-eco-raw-x6`` was then taken again.

With both changes (``d7a76a3``) the encoder closed and ``u_decoder.next_pointer[3]`` read -22.6 ps. The routed
register input is an ``AND2x2`` of the incrementer's ``XOR2x2`` and a clear term. That net is not matched, most
likely because the reset and clear terms leave it nearly constant under the patch's patterns, which the matcher's
balance rule refuses. The AND is then copied, behind a tap buffer on the XOR (22.0 ps) and ahead of the raw gate
(``AO21x2``, 24.4 ps). Two changes followed:

* ``ac8df56``: a tap whose start net keeps no other load, once the gates without a load are removed, is taken out
  (105 of 434), and a net that feeds new cells alone is left to the repair. Without the second half
  ``repair_timing`` stopped on the joined net (``ODB-0372 Attempt to disconnect iterm eco_raw_106/B of dont_touch net
  _057301_``) and read -9.7 ps. With both, -7.0 ps at ``next_pointer[3]`` alone.
* ``7de7667``: the pointers' step (``consume`` applied) is kept apart from their clears (reset, start, a skipped
  block and the raw header), and the clears and the raw values join the step in one ``AO21``. Proved again at 3,543
  points. The ECO's gate now follows the routed ``XOR2x2`` (1,094.0 ps) directly, and ``next_pointer[3]`` reads
  +15.4 ps.

.. code-block:: text

   [INFO FLW-0958] eco_raw: 104 taps taken out, their start nets left with no other load
   [INFO FLW-0970] eco_raw: cells added 1019, removed 145, resized 0, in all 1164 of 87025 start cells (1.34%)
   [INFO FLW-0973] eco_raw: global route: setup WNS -85.2 ps, hold WNS 4.8 ps, 44 slew misses
   [INFO FLW-0973] eco_raw: global route, repaired: setup WNS -6.4 ps, hold WNS 4.8 ps, 0 slew misses
   [INFO FLW-0973] eco_raw: global route, repaired and legalized: setup WNS -6.4 ps, hold WNS -1.5 ps, 0 slew misses

.. list-table:: Before and after (global routing's parasitics, SS)
   :header-rows: 1

   * - Figure
     - ``slice-eco-raw-x5`` (``491928e``)
     - ``d7a76a3``
     - ``7de7667``
   * - Cells added, removed (share of 87,025)
     - 1,057, 162 (1.40%)
     - 1,171, 148 (1.52%)
     - 1,019, 145 (1.34%)
   * - Setup at global routing, before its repair
     - -53.1 ps
     - -44.9 ps
     - -85.2 ps
   * - Setup after the repair
     - -23.5 ps, TNS -307 ps, 85 endpoints
     - -22.6 ps, TNS -43 ps, 6 endpoints
     - -6.4 ps, TNS -17 ps, 3 endpoints
   * - Setup after legalization
     - -23.9 ps
     - -22.6 ps
     - -6.4 ps
   * - Worst decoder endpoint after the repair
     - -3.3 ps (``replay_done``)
     - -22.6 ps (``next_pointer[3]``)
     - +15.4 ps (``next_pointer[3]``)
   * - Worst encoder output after the repair
     - -23.5 ps (``pack_kept[23]``)
     - above +7.4 ps
     - +13.0 ps (``pack_length[3]``)
   * - Hold after legalization, slew misses
     - -1.5 ps, 4
     - -1.5 ps, 0
     - -1.5 ps, 0

The three endpoints left are ``u_staging.entry_word[364]``, ``[376]`` and ``[383]`` (-6.4, -6.2, -4.5 ps), on a path
with no new gate: ``u_compactor.stage_position[2]`` through net ``net11430`` (``place11431``, 52 loads) to an
``OA211x2`` that takes 162.6 ps with its wire. The ECO removed one load of that net (the old input logic of
``entry_word[373]``), so its wires were removed and it was routed globally again, and the repair holds old cells and
nets. In the run with ``ac8df56`` and the patch of ``d7a76a3`` the same endpoints read better than +13 ps. Whether
they stand after detailed routing is not known. The figures after the repair come from a fresh session on
``7_eco_placed.odb`` with global routing's parasitics, which reads hold at +4.8 ps where the repair's session reads
-1.5 ps, as in every trial since ``slice-eco-raw-x3``.

Each of the three patches passes all 19 tests of ``make eco-raw-bench`` (1.9991 lines a cycle, 1.9982 with
incompressible lines), the six new tests fail on the frozen RTL, and all eight planted faults fail the raw run. The
faults ``raw_at_equal`` and ``raw_one_late`` were written again against the shortfall sum, as in
``slice-eco-raw-x6``, and ``raw_reads_descriptors`` now drops the set of ``parse_state`` bit 0, the same fault. The
others were written again only where their lines moved. The encoder's raw term was checked again by a Yosys SAT
proof of the term alone against ``length_words > 10`` over every byte count the measure registers can hold, which
fails against ``> 9``. That proof is not kept in the repository.

``make eco-raw-function`` on the patch of ``7de7667`` passes design, bench, coverage (lines 98.4%, branches 97.8%) and
mutants (29 of 30, 18 of 20), with lock not applicable in this checkout. The decoder's uncovered lines are all in
logic that the patch did not change, and the draw put one mutant on a renamed line (``hint_pending_next``), which
was caught.

Not run: detailed routing (``make eco-raw-route``), the ECO slice's views, ``signoff`` on
``signoff/rlog_slice_eco.toml`` beyond its function checks, and the top with the ECO slice.
