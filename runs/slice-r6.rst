slice-r6: the slice routed with the x8 clock driver, and its timing ECO
======================================================================

The run took the flow of commit ``83213e8`` (the clock port driven by ``BUFx8_ASAP7_75t_SL``) from synthesis in an
empty build folder. Synthesis and placement ran on eight threads; the clock tree and global routing are those of
trial ``slice-x2a`` (four threads), copied in under the new stage keys, since the driver of the clock port changes
nothing before the tree. Detailed routing ran on ten threads alone on the machine, and the ECO of commit ``02f8d93``
on eight, beside a CI run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis to placement
     - synthesis 1 min 38 s, global placement 4 min 52 s, placement repair 55 s; 81,049 cells synthesized
   * - Clock tree (``slice-x2a``)
     - 5,488 hold buffers; latency late at SS 316 to 381 ps (ungated), 290 to 350 ps (gated), placement parasitics
   * - Global route (``slice-x2a``)
     - no overflow, 1,051,650 um; setup WNS -57.4 ps, hold -32.2 ps with global-route parasitics
   * - Detailed route
     - 28,668 violations after the first pass, then 3,813, 2,492, 109, 12, 2, 2, 1, 1 and 0; 1 h 4 min 33 s on ten
       threads, peak 36.9 GB
   * - Final (base variant), the flow's extraction
     - setup WNS -74.9 ps, hold WNS -28.7 ps (read by ``eco.tcl`` before its repair)
   * - ECO
     - cells of the routed database locked during legalization; hold repair added 2,298 ``BUFx2`` buffers (the
       repair's own summary says 683) and read +6.0 ps after them; legalization moved only those, by 16.6 um at
       most; no net on a new cell still had wires when the script came to remove them; detailed routing 5,110,
       840, 778, 12 and 0 violations, 54 min on eight threads, peak 37.2 GB; no ``DRT-1231``
   * - Views
     - one corner a session; clock-tree path in the slow view 252 to 266 ps (min) and 376 to 410 ps (max), in the
       fast view 177 to 186 and 296 to 316 ps

The first try of the ECO stage stopped after its routing, because the flow's copy of the final constraints looks for
a routing stage that the ECO variant does not have; the Makefile now copies the ECO's own constraints, and the
remaining steps (final report and GDS) were run by hand with the same commands before the stage's stamp was set.

Sign-off on the ECO variant
---------------------------

``signoff run signoff/rlog_slice.toml -D flow=build -D variant=eco -j 6 --record``, both modes, 35 min 15 s beside
the top's flow: SIGNOFF OPEN. Lock, design, bench, coverage, mutants, placement, size, structure, grid, macros,
crossings, parasitics, corners, LVS, gatesim, equiv, power, DRC, routing, exceptions, constrained and sdc pass. The
open items:

* slack: setup -75.0 ps at SS (``u_buffer.phase`` to ``u_buffer.compared_match[24]``, 289 of 36,665 endpoints,
  6.16 ns in all); hold -14.4 ps at FF on 44 endpoints, input-port paths (``sp_wr_seq[12]`` to
  ``u_link.g_line_slot[1].entry[524]``). Hold at TT (+0.7 ps) and SS (+10.3 ps) now passes, where ``slice-r5``
  missed by 23.3 and 14.4 ps;
* electrical: 54 pins over the 0.32 ns slew limit at SS (worst 0.438 ns), 3 at TT and 2 at FF; no capacitance miss;
* clocks: clock slew 134.7 ps at TT on 51 pins (``u_decoder.delta[425]``); the port-register skew now passes
  (43.2 ps against 45.45 ps);
* IR drop: 0.56% on VDD and 0.59% on VSS against 0.5%;
* rtl: as in ``slice-r5`` (6,173 registers, 1,116 and 1,069 without a partner); ``signoff/pending`` gives what was
  found of the cause.

Figures written by ``--record`` to ``runs/signoff.csv``: power 60.15 mW, wire 873,900 um, utilization 52.6%, mean
clock arrival 306.2 ps at SS, clock skew 107.9 ps, setup -0.074964 ns, hold -0.014359 ns.

Setup came out 23.6 ps worse than in ``slice-r5`` though it was 3.2 ps better at global routing: detailed routing
moved it by -17.5 ps here and by +9.2 ps there, so one global-route reading does not rank two runs within that
band.
