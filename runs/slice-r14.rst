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

Detailed routing ended with no violation after 19 passes in 78 minutes (peak 36.2 GB), beside the function
sign-off runs of both levels, whose memory a watchdog held above 2.5 GB free::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:18:40, elapsed time = 01:18:01, memory = 30860.43 (MB), peak = 36215.83 (MB)

The chain was stopped after the final stage so that CI (run ``ci-19``) could start in a fresh clone without a
router beside it, and started again from the ECO stage, whose inputs had not changed. On the routed base's own
parasitics ``flow/scripts/eco.tcl`` read -67.0 ps of setup at SS and -1.7 ps of hold at FF (-50.9 and -2.0 in
``slice-r13``). It inserted 78 slew buffers on 91 nets, swapped 1,126 cells to SLVT in six rounds, which held the
worst path at -21.6 ps, then repaired setup to +4.9 ps and added 118 hold buffers::

    [INFO FLW-0996] vt_swap: round 1, 303 paths, 1018 cells to SLVT, setup WNS -21.6 ps
    [INFO FLW-0998] eco: setup WNS after repair 4.9 ps
    [INFO FLW-0990] eco: 202 new or resized cells, wires of 191 nets removed

The ECO's route of every signal net afresh ended clean on its first attempt after 80 minutes (peak 35.1 GB). On its
own parasitics the ECO variant then read -57.4 ps of setup at SS and +4.1 ps of hold at FF, and the swap stage took
setup only to -19.8 ps with 114 cells to SLVT, its second round finding no cell to swap::

    [INFO FLW-0986] eco_swap: setup -57.4 to -19.8 ps, hold 4.1 to 4.1 ps, 114 cells to SLVT

.. list-table:: After detailed routing
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - Routed base, own parasitics
     - -67.0
     - -1.7
   * - ECO after its repair, base parasitics
     - +4.9
     - repaired
   * - ECO variant routed, own parasitics
     - -57.4
     - +4.1
   * - After the swap
     - -19.8
     - +4.1

The ECO's repair ran on wire load models and on the base's routes, and routing every net afresh took its +4.9 ps to
-57.4 ps, a step of 62 ps against 50 in ``slice-r13``. After the swap the misses are five leaf clock gate enables
(``leafgate_347/ENA`` -19.8 ps, then 358, 354, 357 and 348 at -11.2 to -6.0 ps), read in the flow's timing in the
func mode on the saved copy of the swap stage. The worst runs from ``u_encoder.pack_length[1]`` through the length
logic into a buffer tree whose last wires are long (``wire17809`` 81.2 ps, the enable's own net 54.0 ps at a slew of
163 ps, fanout 21), and the gate's clock arrives 84 ps before the launch flop's::

    21   37.2   14.5   28.0 1015.9 v load_slew17808/Y (BUFx16f_ASAP7_75t_SL)
                   163.1   54.0 1069.9 v leafgate_347/ENA (ICGx4_ASAP7_75t_SL)
                          212.8 1121.8   clock network delay (propagated)
                          -56.6 1050.1   library setup time

The slew is inside ``eco_slew.tcl``'s margin, and ``eco_wire.tcl``, which cuts such wires on near misses, runs in the
top's second pass only. The second ECO pass
(``touch-slice``), which repairs on the routed variant's own parasitics, started at 13:58 and had not finished when
this record was written. The views and the sign-off run have not run.
