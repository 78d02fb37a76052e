top-r7: the replay output and return stages held beside their loads
===================================================================

``make eco-top NUM_CORES=8`` from synthesis at commit ``d939de0`` (the placement change below; the stages to global
routing ran as trial ``top-x5`` in a worktree of the same content and were taken over), then ``make touch-top
NUM_CORES=8`` at ``e21fa81``, on the views of run ``slice-r11``.

Why. Both setup classes of ``top-r6`` started at registers placed midway up the spine although their inputs had
+395 ps and +158.8 ps: ``u_spine.return_data_out`` feeding ``u_sequencer.outstanding`` in the bottom strip, and
``u_replay_spine.out_beat`` feeding the ``rp`` ports and taking its enables from ``rp_ready`` (327 registers at y =
122 to 247 um). The placement without ports put ``out_beat`` at a median y of 232.8 um, the scan chains were
stitched on that placement, and the final placement held the arrangement through the chain nets (median 163.4 um).

Trial ``top-x4`` stitched the chains after the final placement instead. ``out_beat`` came down to a median of
119.1 um (2.9 to 166.1), but 81 of the 88 ``return_data_out`` registers stood above y = 100 um beside their first
gates, and the sequencer spread up to y = 181 um. A placer that weighs wire length alone may leave a register
anywhere between its source and its load, so the trial was stopped after global placement. ``top-x5`` keeps the
late stitch and holds both groups in boxes beside their loads while global placement runs
(``flow/scripts/top_anchors.tcl``, ``doc/floorplan.rst``, Placement):

.. code-block:: text

   [INFO FLW-0983] top_anchors: 660 registers of u_replay_spine.* held in 294 31 348 61, 20 by 33
   [INFO FLW-0983] top_anchors: 100 registers of u_spine.return_*_out* held in 296 17 346 26, 18 by 6

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - ``top-r6``
     - ``top-r7``
   * - Global placement (median y of ``out_beat``)
     - 163.4 um
     - 38.1 um (30.8 to 45.4); the upper pair's output stage 146.4 um (was 225.5)
   * - Repair at placement (ideal clocks)
     - -85.2 to +1.9 ps
     - -135.8 to -0.1 ps (``u_ingress.cm_req_ready`` alone)
   * - Groups after the tree (SS, placement parasitics)
     - spine 560.5, strip 553.2, ports 560.7 ps
     - spine 565.9, strip 556.6, ports 565.2 ps; target 559.5 ps
   * - Setup repair after the tree
     - -6.4 ps, 540 endpoints
     - -1.8 ps, 1 endpoint
   * - Hold repair after the tree
     - 2,279 endpoints, -67.0 ps, 2,170 ``HB4xp67``
     - 2,004 endpoints, -82.9 ps, 430 buffers; 36 media-input endpoints left at -10.5 ps
   * - Global routing
     - overflow 0 after 15 extra rounds, 977,404 um
     - overflow 0, 916,495 um
   * - Setup at global routing, before and after its repair
     - -123.9 ps, -55.8 ps
     - -37.7 ps, +8.7 ps; hold +0.8 ps
   * - Detailed routing
     - 0 violations, 56 min, 25.4 GB
     - 0 violations, 54 min, 24.9 GB

The ECO on the routed base read -7.7 ps after its threshold swap and +0.9 ps after sizing, with hold at +6.1 ps (48
buffers) and 148 slew misses repaired (124 buffers); 192 cells changed. Its route (every signal net afresh) was clean
on the first attempt, but the routed result read -107.3 ps at SS. The swap stage brought it to -5.3 ps (483 cells
to SLVT), and left a hold miss of -6.8 ps at FF on one scan hop (``u_strip.forward_data_out[941]`` to
``u_ingress.line_lane[1008]/SI``, whose capture clock arrives 49 ps later) and 6 pins over the slew limit, at the
reset tree into ``u_sequencer.outstanding`` (``place11950/A`` 361 ps behind a ``BUFx3`` on 36 fF). The 12 setup
endpoints were that reset tree and ``cm_req_ready``.

A second pass (``make touch-top``) runs ``eco.tcl`` on the swapped variant's own parasitics, routes only what it
changed, and swaps again. It repaired 38 slew misses (with the 15% margin) with 15 buffers, took setup from -2.1 to
+10.9 ps and hold from -6.8 to +6.1 ps (10 buffers), 26 cells in all.
After the second pass the routed result read -31.2 ps at SS, and its swap stage (6 cells to SLVT) +5.1 ps.

``signoff run signoff/rlog_top.toml -j 8 --record`` at ``cec41e3`` (65 min, beside the flat timing, the scan shift
simulation, the hand-off build and CI): **SIGNOFF FAIL rlog_top**, 28 checks passed, failed only on electrical:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[19]

The placement buffers every port before the chains exist. With the stitch moved after global placement, the top's
own chain ports (16 to 19) were left without buffers. Three of the scan outputs later took repair buffers, while
``scan_out[19]`` stayed on the net of its chain's last register (``u_register_port.hold_wdata[9]``) and that
register's logic. ``flow/scripts/top_global_place.tcl`` now buffers each scan port after the stitch (commit
``296ba99``, 8 ports buffered on this run's global placement database). The top has not been built with it.

.. list-table:: ``signoff`` and the own checks
   :header-rows: 1

   * - Figure
     - ``top-r6`` (ECO variant)
     - ``top-r7`` (ECO variant after its second pass)
   * - Setup WNS at SS
     - -60.7 ps (open)
     - +4.3 ps
   * - Hold WNS at FF
     - +4.5 ps
     - +6.1 ps
   * - Pins over the slew limit
     - 2
     - 0 (worst 0.304 ns at SS)
   * - Port buffers
     - pass
     - ``scan_out[19]`` unbuffered (fail)
   * - Clock skew, clock slew, port skew
     - 50.4 ps, 32.6 ps, 30.2 ps
     - 51.7 ps, 42.2 ps, 20.3 ps; pass
   * - IR drop (top); summed with the slice
     - 0.925%; 1.251% and 1.235%
     - 0.923%; 1.271% on VDD and 1.233% on VSS; pass
   * - DRC, LVS, levels
     - pass
     - 0 violations, pass, pass
   * - Flat timing (``runs/top-r7-flat-timing.txt``)
     - -66.6 ps at func SS, the top's own paths; -2.5 and -3.2 ps into slice1 and slice3
     - -41.0 ps at func SS, TNS -202.6 ps, all into slice3; the top's own paths, func FF and shift pass
   * - Insertion, skew (flat)
     - 562.7 ps, 82.6 ps
     - 560.4 ps, 82.6 ps; pass
   * - SLVT share, channels
     - 9.26% assembled; 11.86 um
     - 8.93% assembled (top 6.69%); 11.86 um; pass
   * - Scan shift (``make scan-shift-top``)
     - 20 chains pass
     - 20 chains pass, 9,354 shift cycles (run ``scan-top-r7``)

The flat miss into ``slice3`` starts at ``g_link[3].u_lane_select.sp_wr_addr[38]``, whose ``SDFHx1`` drives 13.9 fF
(181.5 ps of slew) and then an ``INVx1`` that drives the slice pin at 114.6 ps. The slice's Liberty views carry
scalar setup and hold constraints at each pin, so the top's timing sees no cost of a slow input edge, while the flat
timing sees the slice's input buffer and first gates slow down. The top needs a slew bound at the slice pins, or
views whose constraints follow the input slew. Neither was tried in this run.

The flat timing read the slice's parasitics and netlist from its release run (``release-slice-1``), since the folder
of its plain run no longer holds them. ``make handoff NUM_CORES=3`` built the frozen set from ``slice-r11`` and this
run, 24 files, file check PASS (run ``handoff-r7``). Not run: a ``--release`` run of the top, which its failing item
would fail.
