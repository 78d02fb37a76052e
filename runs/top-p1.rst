top-p1: first placement of the top level
========================================

The top was synthesized with the slice as a black box (41,090 cells of its own, 11,351 flops) and placed with the
four slices at the size of ``slice-p1``'s views, R0 on the left and MY on the right, around a 60 um spine. The die is
656.2 by 313.2 um, against the plan's 510 by 245, because the slice grew with its synthesis.

The floorplan check passed: spine 60.05 um, channel between upper and lower slices 12.00 um, bottom strip 28.03 um.
Placed timing::

    timing rlog_top func slow: setup WNS -194.3 ps TNS -100530.8 ps, hold WNS 15.8 ps
    timing rlog_top func fast: setup WNS 50.0 ps TNS 0.0 ps, hold WNS 3.9 ps

The worst paths start at the ``wr_valid`` input (455 ps) and drive the enables of about 1,100 port register flops in
the ingress directly. This is open.

The placement gate failed on 28 unconstrained endpoints, ``med0_out_addr`` to ``med3_out_addr`` bits 1:0 and 39:35.
Those bits are constant inside the slice, so its view has no arc for them. The top now drives them as constants
(commit ``cae80ba``), which has not been placed again.
