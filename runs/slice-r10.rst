slice-r10: the timing ECO of slice-r9 routed, one attempt a session
===================================================================

The timing ECO on the base variant of run ``slice-r9`` (frozen RTL ``064d016``, M5 and M6 straps at 2.7 um), with
the ECO split at commit ``bf4b409`` into ``flow/scripts/eco.tcl`` (repair and placement) and
``flow/scripts/eco_route.tcl`` (detailed routing, one attempt a session), eight threads.

``eco.tcl`` made the same changes as in run ``slice-r9``: setup -59.1 ps and hold -3.6 ps read on the base's
extracted parasitics, one repair buffer, 1,087 cells to SLVT in three rounds (setup +10.5 ps at the ECO's own
timing), 128 hold buffers; 129 new or resized cells, whose 126 nets lost their wires.

.. list-table:: Routing attempts (``build/rlog_slice/logs/asap7/rlog_slice/eco/7_eco_route_N.log``)
   :header-rows: 1

   * - Attempt
     - Wires removed ahead of it
     - Result
   * - 1
     - 126 nets of the changed cells; 761 nets of the 409 unchanged cells on their nets (every signal net but the
       clock)
     - stopped with ``DRT-1231`` at 40% of the first pass on ``u_link.g_line_slot[4].entry[495]``/SE, the same pin
       and point as the first attempt of ``slice-r9``
   * - 2
     - as 1, and the 4 nets of that register
     - stopped at 70% of the first pass on ``u_link.g_line_slot[3].entry[30]``/SE, as the second attempt of
       ``slice-r9``
   * - 3
     - as 2, and the nets of ``entry[30]`` and of ``u_staging.entry_word[726]`` (the third stop of ``slice-r9``,
       added to the list by hand ahead of this attempt): 12 nets of the three registers
     - routed clean: 12,602 violations after the first pass, then 821, 399, 27, 4, 4 and 0 after the seventh;
       32 min of routing, 37 min for the session, peak 33.8 GB

None of the three registers is on a net that the ECO changed, and the first two stopped at the same point whether
their neighbours' nets had been removed (this run) or not (``slice-r9``), so the stops come from the base's own
wiring, not from the change. The three cells are now listed in ``flow/rlog_slice/eco_unroute.txt``, from which
``eco.tcl`` starts the list of cells whose nets are routed again, so that ``make eco-slice`` reaches the state of
attempt 3 in its first attempt. The database of this run comes from the committed scripts of ``bf4b409`` run
outside make (the route attempts by a shell loop equal to the Makefile's), with the stage stamp set by hand; the
final report and GDS are the flow's own stages.

.. list-table:: ``signoff run signoff/rlog_slice.toml -j 7 --record`` (ECO variant), beside the top's placement
   :header-rows: 1

   * - Figure
     - ``slice-r9`` (base variant)
     - ``slice-r10`` (ECO variant)
   * - Setup WNS, SS
     - -58.5 ps
     - +9.7 ps
   * - Hold WNS, FF
     - -3.6 ps
     - +5.2 ps
   * - Pins over the slew limit at SS
     - 1 (``u_media.in_data[224]``/D, 0.325 ns)
     - 1 (``input105``/A, 0.345 ns)
   * - Static IR drop, VDD
     - 0.400%
     - 0.400% (2.80 mV)
   * - Clock skew, clock slew at TT, port-register skew
     - 73.2 ps, 52.9 ps, 34.2 ps
     - 73.45 ps, 53.1 ps, 34.1 ps
   * - Utilization, power
     - 54.7%, 60.5 mW
     - 54.7%, 60.5 mW

The run ended SIGNOFF FAIL with 26 checks passed: ``slack`` failed only on the pending row ``rlog_slice:slack``,
which had nothing left to cover and is taken out, and ``electrical`` is open on the one slew pin. DRC (82 of 406
windows), LVS, equivalence, ``rtl``, gate-level simulation, mutants, IR and clocks pass.

The slew pin is the input buffer of the port ``med_in_data[173]``, 134 um from its pin on the left edge. Read with
the same script on both variants (OpenSTA, each variant's SPEF, slow corner), the pin is at 279.7 ps in the base and
345.1 ps in the ECO variant, while the net's wire is the same 134 um in both (``dbWire::length``), and the net is
neither changed by the ECO nor on a changed cell. That the step comes from wires routed again beside it is
inferred, not checked. The ECO's ``repair_design`` had worked to the limit itself; it now works to 15% inside it
(commit ``e257ecf``, run ``slice-r11``).
