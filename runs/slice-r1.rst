slice-r1: tag array guided to the inner edge, and the first clock tree
======================================================================

The run started from commit ``27b9631`` with two flow changes in the work tree that were later committed in
``6c9c60a``: an inclusive region that held the old-line buffer's tag registers (2,984 flops) beside the inner edge
during global placement only, and the new clock-tree stage. It was stopped in global routing.

The guide made placement worse. The placed slice read -185.0 ps at SS (TNS -4.6 ns) against -63.4 ps in
``slice-p3``. The spine address still passed four levels of queue, hint and replay selection before it fanned out to
the 64 comparators, and with the tag flops packed at the edge the comparators' AND trees were spread across the
region::

       540.47 v _091427_/Y (AO21x2_ASAP7_75t_SL)          end of the selection, fan-out follows
       691.15 ^ _136276_/Y (XOR2x2_ASAP7_75t_R)
       862.07 ^ _136283_/Y (AND5x1_ASAP7_75t_R)           18.7 fF, 298 ps slew
      1022.96 ^ u_buffer.compared_match[46]$_DFF_P_/D
      -185.00   slack (VIOLATED)

The region was dropped, and the RTL now selects the pins last (commit ``71282e1``).

The first tree put two staging-bank SRAMs on the leaf of a gated branch (the decoder's beat clock), because the hook
took the nearest leaf of any kind. The hook now takes only leaves of the ungated register tree. After the tree,
repair closed setup from -139.8 ps to +0.1 ps with 275 resizes, and hold repair at the fast corner found 12,725
endpoints and was still at -48.9 ps after 9,000 buffers.

Tree settings were compared on the placed database of this run, without repair (arrivals at SS in ps, hold at FF
against zero margin):

.. list-table::
   :header-rows: 1

   * - Setting
     - Ungated flops, mean
     - Gated flops, min to max
     - SRAMs, max
     - Hold endpoints failing
   * - Stock list, BUFx12 LVT
     - 443.5
     - 386.0 to 478.1
     - 493.0
     - 6,666
   * - The same with ``-balance_levels``
     - 443.5
     - 386.0 to 478.1
     - 493.0
     - 6,666
   * - Clusters of 40 within 80 um
     - 428.4
     - 359.5 to 457.3
     - 520.6
     - 6,900
   * - BUFx16f LVT, x24 root, clusters of 30 within 60 um
     - 415.7
     - 360.3 to 442.3
     - 461.9
     - 8,119
   * - The same in SLVT
     - 392.2
     - 330.4 to 403.4
     - 437.7
     - 7,304

The flow takes the last. The slice's insertion stays about 90 ps above the 300 ps share that the plan gives it,
because the 90 clock gates add a gate and a subtree of four or five levels below the register tree's depth. Most
failing hold endpoints are scan inputs, and the worst are spine-link queue slots fed from the pins with a minimum
input delay of zero, whose gated leaves arrive up to 85 ps after the mean at FF.
