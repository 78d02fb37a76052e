slice-r4: the slice routed to GDS
=================================

The run took the placed database of the clean-clone run of ``a4db322`` (synthesis, floorplan and placement keys equal
to those of ``49070a6``) through the clock-tree, global-route, route and final stages of ``49070a6`` in a build folder
of its own: four threads for the tree, eight for global routing and twelve for detailed routing, alone on the
machine's memory. The ECO stage ran with the ``eco.tcl`` of ``b9f1bf0`` (hold repair only).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Scan reorder after the tree
     - four chains of 4,469 to 4,470 flops on 190 to 332 leaf nets, walked nearest first; 13 idle buffers of the
       old chains removed; repair of slew and load after it: 27 buffers on 9 nets
   * - Hold repair after the tree
     - 5,829 buffers, hold met at FF in one round (6 ps margin), setup met after repair (placement parasitics)
   * - Global route
     - no overflow; M2 54.5%, M3 37.2%, M4 53.6%, M5 13.7%, M6 44.1% of the adjusted capacity; setup -69.7 ps at
       SS with global-route parasitics; 16 min 39 s (14 min of it pin access)
   * - Detailed route
     - 28,227 violations after the first pass (38 min), then 3,542, 2,570, 91, 9, 5, 5 and 0; 2 h 35 min on twelve
       threads, peak 38.0 GB; 870,666 um of wire, 1,022,281 vias
   * - Final (base variant), extracted, SS
     - setup WNS -77.2 ps, hold WNS at FF -28.2 ps on 4,021 endpoints (read by ``eco.tcl`` before repair)
   * - ECO
     - hold repair to +6.0 ps at FF in both attempts; in the first, the setup repair that followed stopped with
       ``RSZ-0074`` and was taken out of the stage. The second attempt's detailed routing had 10,153 violations at
       80% of its first pass (23 minutes, 37.1 GB) when the machine ran out of memory with a ``signoff`` run, a CI
       trial and a scan simulation beside it, and the kernel killed it. No ECO variant exists

Detailed routing in run ``slice-r2`` had left 37,919 violations after a first pass of 72 minutes on six threads and
11,638 at 80% of its second; here the first pass left 28,227 in 38 minutes and the run converged. The changes in
between were the global-route layer adjustments (``grt_layers.tcl``), 5,829 hold buffers instead of about 12,000, and
twelve threads instead of six.

``runs/rlog_slice_route.png`` shows the routed slice from the final database of the base variant (SRAMs dark grey,
registers coloured by unit, other cells light grey).

A ``signoff`` run on the base variant (``-D variant=base``, stopped once the ECO variant existed) passed lock and
design and found nothing under the open items for antenna, size, placement, LVS and crossings, and one stale name in
the constant-output list (``med_out_addr[34]``, which the carry of ``LOG_BASE + index`` reaches); those rows and
that name were taken out.

Sign-off on the routed database
-------------------------------

``signoff run signoff/rlog_slice.toml -D flow=build/r4 -D variant=base -j 3 --record``, on the final database of the
base variant (no ECO), both modes. Lock, design, bench, coverage, antenna, size, placement, structure, grid, LVS
(metal and vias traced to the cells' pins; the kit has no LVS deck), crossings, macros, parasitics, corners, power,
routing, sdc, constrained, exceptions and DRC (the deck on 82 of the die's 406 windows, 44,491 markers in 14 rules
that stock blocks break too, not judged) pass (those whose open items still named the slice failed only for that
reason, and the items were narrowed to the top). The misses:

* slack: setup -77.2 ps at SS (u_compactor.stage_position[1] to u_staging.entry_word[0][297], 327 of 36,665
  endpoints), hold -28.2 ps at FF (2,663 endpoints) and -22.4 ps at SS from ``med_in_data[137]``;
* electrical: 62 pins over the 0.32 ns slew limit at SS, one output over the capacitance limit;
* clocks: port-register skew 48.6 ps at SS against 45.45 ps, clock slew 133 ps at TT against 60 ps on 66 pins;
* IR drop: 0.56% on VDD and 0.59% on VSS against 0.5%;
* equiv: u_decoder.word_even[20] and word_odd[20] differ from the synthesized netlist, and gatesim: same_line,
  replay, mode_change and murphi fail with every seed on the routed netlist (the synthesized one passes all 48
  runs).

The last two have one cause, found by comparing the two netlists' cones of ``u_decoder.word_even[20]``: chain 3's old
last flop, ``u_decoder.g_beat[2].beat_q[212]``, fed ``scan_out[3]`` through buffer ``place14705``, which also drove the
decoder's inverter ``_111295_``; the reorder moved that buffer's input onto the new last flop,
``u_packer.pending_keep[2]``. ``scan_reorder.tcl`` now reconnects only the port's own path and checks every functional
load that the chains' outputs reach (commit ``53de253``; the old choice stops with ``FLW-0948`` on this run's placed
database). The routed database keeps the fault until the slice is routed again (run ``slice-r5``, clock tree and
global route started at the end of the session).
