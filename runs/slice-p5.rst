slice-p5: placement with the pin address selected last and the tighter link budget
==================================================================================

The slice was built from a clean clone of commit ``95279e5`` by ``make signoff`` (four threads), which was stopped in
global routing to free the machine. It carries the RTL of ``71282e1``, where the old-line buffer selects the spine
address last and the link's inputs have a 200 ps budget, and ends placement with the flow's timing repair. Synthesis
gave the same outline as before (285.6 by 131.8 um of core) and placement reached 50.0%.

The placement gate read, in the functional mode with ideal clocks, scan flops and clock gates in::

    timing rlog_slice func slow: setup WNS -3.0 ps TNS -6.1 ps, hold WNS 17.7 ps
    timing rlog_slice func fast: setup WNS 267.2 ps TNS 0.0 ps, hold WNS -0.1 ps

Before the repair, at global placement, the same netlist read -130.0 ps (TNS -8.0 ns). The worst path now starts at
the mode register, not at the pins, and still ends at the tag comparators::

      88.29 ^ u_link.replay_mode$_SDFF_PN0_/QN
     216.80 v wire17463/Y (BUFx16f_ASAP7_75t_R)        fan-out 41
     398.79 v _091265_/Y (OA21x2_ASAP7_75t_R)          select of the held address
     551.46 v place13438/Y (BUFx5_ASAP7_75t_L)
     848.33 ^ u_buffer.compared_match[2]$_DFF_P_/D
      -2.99   slack (VIOLATED)

The clock tree stage of the same run (the combined setup and hold repair of that commit) closed setup to +0.3 ps and
left hold at -56.8 ps after 12,191 buffers, as in ``slice-r2``. Global routing had no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-p3
     - slice-p5
   * - WNS, TNS at SS (func), placed
     - -63.4 ps, -1.6 ns
     - -3.0 ps, -6.1 ps
   * - Hold at FF, placed
     - -2.7 ps
     - -0.1 ps
   * - Utilization
     - 50.0%
     - 50.0%
