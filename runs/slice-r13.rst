slice-r13: the slice on the outline held to the die limit
=========================================================

``make views-slice NUM_CORES=8`` from synthesis at ``d3ba8ef``, the RTL of ``f606b1d`` on the outline of run
``slice-r11`` (278.64 x 127.44 um core, 37,283 um2 die). The stages to global routing ran in one session and the rest,
from detailed routing on, in the next, from the same build folder.

Base variant
------------

Synthesis gave the netlist of ``slice-r12`` (80,785 cells). The floorplan check passed at global placement, and the
stages read as below. Detailed routing ended with no violation after 70 minutes at 35.2 GB, with 1,052,008 um of
global route. On the routed base's own parasitics the ECO stage read -50.9 ps of setup at SS and -2.0 ps of hold at
FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Note
   * - Placement, after repair
     - -0.3
     - not read
     - ideal clocks, placement parasitics
   * - Clock tree, after repair
     - +0.03
     - 6.0 (the repair's margin)
     - 2,824 hold buffers
   * - Global routing, after repair
     - +0.07
     - 6.0 (the repair's margin)
     - 752 hold buffers, overflow 0
   * - Routed (base variant)
     - -50.9
     - -2.0
     - 0 violations

ECO
---

``flow/scripts/eco.tcl`` inserted 40 slew buffers on 42 nets, swapped 449 cells to SLVT in three rounds (-18.2,
-3.1, then +11.1 ps on the base's parasitics) and added 100 hold buffers, 140 new or resized cells in all. The route
of every signal net afresh ended clean on its first attempt after 61 minutes at 33.7 GB. On its own parasitics the
ECO variant read +0.6 ps of setup at SS and +3.6 ps of hold at FF, and the swap stage took setup to +10.2 ps with 12
cells to SLVT. The views were written one corner a session, with the 50 ps slew limit on all 946 data inputs.

Sign-off
--------

``signoff run signoff/rlog_slice.toml -j 5 --record`` at ``7fc5fa5`` (35 minutes, beside trials of the top):
**SIGNOFF FAIL rlog_slice**, 26 checks passed, failed on ``electrical`` and ``goals``::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 13 pins over; worst leafgate_739/SE 0.3474 ns (at most 0.32), leafgate_660/SE 0.3473 ns
    FAIL  goals        1 of 2 items passed
            fail pending/*: nothing fails under the pending row rlog_slice:goals: remove the row

The die goal passes at 37,283 um2, so the pending row for it goes. The slew misses are the scan enable pins of
leaf clock gates on one net (``net16074``, 53 loads behind the repair buffer ``wire16075``, a ``BUFx16f``). The ECO
repairs slew 15% inside the limit on the base's parasitics, and routing every net afresh took these pins from inside
that margin to 347 ps. The top had the same step in run ``top-r7`` and closes it with a second ECO pass on the routed
variant's own parasitics (``touch-top``). The slice now takes the same pass (``touch-slice``, part of ``eco-slice``
and ahead of the views), and its result is run ``slice-r13`` continued.

.. list-table:: Figures of ``signoff`` on ``slice-r13`` before the second pass
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at SS, hold WNS at FF
     - +10.8 ps, +3.6 ps
   * - Pins over the slew limit
     - 13 (fail)
   * - Static IR drop
     - 0.308%
   * - Clock skew, clock slew at TT, port-register skew
     - 62.7 ps, 47.5 ps, 33.5 ps
   * - Utilization, die, power
     - 55.1% of 37,283 um2, 61.6 mW
   * - Cells after synthesis, throughput
     - 80,779, 1.9991 lines a cycle
   * - DRC, LVS, equivalence, gate simulation, coverage, mutants
     - pass

Second ECO pass
---------------

``make views-slice NUM_CORES=8`` at ``54348a6`` runs ``touch-slice`` on the swapped variant and writes the views
again. On the routed variant's own parasitics ``eco.tcl`` read +10.2 ps of setup and +3.6 ps of hold, found 13 pins
over its slew target (15% inside the limit) and buffered their 13 nets with 9 buffers, and added 26 hold buffers (35
cells). Its incremental route stopped once
on a pin without an access point (``DRT-1231`` on ``u_link.g_hint_slot[3].entry[23]``/SE, after 10 minutes) and ended
clean on its second attempt, which routed that register's nets again too. The swap then read +10.4 ps of setup and
+6.0 ps of hold and swapped nothing.

``signoff run signoff/rlog_slice.toml -j 4 --record`` at ``c6a0ac9`` (54 minutes, beside the top's detailed routing
and CI): **SIGNOFF OPEN rlog_slice**, 27 checks passed, open on ``electrical`` under its pending row::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 12 pins over; worst leafgate_739/SE 0.347 ns (at most 0.32), leafgate_660/SE 0.347 ns

The pass left ``net16074`` as it was (53 loads behind ``wire16075``, a ``BUFx16f``), so its own repair did not count
these pins among its 13. The flow's own timing on the same database and parasitics reads the same misses
(``report_check_types -max_slew`` at SS: ``leafgate_739/SE`` 347.0 ps), with 39.3 ps at the driver's output and
35.7 fF of wire on the net, so the slew builds along the wire. ``eco.tcl`` logs ``EST-0027 no estimated parasitics.
Using wire load models`` after its ``repair_design``: the repair judges nets by estimated parasitics, not by the
extracted ones that the script reads, and without an estimate it sees this net's wire as nearly free. A trial of
``repair_design`` alone on a copy in memory of the final database (nothing written) found 5 slew misses on wire load
models and none with ``estimate_parasitics -placement`` ahead of it, and left ``net16074`` as it was in both, so a
placement estimate does not see the routed wire either. The repair needs the routed wire's own figures, or an
estimate from global routes, to find this net. Setup +9.8 ps at SS and hold +5.8 ps at FF, IR 0.308%, clock skew 62.7 ps, port skew 33.5 ps, utilization 55.1%
of 37,283 um2 and 61.6 mW; every other check passes. ``runs/signoff.csv`` holds this run's figures.

Second ECO pass again, with the slew split
------------------------------------------

``flow/scripts/eco_slew.tcl`` (``1648218``, ``f0849d1``) now runs in this pass after ``eco.tcl``, and the pass starts
from the swap stage's copy of the swapped variant (``build/rlog_slice/touch_base``, which held that copy from the
pass above). ``make views-slice NUM_CORES=8`` at ``f0849d1`` (82 minutes) ran the pass again from that copy:
``eco.tcl`` did as above (+10.2 ps of setup and +3.6 ps of hold at its start, 9 slew buffers on 13 nets, 26 hold
buffers, 35 cells), and ``eco_slew.tcl`` read the 12 pins over 320 ps on the routed parasitics, all on
``net16074``, and moved that net's 24 loads over 272 ps (15% inside the limit) behind ``eco_slew21052``, a
``BUFx12f`` at their centroid (270.1, 27.9 um). The incremental route stopped once on the same pin as before
(``DRT-1231`` on ``u_link.g_hint_slot[3].entry[23]``/SE) and ended clean on its second attempt. The swap read
+10.5 ps of setup and +6.0 ps of hold and swapped nothing.

On the routed result the flow's own timing (``report_check_types -max_slew -max_capacitance -violators`` at both
corners, extracted parasitics) reports no pin over its limit: ``leafgate_739/SE`` 57.7 ps (was 347), the new
buffer's input 142.6 ps, ``leafgate_766/SE`` (left on the old net) 142.3 ps.

``signoff run signoff/rlog_slice.toml -j 4 --record`` at ``a0bc1c8`` (59 minutes, beside the top's ECO), with the
slew row taken out of ``signoff/pending``: **SIGNOFF PASS rlog_slice**, 28 checks passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record. An earlier run at ``f0849d1`` on the same layout, with the row still in,
failed ``electrical`` only on the stale row ("nothing fails under the pending row") and was stopped after 32
minutes. Figures of the run (``runs/signoff.csv`` holds them)::

    setup +10.4 ps (SS), hold +6.0 ps (FF), 77,520 timed endpoints
    slew: 0 pins over; worst input277/A 0.2979 ns at SS (at most 0.32)
    capacitance: worst _108760_/Y 14.56 fF at FF (at most 23.04)
    clock skew 62.7 ps, clock slew 47.5 ps, port skew 33.5 ps; static IR 0.308% (2.16 mV)
    utilization 55.1% of 37,283 um2, 80,779 synthesized cells, 61.6 mW, wire 878,086 um
    DRC on 82 of 406 windows; LVS by metal traced to pins; gatesim, equiv, bench, coverage, mutants pass

``make scan-shift-slice`` on the same database (run ``scan-slice-r13``) shifts all 4 chains (9,496 shift cycles).
