top-r6: the top on the signed-off slice, with delay cells for hold
===================================================================

``make final-top NUM_CORES=8`` and ``make eco-top NUM_CORES=8`` at commit ``dbc3b54``, on the views of run
``slice-r11`` (the signed-off slice). The flow differs from ``top-r5`` in one point: hold repair may take the kit's
delay cells (``HB1xp67`` to ``HB4xp67``, RVT), which the platform's list bars with every other ``*xp*`` cell, and
only while ``repair_timing -hold`` runs (``flow/scripts/top_hold_cells.tcl``).

Why. In ``top-r5`` nearly every path from an input port needed 40 to 70 ps more at FF, and the repair put 4,374
``BUFx2`` beside the write port's pins, where global routing overflowed. The port's data counts from the reference
register's early arrival and the capturing register's late arrival, and a launch from a reference pin gets no
reconvergence credit in OpenSTA (``clock reconvergence pessimism 0.0`` on ``wr_data[10]`` with about 190 ps of
shared trunk). At FF ``HB4xp67`` gives about 38 ps for 0.10 um2 and ``BUFx2`` 15 ps for 0.073 um2.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - ``top-r5`` (views of ``slice-r10``)
     - ``top-r6`` (views of ``slice-r11``)
   * - Groups after the tree (SS, placement parasitics)
     - spine 573.7, strip 562.5, ports 568.0 ps
     - spine 560.5, strip 553.2, ports 560.7 ps; slice pins 317.3 to 318.1 ps; target 559.3 ps
   * - Hold repair after the tree
     - 2,019 endpoints, worst -69.4 ps, 4,374 ``BUFx2``
     - 2,279 endpoints, worst -67.0 ps, 2,170 ``HB4xp67``; 77 endpoints left at -15.8 ps
   * - Global routing
     - overflow 359 (``GRT-0116``)
     - overflow 0 after 15 extra rounds, 977,404 um
   * - Repair at global routing (SS)
     - not reached
     - setup -123.9 to -55.8 ps; hold 255 endpoints, 246 ``HB4xp67``, -2.7 ps left
   * - Detailed routing
     - not reached
     - 0 violations in 56 min at 25.4 GB
   * - Routed, extracted (the ECO's own reading)
     - not reached
     - setup -63.4 ps, TNS -9,517 ps; hold -2.5 ps

The 77 endpoints that the delay cells left are the slices' media inputs (``sliceN/med_in_data``), whose input
buffer drives about 24 fF of wire to the slice pin: a delay cell there breaks the slew limit, so the repair takes
none. A second round with the platform's buffers closed them on the same database (87 ``BUFx2``, trial session
only); in this run the ECO mends them.

Setup after routing has two causes, both at registers placed midway up the spine that feed the bottom strip or the
bottom-edge ports. ``u_spine.return_data_out[48]`` (at y = 162 um) drives the durable decode of
``u_sequencer.outstanding`` (y = 3 to 25 um) over a wire of about 150 um that takes 176 ps at SS (157 endpoints,
-63.4 ps), although its own inputs have +395 ps. ``rp_ready`` reaches the enables of ``u_replay_spine.out_beat``
(327 registers at y = 122 to 247 um) through six buffer levels (189 endpoints, -46.9 ps), while their inputs from
the replay registers have +158.8 ps and their outputs to the ``rp`` ports +39.9 ps.

.. list-table:: The top's ECO (``make eco-top``)
   :header-rows: 1

   * - Step
     - Result
   * - Repair on the routed base
     - setup -63.4 to -45.2 ps by 198 cells to SLVT (a second round found none), -42.4 ps after sizing; hold 46
       ``BUFx2``, +6.1 ps; 166 new or resized cells
   * - Routing (every signal net afresh)
     - clean on the first attempt, 55 min, 23.8 GB
   * - Swap stage on the routed variant's own parasitics
     - setup -74.8 to -60.6 ps, 155 cells to SLVT; hold +4.5 ps at FF
   * - Electrical at SS (own reading of the variant)
     - 2 pins over 0.32 ns: ``output3867/A`` 0.414 ns, ``output3887/A`` 0.331 ns

Routing every net afresh cost 32 ps against the ECO's own estimate, and the swap stage won back 14 ps. Both
remaining classes start at registers that no swap or sizing can bring nearer their loads.

Trial ``top-x3`` (a worktree at ``5524a80``, not committed) kept the two register groups low with placement regions
in a post-floorplan hook: ``u_spine.return_data_out*`` (88) in a 2.9 by 28 um box in the strip, and
``u_replay_spine.out_beat*`` (327) in a 24.8 by 12 um box in the spine just above it, each sized for 40% density.
Global placement honoured both, but detailed placement left 73 of the ``out_beat`` registers outside their box
(``DPL-0008``, ``DPL-0033``), and two earlier box sizes failed the same way. Why the legalizer could not fit them was
not found, so the idea was not judged at global routing.

``signoff run signoff/rlog_top.toml -j 8 --record`` at ``01dfaf3`` on the ECO variant (63 min, beside the scan shift
simulation, the flat timing and a raw record ECO trial): **SIGNOFF OPEN rlog_top**, 27 checks passed, open only on the two pending rows.

.. list-table:: ``signoff`` and the own checks
   :header-rows: 1

   * - Figure
     - ``top-r3`` with ``slice-r8`` (base variant)
     - ``top-r6`` with ``slice-r11`` (ECO variant)
   * - Setup WNS at SS
     - -39.6 ps, 456 endpoints
     - -60.7 ps (open)
   * - Hold WNS at FF
     - -3.8 ps
     - +4.5 ps
   * - Pins over the slew limit at SS
     - 34
     - 2 (open)
   * - Clock skew, clock slew, port skew
     - pass
     - 50.4 ps, 32.6 ps, 30.2 ps; pass
   * - IR drop (top), summed with the slice
     - pass; 1.430% and 1.790%
     - 0.925%; 1.251% on VDD and 1.235% on VSS; pass
   * - DRC, LVS, levels
     - DRC on 403 of 2,015 windows; levels open
     - 0 violations, LVS pass, levels pass (the slice's run ``slice-r11`` is PASS)
   * - Flat timing (``runs/top-r6-flat-timing.txt``)
     - -43.7 ps at func SS, hold -6.0 ps
     - -66.6 ps at func SS (-2.5 and -3.2 ps into slice1 and slice3); func FF, shift SS and FF pass, hold +4.5 ps
   * - Insertion, skew (flat)
     - 583.6 ps, 94.8 ps
     - 562.7 ps, 82.6 ps; pass
   * - Scan shift
     - 20 chains pass (``scan-top-1``)
     - 20 chains pass (``scan-top-r6``)

SLVT share (9.26% assembled), channels (11.86 um) and the slice's utilization (54.72%) pass. The top is not signed
off: setup and the two slew pins stay open in ``signoff/pending``.

Next: keep the registers that feed the strip and the bottom-edge ports low (the cause is above; the regions of
``top-x3`` did not legalize), and repair slew after the ECO's routing rather than before it.
