top-bench-1: throughput of the first RTL
========================================

``signoff run signoff/rlog_top.toml --only bench`` with the workload run alone passed every check of the bench but
measured::

    figures: bench_write_lines_per_cycle=1.8136
    workload: 3990 lines in 2200 cycles, write port not ready in 204, nothing offered in 0, hint port not ready in 0

against the goal of 1.98. A cycle-by-cycle trace of each slice over the window showed one cause: the record table of
32 entries was full, which cost 201 read slots directly and about 210 more through the shared write port stalling on
the full slice's credits. No other stage stopped a slice. Records stayed in the table too long for two reasons. The
packer read a block only after its last word was in the banks, so a block took 34.5 cycles from its last allocation
to durable, and durable records of one transaction were held until the run of that transaction ended.

Fix (commit ``7f835df``): the packer reads each row as soon as it is written, and a durable report covers at most 8
records.

.. list-table::
   :header-rows: 1

   * - Variant
     - Lines a cycle
   * - As built
     - 1.8136
   * - Packer change only
     - 1.9873
   * - Report cap only
     - 1.9027
   * - Both
     - 1.9991

Six seeds gave 1.9982 to 1.9991 with both changes. ``RECORDS_IN_FLIGHT`` stays at 32: 40 gave 1.9955 to 1.9991 and
48 gave 1.9991, so the margin is small and the peak in flight reached 31.
