slice-x1: a trial of the slice's clock tree without the split at the port
=========================================================================

A trial on a branch of its own, not part of the flow: the placed database of ``slice-r5`` with two changes, through
the clock tree and global routing on four threads.

* The clock port driven by ``BUFx24_ASAP7_75t_SL`` (the top's trunk buffer, which drives each slice clock pin) in
  place of ``BUFx2_ASAP7_75t_R``, written into the placed database's SDC and the level's SDC.
* ``-no_insertion_delay`` added to the tree builder's arguments, so that the clock gates and the ungated registers
  hang on one tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-r5``
     - ``slice-x1``
   * - Latency at global route, late, SS: ungated registers
     - 420 to 527 ps
     - 221 to 300 ps
   * - Latency, registers behind clock gates
     - 400 to 489 ps
     - 331 to 499 ps (the line slots' gates 450 to 499, the tag gates 348 to 382)
   * - Hold buffers after the tree
     - 5,829
     - 1,302 (455 and 847 in the two rounds)
   * - Setup WNS at global route, SS
     - -60.6 ps
     - -95.7 ps

Without the split, the builder no longer balanced the gated subtrees against the ungated registers: the gated
registers trail by up to about 200 ps, which costs setup on every path from a gated register to an ungated one. The
change is not taken into the flow. What the trial shows: a stronger clock driver takes about 100 ps out of the
latency, and a single tree cuts hold buffers by three quarters. A tree that keeps one trunk and balances the gated
subtrees with delay stages on the ungated leaves (as the top's one-sided balance does at its trunk end) has not been
tried.
