top-p4 and top-p5: the top with enabled replay registers, to global routing
===========================================================================

Both runs took the RTL of ``4203b4d`` (replay merges loading through enables) and the slice views of run ``top-p3``
(the clock-tree database of run ``slice-r3``, placement parasitics), on three threads, each in a build folder of its
own. ``top-p4`` used the hooks of ``4203b4d``; ``top-p5`` added the soft placement blockages over the slice
channels of ``b9f1bf0``. ``top-p4``'s global routing was run a second time from its tree and passed; its detailed
routing (six threads) was started after commit ``390eceb`` and had not ended when this record was written.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``top-p4``
     - ``top-p5``
   * - Placed, SS, ideal clock (after the placement repair)
     - WNS +0.65 ps
     - WNS +0.30 ps
   * - Clock tree and balance
     - trunk 7 buffers over 495.5 um; slice pins 436.7 to 438.7 ps, registers' mean 724.9 ps (offset -9.5 ps after 8
       stages); slowest slice sink about 786 ps from the corner pin
     - slice pins 433.1 to 435.0 ps, registers' mean 741.1 ps (offset +10.3 ps after 9 stages); slowest slice sink
       about 782 ps
   * - After the tree and repair (placement parasitics)
     - setup WNS -21.0 ps (``scan_out[7]``, then ``scan_out[15]`` and ``u_sequencer.outstanding[587]``); hold
       -13.9 ps at ``u_ingress.wr_ready`` after 1,324 buffers in two rounds
     - setup WNS -67.2 ps (``u_replay_spine.out_beat[243]``, 849 endpoints); hold -0.2 ps after 6,197 buffers
   * - Global route (``top_grt_layers.tcl``), congested edges at rounds 5, 10, 15, 20, 25
     - 10,002; 10,000; 2,574; 468; not reached (stopped). Run again from the same tree: no overflow, in 16 min
       36 s; M2 21.2%, M3 24.0%, M4 21.9%, M5 19.5%, M6 11.8%, M7 13.2% of the adjusted capacity; 1,075,901 um
     - 2,526; 1,996; 2,461; 2,069; 9,069 (stopped)

In ``top-p4`` the congestion of the first rounds lay over slice0: spine registers and repair buffers placed in the
channel between slice0 and slice1 (x 195 to 207 um, y 168 to 171 um) were driven from the bottom strip straight
across the slice, where only a few M7 tracks are free. The first global route was stopped at round 20 on the reading
of round 15, while it was still falling; the second ran to the end without overflow. ``top-p5`` kept the global placer out of the channels with soft blockages; its congestion
moved into the bottom strip beside the spine (x 250 to 325 um, y 0 to 50 um, where the port pins and the strip's
logic meet) and did not fall. The blockages were taken out again; the next top run starts from ``top-p4``'s hooks.
