slice-eco-raw-x4: the raw choice read off the routed length adder
==================================================================

``make eco-raw-place NUM_CORES=4`` with the patch of commit ``67aadd6``, on the ECO variant of run ``slice-r11``
after its swap stage (the signed-off slice). Not routed.

In trial ``slice-eco-raw-x3`` the encoder's new compare (``byte_sum > 64``) selected all 44 inputs of the record
stage and put a mux on every length bit, so ``u_encoder.pack_length[2]`` read -124.7 ps at global routing. The patch
now takes the choice from the length adder that the slice already has (``length_words > 10``, which is the same rule,
since only a payload of 65 bytes or more rounds up to 11 words). A raw record always measures 11 words, so its length
of 10 differs only in bit 0, and bits 3 to 1 carry no select. ``tags``, ``kept`` and ``length_words`` are kept as nets
in synthesis, so that the copied logic reads the routed slice's nets rather than new taps on the measure registers.
On the frozen database the record stage's length inputs had +49.8 ps (bits 2 and 3) and the compactor's and
allocator's inputs +41 ps, so the substitution stays ahead of the register.

.. code-block:: text

   [INFO FLW-0970] eco_raw: cells added 1170, removed 384, resized 0, in all 1554 of 87025 start cells (1.79%)
   [INFO FLW-0973] eco_raw: global route: setup WNS -296.9 ps, hold WNS 4.8 ps, 30 slew misses
   [INFO FLW-0973] eco_raw: global route, repaired: setup WNS -57.2 ps, hold WNS 4.8 ps, 3 slew misses
   [INFO FLW-0973] eco_raw: global route, repaired and legalized: setup WNS -57.2 ps, hold WNS -1.5 ps, 3 slew misses

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``slice-eco-raw-x3``
     - ``slice-eco-raw-x4``
   * - Cells added, removed (share of 87,025)
     - 1,292, 423 (1.97%)
     - 1,170, 384 (1.79%)
   * - Setup at global routing, before its repair
     - -124.7 ps (``u_encoder.pack_length[2]``)
     - -296.9 ps (``u_decoder.read_pointer[3]``)
   * - Setup after the repair
     - -83.4 ps (``u_decoder.delta[233]``)
     - -57.2 ps (``u_decoder.delta[400]``), TNS -932 ps
   * - Slew misses after the repair
     - 16
     - 3

The encoder's own endpoints now read -33.2 ps after the repair (``pack_length[0]``, through the raw choice). The worst
paths are in the replay decoder, whose raw-header check feeds ``head_bad`` and from there ``parse_state``,
``next_pointer`` and ``filled``, and at taps that the copied logic puts on weak routed gates (an ``AOI21x1`` driving
17.2 fF took about 120 ps). The decoder's part of the patch was not changed. Every run synthesizes the whole slice
again, so the copied logic differs from run to run.

The patched bench passes all 19 tests (1.9982 lines a cycle with incompressible lines), the six new tests still fail
on the frozen RTL, and all eight planted faults in ``tests/cases/eco_raw_faults`` fail the raw run. Three of them
(``raw_at_equal``, ``raw_one_late``, ``kept_not_whole``) were written again against the new patch, with the same
faults.

Not run: detailed routing, the ECO slice's views and ``signoff`` on ``signoff/rlog_slice_eco.toml``.
