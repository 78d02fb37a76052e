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

Sign-off
--------

``signoff run signoff/rlog_slice.toml -j 7 --record`` at ``0bad83d`` (29 minutes, beside the top's floorplan):
**SIGNOFF FAIL rlog_slice**, 27 checks passed, failed on ``goals`` alone::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 37397 (at most 37300)

The outline script sizes the core from the synthesized area at 54%, and the new RTL's scan netlist is 12,550 um2
against 12,491 um2, which took the core one 0.432 um step wider (279.504 um) and the die 97 um2 over the
specification's limit. Commit ``d3ba8ef`` holds the outline to the limit: the core keeps its height and gives up width
until the die fits, which gives back the outline of ``slice-r11`` (278.64 x 127.44 um core, 37,283 um2 die). That
layout is run ``slice-r13``.

.. list-table:: Figures of ``signoff`` on ``slice-r12``
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at SS, hold WNS at FF
     - +10.3 ps, +3.4 ps
   * - Pins over the slew limit
     - 0
   * - Static IR drop
     - 0.323%
   * - Clock skew, clock slew at TT, port-register skew
     - 43.2 ps, 46.9 ps, 21.0 ps
   * - Utilization, die, power
     - 54.8% of 37,397 um2 (over the limit of 37,300), 61.8 mW
   * - Cells after synthesis, throughput
     - 80,779, 1.9991 lines a cycle
   * - Mutants, coverage
     - 29 of 30 and 18 of 20 control; 98.9% of lines, 98.1% of branches
   * - DRC, LVS
     - pass (DRC on 82 of 406 windows; LVS by metal traced to the cells' pins)

The scan shift simulation was not run on this database, since the layout is to be replaced.
