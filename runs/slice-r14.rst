slice-r14: the slice on the RTL frozen at 1ab6aa1
=================================================

``make views-slice NUM_CORES=8`` from synthesis at ``1ab6aa1``, in one build folder. Two starts on the RTL of
``e9b1556`` and ``7c8f003`` were stopped in their placement stages when the RTL changed again (``runs/rtl-r3.rst``),
and their results were not used.

Synthesis gave 84,450 cells and 17,454.7 um2, 441 um2 more than the RTL of ``f606b1d``. The floorplan, which
gives up core width until the die fits the 37,300 um2 limit, set a core of 273.89 x 129.60 um in a die of 278.21 x
133.92 um (37,258 um2), and the floorplan check passed at 54.3% utilization after placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Note
   * - Placement, after repair
     - +0.06
     - not read
     - ideal clocks, placement parasitics
   * - Clock tree, after repair
     - +0.12
     - 6.0 (the repair's margin)
     - 3,136 hold buffers
   * - Global routing, after repair
     - +0.01
     - 6.0 (the repair's margin)
     - 1,157 hold buffers, overflow 0, 1,213,264 um

Detailed routing started at 10:40 beside the function sign-off runs of both levels.
