slice-p1: first placement of the slice
======================================

The first synthesis of the whole slice gave 79,769 cells and 16,860 um2 with the SRAMs (5,128 um2 of flops), against
the plan's estimate of 26,000 cells. The outline was sized from it at 54%, and placement reached 51%.

Placed timing missed by 281 ps. The worst path ran from the slice's mode register through the old-line buffer's
lookup source select, the 64-entry tag compare and the entry select to the SRAM address::

    u_link.mode[0]$_SDFF_PN0_/QN (SDFHx2_ASAP7_75t_L)          83.75
    ... 18 gates ...
    u_buffer.u_low.u_ram/addr_in[2] (fakeram7_64x256)         1113.34   data arrival time
                                                               832.00   data required time
                                                              -281.34   slack (VIOLATED)

Of 1,846 failing endpoints, about 1,000 started at the mode register and ran through the buffer, and 831 started at
the slice's ``rst_n`` input (455 ps of input delay straight into the synchronous reset logic, -169 ps).

Fix: the buffer compares the queue head one cycle ahead and drives the SRAMs from flops, and ``rst_n`` is registered
at the slice pin (commit ``78efd2f``). The result is in ``slice-p2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-p1
   * - Cells after synthesis
     - 79,769
   * - Area at placement
     - 18,844 um2, 51%
   * - WNS, TNS at SS
     - -281.3 ps, -1,125.9 ns
