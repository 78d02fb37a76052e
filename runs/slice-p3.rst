slice-p3: placement of the reworked old-line buffer
===================================================

The slice was run from commit ``ebd15c6`` (RTL of ``a4401ef``): the buffer's free-entry search registered one cycle
ahead, the spine link budget at 300 ps, and the flow's SDC still timing the free ``scan_en`` at half the period.
Synthesis gave 81,128 cells and 17,036 um2 with the SRAMs, the outline became 286.4 by 131.8 um of core, and
placement reached 50% (18,796 um2). Every gate passed, and the four chains are 4,469 to 4,470 flops long.

The placement gate read, in the functional mode::

    timing rlog_slice func slow: setup WNS -63.4 ps TNS -1627.1 ps, hold WNS 13.6 ps
    timing rlog_slice func fast: setup WNS 230.0 ps TNS 0.0 ps, hold WNS -2.7 ps

against the aim of -45 ps before the clock tree. Of the failing endpoints, the worst are the buffer's compare flops,
fed from the spine pins::

    300.00  300.00 ^ input external delay
            335.43 ^ input414/Y (BUFx2_ASAP7_75t_L)
            511.42 ^ place12638/Y (BUFx6f_ASAP7_75t_L)
            737.75 ^ place11904/Y (BUFx3_ASAP7_75t_L)
            916.64 ^ u_buffer.compared_match[61]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           -63.45   slack (VIOLATED)

When the line queue is empty the buffer compares the address at the pins, which the 6-cycle requirement needs in one
phase of the read slot. The address then fans out to 64 comparators, and the placer put the tag array in the
south-west of the slice (green in ``rlog_slice_place.png``), about 200 um from the inner edge, so 400 ps go in
buffers and wire. The flow's own report, which still timed ``scan_en``, read -227 ps from that input; the flow now cuts
only the setup of ``scan_en`` (commit ``0c07430``), not yet run.

Next: hold the tag array and its comparators beside the inner edge, where the plan puts them, with a placement guide
from the floorplan script. Not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-p2
     - slice-p3
   * - WNS, TNS at SS (func)
     - -122.7 ps, -8.1 ns
     - -63.4 ps, -1.6 ns
   * - Hold at FF before repair
     - -2.6 ps
     - -2.7 ps
   * - Cells placed
     - 80,731 synthesized
     - 81,810 (7.5% SLVT, counted on the placed database)
   * - Utilization
     - 50.5%
     - 50.0%
