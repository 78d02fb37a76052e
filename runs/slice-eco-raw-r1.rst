slice-eco-raw-r1: the raw record ECO on the routed slice, routed
================================================================

``make eco-raw NUM_CORES=8`` at commit ``609a2d1`` (patches in ``eco/``), started from the ECO variant's final
database of run ``slice-r8``, the frozen slice. Its detailed routing ran alone on the machine.

.. code-block:: text

   [INFO FLW-0965] eco_raw: 152 sinks moved, 1269 cells added (5 registers, 426 taps)
   [INFO FLW-0966] eco_raw: 410 cells without a load removed
   [WARNING FLW-0969] eco_raw: repair_design stopped: RSZ-3006
   [WARNING FLW-0968] eco_raw: net eco_raw_net_246 held, repair_design runs again
   repair_timing -setup: WNS -224.6 ps to +3.5 ps at global routing (4 buffers, 21 cells resized, 2 cloned)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.   (82 endpoints, WNS -2.9 ps)
   [INFO FLW-0970] eco_raw: cells added 1285, removed 410, resized 0, in all 1695 of 87422 start cells (1.94%)
   [INFO FLW-0972] eco_raw: wires of 754 nets removed
   detailed routing: 11151, 1283, 844, 43, 0 violations; 28 min 8 s, peak 35.3 GB
   [INFO FLW-0979] eco_raw: routed clean on attempt 1

``repair_design`` stopped once on ``eco_raw_net_246``, the new scan hop into the held register
``u_encoder.record_addr[0]``, whose only load is a held pin; the net was held and the repair ran to its end. Hold
repair could not mend 82 endpoints, because the cells and nets on their paths are start cells, which the ECO holds.
``make eco-raw-except`` wrote the same 410 removed cells into ``signoff/rlog_slice_eco.toml``, and
``make eco-raw-views`` wrote the ECO slice's abstract and timing views.

``signoff run signoff/rlog_slice_eco.toml -j 4`` at commit ``3c905cf`` (ran from ``1715482`` onwards while commits
landed; the design files were those of the ECO build) ended SIGNOFF FAIL, 26 checks passed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed      (placement: frozen.except allows 410 changes)
   PASS  goals        3 of 3 items passed      (eco_changed_cells_pct=1.9198, bench_write_lines_per_cycle=1.9982)
   FAIL  slack        setup/func/SS: -0.096316 ns, u_encoder.measure_bytes[6] to u_encoder.pack_length[2];
                      76 of 37514 endpoints miss, by 1.987 ns in all; hold +2.8 ps
   FAIL  electrical   slew/func/SS and slew/shift/SS: 25 pins over; worst eco_raw_489/A 0.3418 ns (at most 0.32)
   FAIL  ir           drop/VDD 0.54829 % at clkload0 (75.2, 24.6); drop/VSS 0.71257 % at clkbuf_3_5__f_clk
   ERROR record       runs/signoff.csv has no row for rlog_slice_eco: run once with --record
   PASS  rtl 7 of 7, equiv, gatesim, lvs, drc (82 of 406 windows), routing, clocks, mutants, bench, coverage

The setup miss lies in the new length compare, between registers that the ECO added; its timing at global routing
read +3.5 ps after repair, so that estimate fell 100 ps short of the extracted figure, and the cause was not read.
The slew misses are all at new cells. The ECO slice's IR drop is lower than the frozen slice's (50.3 mW against
60.2 mW, as the bench's activity differs) and still over 0.5%. Not run: ``--record`` for this configuration,
``make eco-raw-top``, ``signoff/rlog_top_eco.toml``, the ECO pair's flat timing.
