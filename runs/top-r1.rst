top-r1: the top against the routed slice's views
================================================

The run took commit ``02f8d93`` (top flow as in ``b9f1bf0``) with the views of ``slice-r6`` (ECO variant, one corner
a session), from synthesis in an empty build folder, on eight threads, beside the slice's ``signoff`` run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis to placement
     - synthesis 42 s, global placement 4 min 28 s, placement repair 3 min 14 s: setup WNS -6.9 ps (``scan_out[12]``)
       with ideal clocks
   * - Clock trunk and tree
     - trunk of 7 buffers over 495.5 um; slice pins 433.7 to 435.4 ps; the top's registers balanced to a mean of
       745.6 ps against the slices' mean latency of 314.0 ps (offset -2.9 ps after 9 stages); slowest slice sink
       about 811 ps from the corner pin at SS (placement parasitics)
   * - After the tree and repair
     - setup WNS -70.0 ps (``scan_out[12]``); hold -5.9 ps at ``u_ingress.beat_addr[35]`` after 6,848 buffers
       (placement parasitics); 11 min 26 s
   * - Global route
     - no overflow on the first attempt, 6 min 10 s; M2 21.0%, M3 24.7%, M4 21.4%, M5 20.1%, M6 11.6%, M7 14.6% of
       the adjusted capacity; 1,042,175 um
   * - Detailed route
     - running when this record was written
