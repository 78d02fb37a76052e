slice-r11: the slice's timing ECO by make, with slew repaired to 15% inside the limit
=====================================================================================

``make eco-slice NUM_CORES=8`` on the base variant of run ``slice-r9``, ECO scripts of commit ``79067b0``
(``flow/scripts/eco.tcl`` with ``repair_design -slew_margin 15``, ``flow/scripts/eco_route.tcl``, the three known stop
cells in ``flow/rlog_slice/eco_unroute.txt``).

* ``eco.tcl``: 34 repair buffers on 35 nets, 1,007 cells to SLVT in three rounds (setup +10.5 ps at the ECO's own
  timing), 130 hold buffers; 164 new or resized cells.
* A first run at ``e257ecf`` counted the swapped repair buffer ``wire20243`` as unchanged, never legalized it, and
  left it overlapping ``u_encoder.record_addr[18]``; two M1 spacing violations between them stayed through two
  attempts of 25 minutes. Commit ``79067b0`` keeps a swapped new cell new.
* Routing at ``79067b0``: attempt 1 from the placed database removed the wires of 2,565 nets of the 1,192
  unchanged cells on changed nets and of 11 for the listed cells, met no ``DRT-1231``, and ended clean: 15,909
  violations after the first pass, then 1,006, 521, 35 and 0.

``signoff run signoff/rlog_slice.toml -j 8 --record`` on the result was ended after its timing, electrical, LVS,
equivalence and bench checks, unrecorded: ``electrical`` passed on slew (it failed only on the pending row
``rlog_slice:electrical``, taken out in ``83b8c93``, which the run had read before that commit), and ``slack``
failed on setup, -9.3 ps at SS on 5 of 37,524 endpoints (``u_compactor.stage_position[1]`` to
``u_staging.entry_word[508]``). The swap before routing read +10.5 ps on the base's parasitics, so routing the
ECO (2,565 unchanged nets routed again) cost about 20 ps on those paths. Commit ``957a047`` adds a threshold swap
on the routed variant's own extracted parasitics (``flow/scripts/eco_swap.tcl``), which moves no cell and needs no
routing; its run is below.

Swap stage and sign-off
-----------------------

``make views-slice NUM_CORES=8`` at ``957a047`` ran the new swap stage on the routed ECO variant: on its own
extracted parasitics setup read -9.3 ps (as signoff did) and went to +10.2 ps with 86 cells to SLVT in one round,
hold 5.0 ps before and after; the report and GDS stages ran again and the views were written from the result.

``signoff run signoff/rlog_slice.toml -j 8 --record`` (alone on the machine, 25 min) at ``fda0ec0``: **SIGNOFF PASS rlog_slice**, 28 checks passed. A first run on the same database failed only
on the pending row ``rlog_slice:slack``, which then had nothing left to cover and was taken out.

.. list-table:: Figures of the signed-off slice
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at SS, hold WNS at FF
     - +10.6 ps, +5.0 ps
   * - Pins over the slew limit
     - 0
   * - Static IR drop
     - 0.400% (VDD)
   * - Clock skew, clock slew at TT, port-register skew
     - 72.3 ps, 53.0 ps, 34.0 ps
   * - Utilization, die, power
     - 54.7% of 37,283 um2, 60.5 mW
   * - Cells after synthesis, throughput
     - 80,858, 1.9991 lines a cycle
   * - DRC, LVS
     - pass (DRC on 82 of 406 windows; LVS by metal traced to the cells' pins)
