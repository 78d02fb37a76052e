top-r5: the top on the views of slice-r10, stopped by congestion at global routing
==================================================================================

``make final-top NUM_CORES=8`` at commit ``bf4b409`` (the top's flow as at ``b0f032a``, whose setup repair works to
30 ps inside the clock at every stage), on the views of run ``slice-r10`` (ECO variant). The slice was then changed
again (run ``slice-r11``), so this top is a trial whose views are not the final slice's.

.. list-table:: Stages (``build/rlog_top/logs/asap7/rlog_top/base``)
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - 139 buffers by ``repair_design``; timing repair resized 132 cells (118 to another threshold)
   * - Clock tree
     - trunk of three ``BUFx12f`` over 482 um, as in ``top-r3``; groups spine 8,498 sinks, strip 2,429, ports 353
       (``top-r3``: 8,349, 2,376, 555); slice pins 324.4 to 325.1 ps at SS, slices' mean latency 242.3 ps, target
       567.0 ps; group means 573.7, 562.5 and 568.0 ps after 4, 5 and 9 delay stages
   * - Repair after the tree
     - setup: 44 buffers, 714 cells resized; hold: 2,019 endpoints, worst -69.4 ps
       (``u_ingress.line_lane[136]``/SI), 4,374 hold buffers
   * - Global routing
     - 30 extra rounds twice, then ``GRT-0116``: overflow 359 (M2 35, M4 61, M6 51, M7 212) in 107 regions, all
       at the bottom edge by the write ports' pins (x = 358 to 364 um), among ``wr_addr``, ``wr_data`` and the hold
       buffers' nets; 26 min

Why hold misses so widely: read at the fast corner on ``4_cts.odb`` (OpenSTA, placement parasitics), the SDC's
reference register for the ``clk`` ports (``at_mean_arrival``: the register nearest the mean arrival) is
``g_link[1].u_lane_select.sp_wr_data[389]`` in the spine group, clocked at 353.6 ps, while the port registers
``u_ingress.line_lane`` of the ports group are clocked at 401 to 422 ps. The ports group reaches its root through
the five shared and nine of its own delay stages, lightly loaded ``BUFx12f``, whose delay falls less from SS to FF
than the spine's loaded tree stages, and the groups are matched at SS only. Every input of the write port then
needs its data delayed by the 50 to 70 ps that the ports group lags at FF, which is the 4,374 buffers beside the
pins. Whether ``top-r3`` had the same lag was not read (its logs are gone with the earlier machine); it routed
globally without overflow.

Next: match the groups at FF as well as at SS (fewer, loaded delay stages, or a target for the ports group taken
from both corners), judged at the tree by the hold repair's endpoint count and at global routing by the overflow.
Not run: detailed routing, the top's ECO, ``signoff``.
