slice-eco-raw-x6: the raw choice beside the length adder (not kept)
====================================================================

``make eco-raw-place NUM_CORES=4`` on the ECO variant of run ``slice-r11``, with an encoder change on top of the patch
of ``491928e``. The change was not committed, and the patch stays as at ``491928e``.

In ``slice-eco-raw-x5`` the encoder missed because ``raw`` came after the routed length adder (its carry at 946 ps,
``raw`` at 1,071 ps, then two buffers for its 41 loads, against 1,106 ps required at ``pack_kept[23]``), and the
copied logic tapped four of the adder's inner nets. On the frozen slice ``pack_kept[23]`` has +593.5 ps and
``pack_length[2]`` +49.8 ps. The trial computed ``raw`` beside the adder instead: each word's shortfall from nine
bytes, summed in a tree that saturates at 8, with ``raw`` where the sum is 7 or less, which is ``byte_sum >= 65``
for every value the measure registers can hold (a Yosys SAT proof, and 400,000 cycles of lockstep simulation against
the encoder of ``491928e``). The bench, the new tests on the frozen RTL and all eight planted faults behaved as
required.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``slice-eco-raw-x5``
     - ``slice-eco-raw-x6``
   * - Cells added, removed (share)
     - 1,057, 162 (1.40%)
     - 1,177, 162 (1.54%)
   * - Setup after the repair at global routing
     - -23.5 ps (``u_encoder.pack_kept[23]``)
     - -109.7 ps (``u_decoder.next_pointer[0]``), TNS -1,460 ps
   * - Encoder's outputs after the repair
     - -23.9 ps worst
     - +23.7 ps worst
   * - Slew misses after legalization
     - 4
     - 15

The encoder closed, but the decoder, which the trial did not change, came out of synthesis mapped differently: the
kept nets ``coded_consume`` and ``coded_malformed`` drive nothing, and the copy of the pointers' and ``filled``'s
next state now starts at a tap on a weak routed inverter at 780 ps instead of a routed net at 585 ps, on registers
with +34 to +47 ps on the frozen slice. Synthesizing the patch of ``491928e`` again gave its ECO exactly, so the
regression comes from the encoder change's effect on synthesis, and ``(* keep *)`` on the decoder's terms does not
hold the mapping. The next step is to force the raw values over the frozen next state of the decoder's pointers,
``filled`` and ``parse_state`` with a mask, as ``491928e`` does for ``descriptors``, and then to take the encoder
change again.
