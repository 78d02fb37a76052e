slice-x3: a trial of one clock tree over leaf drivers
=====================================================

A trial on a branch of its own, not part of the flow: the placed database of ``slice-r6`` (commit ``83213e8``,
clock port driven by ``BUFx8``) through the clock tree and global routing on four threads, with the hook
``flow/scripts/leaf_gates.tcl`` ahead of the tree builder (``LEAF_SIZE=24``), which

* splits every clock gate's registers into clusters of at most 24 by recursive bisection of their places, clones the
  gate (same enables) for each further cluster and gives all gates ``ICGx4_ASAP7_75t_SL``: 90 gates, 546 clones;
* hangs the ungated registers, in clusters of at most 24, on a ``BUFx4f_ASAP7_75t_SL`` each: 256 leaf buffers;
* runs the tree builder with ``-no_insertion_delay -clk_nets clk``, so that it builds one tree over the 892 leaf
  drivers (path depth 2 to 3) and nothing below them.

Branch ``x3a`` left the SRAMs' clocks to ``post_cts.tcl`` (hung on a leaf net of the tree). Branch ``x3b`` gave each
SRAM's clock a ``BUFx4f`` leaf driver of its own at the registers' level (the hook as committed).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-x2a`` (the flow of ``slice-r6``)
     - ``x3a``
     - ``x3b``
   * - Latency after the tree, late, SS, placement parasitics: ungated, gated
     - 316 to 381 ps, 290 to 350 ps
     - 234 to 288 ps, 239 to 363 ps
     - not read
   * - Latency at global route: ungated, gated
     - 335 to 441 ps, 316 to 394 ps
     - 260 to 359 ps, 265 to 387 ps
     - 271 to 341 ps, 270 to 397 ps; SRAMs 312 to 333 ps
   * - Setup WNS and TNS at global route, SS
     - -57.4 ps, -7,358.6 ps
     - -48.9 ps, -5,199.9 ps
     - -49.4 ps, -4,596.3 ps
   * - Hold WNS at global route
     - -32.2 ps
     - -40.1 ps (``u_media.in_data[62]`` into the old-line buffer's low SRAM)
     - -17.4 ps

The worst setup path of ``x3a`` runs from an input port (``sp_wr_addr[19]`` to
``u_buffer.compared_match[27]``); between registers the launch and capture clocks share the tree down to the leaf
drivers. The worst hold path ends at an SRAM whose clock ``post_cts.tcl`` hangs on a leaf net of the tree itself, one
stage ahead of the registers' leaf drivers; ``x3b`` gave the SRAMs leaf drivers of their own, and its worst hold
path is between registers (``u_compactor.high_shifted[3678]`` to ``u_compactor.stage_words[31]``), its worst setup
path ``u_link.replay_mode`` to ``u_buffer.compared_match[24]``. ``x3b`` is the best of all branches at global route
in setup, TNS and hold. Not taken into the flow in this run: it needs its own routed run, and the top was being
built against the views of ``slice-r6``.
