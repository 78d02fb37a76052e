slice-r15: the slice on the RTL frozen at 048748e
=================================================

``make views-slice NUM_CORES=8`` from synthesis at ``048748e`` in a new build folder, with the second ECO pass
running ``flow/scripts/eco_wire.tcl`` after ``eco_slew.tcl`` (commit ``325bd5a``), since the worst ends of run
``slice-r14`` after its swap lay behind long routed wires. This record is written as the run goes on.

Synthesis gave 84,051 cells and 17,410.2 um2 (84,450 and 17,454.7 um2 at ``1ab6aa1``). The floorplan kept the core
of 273.89 x 129.60 um in a die of 278.21 x 133.92 um (37,258 um2), and the floorplan check passed at 54.2%
utilization after placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Note
   * - Placement, after repair
     - +0.43
     - not read
     - ideal clocks, placement parasitics
   * - Clock tree, after repair
     - +0.003
     - 6.0 (the repair's margin)
     - 2,470 hold buffers (3,136 in ``slice-r14``)
   * - Global routing, after repair
     - +0.26 before the hold repair, -8.76 after it
     - 6.0 (the repair's margin)
     - 1,650 hold buffers, overflow 0, 1,082,623 um (1,213,264 in ``slice-r14``)

Detailed routing started at 23:30 beside the function sign-off runs ``fn-top-m6`` and ``fn-slice-m6``, which ran
one at a time at three threads under a watchdog that kills them when less than 2.5 GB of memory is free; it did not
fire. It ended with no violation after 26 passes in 102 minutes (peak 35.5 GB), against 78 minutes alone in
``slice-r14``::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:22:17, elapsed time = 01:42:16, memory = 31780.88 (MB), peak = 35461.71 (MB)

CI (run ``ci-20``) ran in a fresh clone beside the final stage and the start of the ECO stage.

On the routed base ``flow/scripts/eco.tcl`` inserted 63 slew buffers on 67 nets, swapped 931 cells to SLVT in six
rounds, which left the worst path at -1.0 ps (-21.6 in ``slice-r14``), then repaired setup to +9.2 ps and added 114
hold buffers; 178 cells are new or resized::

    [INFO FLW-0996] vt_swap: round 1, 255 paths, 853 cells to SLVT, setup WNS -7.1 ps
    [INFO FLW-0998] eco: setup WNS after repair 9.2 ps
    [INFO FLW-0990] eco: 178 new or resized cells, wires of 167 nets removed

The ECO's route of every signal net afresh ended clean on its first attempt after 116 minutes (peak 34.7 GB), beside
the ECO build's function sign-off (run ``fn-slice-eco-m1``) for its first 50 minutes::

    [INFO DRT-0267] cpu time = 12:36:06, elapsed time = 01:56:10, memory = 29718.27 (MB), peak = 34740.83 (MB)
    [INFO FLW-0987] eco: routed clean on attempt 1

On its own parasitics the ECO variant read -10.3 ps of setup at SS and +1.8 ps of hold at FF (-57.4 and +4.1 in
``slice-r14``), and the swap stage took setup to +3.1 ps with 79 cells to SLVT::

    [INFO FLW-0986] eco_swap: setup -10.3 to 3.1 ps, hold 1.8 to 1.8 ps, 79 cells to SLVT

When this record was written the swap stage was writing its layout, and the chain was to go on to the second ECO
pass (``eco.tcl``, ``eco_slew.tcl``, ``eco_wire.tcl``, route of the changed nets, swap) and the views. Neither has a
result here, and ``signoff`` has not run on the slice.
