slice-p2: placement after the old-line buffer rework
====================================================

The slice was run from the work tree at commit ``78efd2f``, with the buffer's compare one cycle ahead and ``rst_n``
registered at the pin. Synthesis gave 80,731 cells (17,749 flops, 11.1% SLVT) and the outline became 289.9 by
129.6 um of core. Placement reached 50.5%.

The flow's own report still read -277.7 ps, from a path that starts at ``sp_wr_addr[3]`` with 455 ps of input delay
and compares the pins directly when the line queue is empty::

    sp_wr_addr[3] (in)                                         459.92
    ... tag compare and match reduction ...
    u_buffer.compared_index[1]$_DFF_P_/D                      1145.57   data arrival time
                                                              -291.51   slack (VIOLATED)   (global placement)

The spine link's budget had been set to half the period without a derivation. Derived from the spine's flops beside
each slice (``doc/floorplan.rst``), the outside part needs 213 ps in and 190 ps out, so the budget became 300 ps both
ways, which leaves the top 87 and 110 ps. The placement gate then read, in the functional mode::

    timing rlog_slice func slow: setup WNS -122.7 ps TNS -8.1 ns
    timing rlog_slice func fast: hold WNS -2.6 ps

The remaining failures start at the mode register and at the buffer's busy flags and run through the hint allocation
(the free-entry search was a chain of about 20 gates). The search is registered one cycle ahead in commit
``2743b9c``. Every gate of ``scripts/check_placement.tcl`` and ``scripts/check_floorplan.tcl`` passed, and the four
chains were 4,437 to 4,438 flops long.
