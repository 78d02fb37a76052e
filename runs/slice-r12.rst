slice-r12: the slice laid out again on the RTL of f606b1d
==========================================================

``make views-slice NUM_CORES=8`` from synthesis on the RTL frozen at ``f606b1d`` (``runs/rtl-r2.rst``), with the flow
of the signed-off slice of run ``slice-r11`` and the view writer of commit ``b1f8a2c``, which times the slow and
typical views at an input slew of 50 ps and states that limit on every data pin.

Base variant
------------

Synthesis gave 80,785 cells and 17,013.2 um2 (``slice-r11``: 80,858). Placement read -3.5 ps at SS after its repair,
the clock tree stage 0.279 ps after its repair with 2,749 hold buffers, and global routing 0.27 ps after its repair
with 750 more, no overflow and 1,089,037 um of wire. Detailed routing ended clean after 81 minutes at 35.7 GB.
On the routed base's own parasitics the ECO stage read -42.4 ps of setup at SS and +2.1 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Note
   * - Placement, after repair
     - -3.5
     - -0.1
     - ideal clocks, placement parasitics
   * - Clock tree, after repair
     - +0.3
     - 6.0 (the repair's margin)
     - 2,749 hold buffers
   * - Global routing, after repair
     - +0.3
     - 6.0 (the repair's margin)
     - 750 hold buffers, overflow 0
   * - Routed (base variant)
     - -42.4
     - +2.1
     - 0 violations

ECO
---

``flow/scripts/eco.tcl`` inserted 37 slew buffers, swapped 721 cells to SLVT in two rounds (+11.7 ps on the base's
parasitics) and added 66 hold buffers, 103 new or resized cells in all. Three incremental routing attempts each
stopped on a pin of an unchanged register without an access point (``DRT-1231``): ``u_link.g_line_slot[3].entry[115]``
(D) after 13 minutes, ``u_link.g_line_slot[1].entry[78]`` (SE) after 24 and ``u_link.sp_reg_rdata[22]`` (SI) after
30, in its third pass. Commit ``231fbf5`` makes the slice's ECO route every signal net afresh from the global routes
from its first attempt, as the top's has since run ``top-r4``, and the stage was run again from ``eco.tcl``.

The full route ended clean in one attempt (about 100 minutes). On its own extracted parasitics the ECO variant read
-5.3 ps of setup at SS and +3.4 ps of hold at FF, and the swap stage took setup to +10.5 ps with 61 cells to SLVT,
hold unchanged. The views were written one corner a session, with the 50 ps slew limit on all 946 data inputs.
