top-r1: the top against the routed slice's views
================================================

The run took commit ``02f8d93`` (top flow as in ``b9f1bf0``) with the views of ``slice-r6`` (ECO variant, one corner
a session), from synthesis in an empty build folder, on eight threads, beside the slice's ``signoff`` run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis to placement
     - synthesis 42 s, global placement 4 min 28 s, placement repair 3 min 14 s: setup WNS -6.9 ps (``scan_out[12]``)
       with ideal clocks
   * - Clock trunk and tree
     - trunk of 7 buffers over 495.5 um; slice pins 433.7 to 435.4 ps; the top's registers balanced to a mean of
       745.6 ps against the slices' mean latency of 314.0 ps (offset -2.9 ps after 9 stages); slowest slice sink
       about 811 ps from the corner pin at SS (placement parasitics)
   * - After the tree and repair
     - setup WNS -70.0 ps (``scan_out[12]``); hold -5.9 ps at ``u_ingress.beat_addr[35]`` after 6,848 buffers
       (placement parasitics); 11 min 26 s
   * - Global route
     - no overflow on the first attempt, 6 min 10 s; M2 21.0%, M3 24.7%, M4 21.4%, M5 20.1%, M6 11.6%, M7 14.6% of
       the adjusted capacity; 1,042,175 um
   * - Detailed route
     - 22,236 violations after the first pass, then 3,585, 2,390, 104, 6, 2, 2 and 0; 43 min 54 s on eight threads, peak 24.8 GB
   * - ECO
     - hold repair added 108 buffers (hold -12.2 ps before it, with the flow's extraction; setup -330.5 ps); its
       detailed routing was killed when the machine ran out of memory beside the top's ``signoff`` run, so there is no
       ECO variant of the top

Sign-off on the base variant
----------------------------

``signoff run signoff/rlog_top.toml -D flow=build -D variant=base -j 6`` (the slice's layout from its ECO variant),
both modes, started beside the top's ECO. Lock, design, bench, coverage, size, placement, grid, equiv, rtl, macros,
parasitics, corners, power, LVS, routing, antenna, gatesim, sdc, constrained and exceptions pass (their open items
from before routing stood and were taken out). Crossings failed on the register port's request synchroniser, whose
stages the core's reset hold (``core_reset_hold[7]``) clears; the ``[[crossing]]`` entry now names it under
``gated_by``, and ``--only crossings`` then passed. The misses:

* slack: setup -330.5 ps at SS (``u_spine.return_data_out[44]`` to ``u_sequencer.outstanding[80]``, of which
  478.5 ps in one ``OR4x1`` under a slow slew; 1,352 of 26,492 endpoints), -191.8 ps at TT and -129.8 ps at FF
  (``wr_data[310]`` into ``u_ingress``); output setup -80.8 ps (``slice1/scan_out[3]`` to ``scan_out[7]``); hold
  -12.1 ps at FF on 53 endpoints from input ports;
* electrical: 698 pins over the 0.32 ns slew limit at SS (worst 1.141 ns), 435 at TT, 433 at FF: the top's flow has
  no repair of slew and load after global routing, and its ECO repairs hold only;
* clocks: port-register skew 66.4 ps at SS against 45.45 ps (55 of 1,902 port registers); mean clock arrival at the
  top's registers 681.7 ps at SS;
* IR drop: 2.62% on VDD (at slice2) and 2.32% on VSS (at slice1) against 2%;
* structure: ``med0_out_addr[34]`` to ``med3_out_addr[34]`` are constant and not listed.

DRC passed (on 423 of the die's 2,112 windows, as its note says), and the verdict was SIGNOFF FAIL only through
pending rows that no longer failed (since taken out) and the crossing fixed above. levels is open (the slice's run is
OPEN) and record has no row for the top. The run took 1 h 13 min.

Own checks
----------

``make own-checks NUM_CORES=6`` with the top's base-variant database and the parasitics of the two ``signoff`` runs
(excerpt in ``top-r1-own-checks.txt``): flat timing setup -330.5 ps at func SS and -135.9 ps at func FF, hold
-8.0 ps at func FF and -8.7 ps at shift FF, shift SS met; across a slice boundary setup -105.6 ps out of slice1 and
hold -5.9 ps into slice3 (``med3_in_data[113]``); insertion 813.4 ps against 595 ps and skew 120.2 ps against 100 ps;
IR drop in sum 3.18% on VDD against 2.5%; utilization 52.60%, channels 11.95 um and spine 59.62 um, SLVT share 5.67%
pass.

The top's ECO ran again beside the end of that run and the own checks (108 hold buffers, routed to 0 violations; the
whole stage with its final report and GDS took 40 min); ``signoff run signoff/rlog_top.toml -D flow=build -j 12 --record`` on that variant then took 42 min: 22 checks pass,
DRC among them (423 of 2,112 windows) and crossings with the new entry, and its figures are in ``signoff.csv``. Its
verdict was SIGNOFF FAIL only through the pending rows for drc and record, which no longer failed and were taken
out; open are slack (setup -330.0 ps at SS on 1,367 endpoints, hold -12.5 ps at FF on 29 input-port endpoints after
the ECO's 108 hold buffers), electrical (691 slew pins at SS), clocks (port skew 66.8 ps), IR drop (2.62%),
structure (the four constant ``med*_out_addr[34]``) and levels (the slice's run is OPEN).
