slice-x2: three trials of the slice's clock at global route
==========================================================

Three branches from the placed database of the slice, each through the clock tree and global routing on four threads
in a build folder of its own, beside a rebuild of the committed flow (commit ``0183b0a``) to global routing that gave
the figures of ``slice-r5`` again to the digit. The latencies are the late arrivals at SS with global-route
parasitics, read by an ad-hoc script on each database (not committed; it walks each register's clock pin up through
buffers to a clock gate or the port).

* ``x2a``: the clock port driven by ``BUFx8_ASAP7_75t_SL`` in place of ``BUFx2_ASAP7_75t_R``. ``signoff``'s early
  run refused ``BUFx24`` ("no mid-size cell (drive 8 at most)") and passed ``BUFx8``.
* ``x2b``: ``x2a`` and ``set_routing_layers -clock M4-M6`` ahead of global routing, so that clock wires would go where
  the tree builder estimated them (M5). Its database came out byte for byte that of ``x2a``: the setting changed
  nothing, and clock nets still route on M2 and M3 (a leaf net of 30 sinks spanning 70 um had guides on M1 to M4
  only, and 37.9 ps of wire delay to one sink at FF).
* ``x2c``: ``x2b`` with clusters of 20 sinks and 40 um in place of 30 and 60.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow (``slice-r5`` placement)
     - ``x2a``
     - ``x2c``
   * - Latency after the tree, placement parasitics: ungated, gated
     - 400 to 465 ps, 372 to 433 ps
     - 316 to 381 ps, 290 to 350 ps
     - 317 to 359 ps, 286 to 354 ps
   * - Hold buffers after the tree
     - 5,829
     - 5,488
     - not read
   * - Latency at global route: ungated, gated
     - 420 to 527 ps, 400 to 489 ps
     - 335 to 441 ps, 316 to 394 ps
     - 337 to 386 ps, 316 to 396 ps
   * - Port arrival of the clock, late and early
     - 118.4 and 84.2 ps
     - 45.2 and 21.1 ps
     - as ``x2a``
   * - Setup WNS and TNS at global route, SS
     - -60.6 ps, -8,043.7 ps
     - -57.4 ps, -7,358.6 ps
     - -64.3 ps, -8,305.7 ps
   * - Hold WNS at global route (both corners)
     - -34.1 ps
     - -32.2 ps
     - -37.1 ps
   * - Overflow
     - 0
     - 0
     - 0

The worst setup path of ``x2a`` still launches behind a clock gate (``u_compactor.stage_position[1]``, 359.6 ps) and
captures at an ungated register (``u_staging.entry_word[0][102]``, 300.6 ps early), with no reconvergence credit:
the two trees still part at the port. The worst hold path (``u_compactor.quad_header[33]`` to
``u_compactor.stage_words[33]``) captures 37.9 ps of wire after its leaf buffer.

``x2a`` was taken into the flow (the SDC's clock driver and its ``[[timing.port]]`` entry). Its clock-tree and
global-route databases were copied into the flow's build folder under the new stage keys, since synthesis and
placement time the clock as ideal and the driver of the clock port changes nothing before the tree; the next run
from an empty folder repeats them. The tighter clusters of ``x2c`` narrowed the ungated spread but lost setup and
hold, and were left out. Routing the clock on M4 and above needs another means than ``set_routing_layers -clock``.
