slice-eco-raw-r1: the raw record ECO on the routed slice, routed
================================================================

``make eco-raw NUM_CORES=8`` at commit ``609a2d1`` (patches in ``eco/``), started from the ECO variant's final
database of run ``slice-r8``, the frozen slice. Its detailed routing ran alone on the machine.

.. code-block:: text

   [INFO FLW-0965] eco_raw: 152 sinks moved, 1269 cells added (5 registers, 426 taps)
   [INFO FLW-0966] eco_raw: 410 cells without a load removed
   [WARNING FLW-0969] eco_raw: repair_design stopped: RSZ-3006
   [WARNING FLW-0968] eco_raw: net eco_raw_net_246 held, repair_design runs again
   repair_timing -setup: WNS -224.6 ps to +3.5 ps at global routing (4 buffers, 21 cells resized, 2 cloned)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.   (82 endpoints, WNS -2.9 ps)
   [INFO FLW-0970] eco_raw: cells added 1285, removed 410, resized 0, in all 1695 of 87422 start cells (1.94%)
   [INFO FLW-0972] eco_raw: wires of 754 nets removed
   detailed routing: 11151, 1283, 844, 43, 0 violations; 28 min 8 s, peak 35.3 GB
   [INFO FLW-0979] eco_raw: routed clean on attempt 1

``repair_design`` stopped once on ``eco_raw_net_246``, the new scan hop into the held register
``u_encoder.record_addr[0]``, whose only load is a held pin; the net was held and the repair ran to its end. Hold
repair could not mend 82 endpoints, because the cells and nets on their paths are start cells, which the ECO holds.
``make eco-raw-except`` wrote the same 410 removed cells into ``signoff/rlog_slice_eco.toml``, and
``make eco-raw-views`` wrote the ECO slice's abstract and timing views.
