slice-eco-raw-x5: the decoder's raw checks beside the frozen header checks
==========================================================================

``make eco-raw-place NUM_CORES=4`` with the patch of commit ``491928e``, on the ECO variant of run ``slice-r11``
after its swap stage. Not routed.

After ``slice-eco-raw-x4`` the worst paths were in the replay decoder. On the frozen slice the header paths from
``read_pointer[0]`` through the word select and the header checks to ``consume`` have 27 to 47 ps (``parse_state``
+26.9, ``filled`` +33.6, ``read_pointer`` +39.6, ``next_pointer`` +46.7), so the raw check placed in series behind
``head_bad`` could not fit. The select on ``descriptors`` also made the ECO copy all 64 of its input cones, which tap
the buffer word bits at weak ``AOI21x1`` gates (one tap of 17.2 fF cost about 120 ps on ``delta``).

``head_bad`` is now the frozen logic, which takes every raw header as malformed. The raw check is made on each of
the two word registers in parallel, ``read_pointer[0]`` picks one result, and it joins last
(``consume = coded_consume || raw_taken``). The frozen next state of ``descriptors`` and ``window_offset`` is kept as
a net and the raw values are forced over it with a mask, so each bit gets one new gate on its routed input net. A
Yosys induction proof (``equiv_make``, ``equiv_simple``, ``equiv_induct``) shows the new decoder equivalent to the
one of ``67aadd6`` at all 6,302 points, every register and output included.

.. code-block:: text

   [INFO FLW-0970] eco_raw: cells added 1057, removed 162, resized 0, in all 1219 of 87025 start cells (1.40%)
   [INFO FLW-0973] eco_raw: global route: setup WNS -53.1 ps, hold WNS 4.8 ps, 0 slew misses
   [INFO FLW-0973] eco_raw: global route, repaired: setup WNS -23.5 ps, hold WNS 4.8 ps, 0 slew misses
   [INFO FLW-0973] eco_raw: global route, repaired and legalized: setup WNS -23.9 ps, hold WNS -1.5 ps, 4 slew misses

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``slice-eco-raw-x4``
     - ``slice-eco-raw-x5``
   * - Cells added, removed (share of 87,025)
     - 1,170, 384 (1.79%)
     - 1,057, 162 (1.40%)
   * - Setup at global routing, before its repair
     - -296.9 ps (``u_decoder.read_pointer[3]``)
     - -53.1 ps, TNS -581 ps (``u_staging.entry_word[885]``); decoder -17.7 ps
   * - Setup after the repair
     - -57.2 ps, TNS -932 ps (``u_decoder.delta[400]``)
     - -23.5 ps, TNS -307 ps, 85 endpoints (``u_encoder.pack_kept[23]``); decoder only ``replay_done`` -3.3 ps
   * - Slew misses after the repair, after legalization
     - 3
     - 0, 4

The remaining misses are on the encoder's side, at ``pack_kept``, ``pack_tags``, ``pack_length`` and the staging
bank behind them. The patched bench passes all 19 tests, the six new tests still fail on the frozen RTL, and all eight
planted faults fail the raw run; three of them (``raw_tags_unchecked``, ``raw_length_unchecked``, ``window_offset``)
were written again against the new lines. ``raw_length_unchecked`` now accepts a raw header of any length, where the
earlier one still refused lengths under 2 and over 11.

Not run: detailed routing, the ECO slice's views and ``signoff`` on ``signoff/rlog_slice_eco.toml``.
