top-p3: the top's clock trunk, the tree below it and the balance against the slices
==================================================================================

The top was run from the RTL of ``fffc851`` (replay merges with an output register and a skid entry, each behind a
clock gate) with the hooks of the work tree between ``482839a`` and ``17edfaa``, on three threads, in a build folder of
its own. The slice views were written from the clock-tree database of run ``slice-r3`` (placement parasitics), one
corner a session, without ``set_driving_cell``; their clock pin gives 246 to 347 ps of latency at SS (rise).

Floorplan and placement hooks were those committed in ``d0b95a4``; placement timing repair ended at setup WNS
+0.17 ps at SS (ideal clock). The clock tree was built four times:

.. list-table::
   :header-rows: 1

   * - Tree
     - Result at SS (placement parasitics)
   * - Stock tree, trunk added after it
     - The six clock gates on a one-level macro tree with 653 um of wire to each from the corner pin; the registers
       delayed to match, to a mean of 1,274.6 ps; slice pins at 961 ps after 26 balance stages
   * - Trunk before the tree, tree below it (``-clk_nets``)
     - No delay buffers from the tree builder; ungated registers 535 to 599 ps (mean 555), registers behind the
       replay merges' gates at a mean of 613 ps, the gates' clock pins at 417 to 436 ps (a session of its own on
       this tree). With stages ahead of the ungated tree alone, the balance loop put stages on both sides (13) and
       left the slice pins at 518 ps and the registers at 807 ps
   * - Balance on one side, ahead of the ungated tree only
     - Ten stages of 25 ps each for an estimate of 20 overshot to a registers' mean of 807 ps with the slice pins at
       452 ps; the clock gates stayed early, and setup repair started from -428.7 ps at a gate's enable
   * - Balance on one side, ahead of every tree, three quarters of the estimate first
     - Trunk end at 324 ps (7 BUFx24 over 495.5 um), slice pins 434.1 to 436.0 ps, ungated registers' mean 727.8 ps
       against the slices' 296.7 ps of latency (offset -4.0 ps after 7 stages); slowest slice sink about 783 ps

After the last tree, repair left setup at -82.8 ps on the spine merge's skid gate, where ``rp_ready`` (410 ps of input
budget after the registers' mean) meets the gate's clock 240 ps ahead of that mean and its 84 ps setup time::

     740.3          registers' mean, reference of the port budget
    1150.3 v rp_ready (in)
    1382.8 ^ u_replay_spine.u_skid_gate.u_icg/ENA
    1299.9   data required time (gate clock 1411.3 - 27.0 uncertainty - 84.3 setup)
     -82.8   slack (VIOLATED)

Hold repair took 6,473 buffers and met hold with its 6 ps margin. The replay merges now load their output and skid
registers through enables instead (next run). The insertion delay from the corner pin stays above the 595 ps limit
on this floorplan: 324 ps of trunk, 110 ps of fork to the slice pins and the slices' own 247 to 347 ps.
