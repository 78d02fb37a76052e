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

Why hold misses so widely. Read on ``4_cts.odb`` with placement parasitics (OpenSTA, one session a corner), the
register groups are matched at both corners: mean clock arrival at SS 574.4 ps (spine), 563.6 (strip) and 569.6
(ports), at FF 408.1, 403.4 and 398.9 ps; the slice pins read 324.3 to 325.0 ps at SS and 240.5 to 241.2 ps at FF.
So the lag is not in the tree's matching. In the hold path of ``wr_data[10]`` into ``u_ingress.line_lane[10]`` at
FF, the SDC's reference register for the ``clk`` ports (``at_mean_arrival``, the register nearest the mean:
``g_link[1].u_lane_select.sp_wr_data[389]`` in the spine) launches the port's data at 353.6 ps, its early arrival,
while the port register captures at 422.2 ps, its late arrival, with 8 ps of uncertainty and no reconvergence
credit in the report (why none is given, though the two share the trunk, was not read). The timing derates (0.95 early, 1.05
late on cells and nets) on about 400 ps of clock path give some 40 ps of that, the spread inside the groups
(ports 390.4 to 422.2 ps at FF) the rest. Every input of the write port then needs 40 to 70 ps of data delay, which
is the 4,374 buffers beside the pins. Whether ``top-r3`` had as many was not read (its logs went with the earlier
machine); it routed globally without overflow.

Next: reduce the pessimism that the port paths carry, without changing the port budgets of the specification:
find why the port paths get no reconvergence credit for the shared trunk, or give the registers that take input ports an earlier
target than those that drive output ports; judge each at the tree by the hold repair's endpoint count and at
global routing by the overflow.
Not run: detailed routing, the top's ECO, ``signoff``.
