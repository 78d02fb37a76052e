top-r4: the top's timing ECO on the routed base of top-r3, stopped
==================================================================

``make eco-top NUM_CORES=8`` with the ECO of commit ``42f5fa7`` on the base variant's final database of run
``top-r3`` (slice views of ``slice-r8``), three runs with the ECO scripts of ``a5f90cb``,
``7c0de89``/``1d25788`` and ``42f5fa7``. Each read the same start and made the same changes before routing:

.. code-block:: text

   worst slack max -39.6     worst slack min -3.8          (extracted parasitics of the base variant)
   [INFO RSZ-0038] Inserted 13 buffers in 13 nets.          (repair_design)
   [INFO FLW-0996] vt_swap: round 1, 748 paths, 1236 cells to SLVT, setup WNS -18.9 ps   (six rounds, 1,269 cells)
   [INFO RSZ-0051] Resized 14 instances: 14 up               (repair_timing -setup, from 1d25788)
   [INFO FLW-0998] eco: setup WNS after repair -3.2 ps
   [INFO RSZ-0032] Inserted 311 hold buffers.
   [INFO FLW-0990] eco: 336 new or resized cells, wires of 333 nets removed

Setup after the swap stood at -18.9 ps on the fanout trees of the lane selects (``u_strip.forward_data_out`` through
an ``OR3`` and five buffers in series to ``g_link[2].u_lane_select.sp_wr_data``), which no swap mends; sizing took
it to -3.2 ps at the ECO's own timing.

Detailed routing never finished. The router stopped with ``DRT-1231`` (a pin without an access point) at 80 to 90%
of its first pass, on the scan enable pin of ``u_strip.forward_data_out[1203]``, an unchanged register whose net the
repair had buffered. Routing again alone did not mend it: the first run's second attempt stopped on the same pin and was then ended.
In the third run, moving the register and three new cells beside it cleared it, and the second attempt stopped in
its third iteration (13,313 and 6,321 violations after the first two) on the scan inputs of
``u_replay_spine.out_beat[232]`` and ``g_link[2].u_lane_select.sp_hint_addr[22]``; of the five cells then legalized
again only one moved, since legalization leaves a cell whose padding already fits. The run was ended in its third
attempt, since the rest of its routing and a sign-off run of the top could not finish in the time left.
Each attempt takes about 30 minutes at 26 GB.

Commit ``a31b430`` sets the pin's own cell six sites aside before legalization. A fourth run with it moved both
registers of the second stop (5 cells legalized again, 2 moved), passed the point where the third run had stopped,
and stopped once more in the third iteration of its next attempt (13,699 and 6,667 violations after the first two)
on the scan input of ``g_link[2].u_lane_select.sp_wr_data[384]``; that register was moved and the run was ended in
its next attempt. Every stop so far is at a scan input or scan enable pin of an unchanged ``SDFHx1`` register whose
net the ECO changed, one new register at a time, so the next step is to check pin access for every pin of a
changed net ahead of routing rather than at the router's stops. Not run: the ECO variant's routing,
``signoff`` on it, ``make eco-raw-top`` (which uses the same ECO script on the top).

Stage keys. Each change of ``flow/scripts/eco.tcl`` and ``flow/scripts/vt_swap.tcl`` in these runs gave new keys
to the slice's ECO and views stages and to every top stage, since the top's keys include the slice's views key. The
slice's ECO, which had routed clean on its first attempt and never took the changed paths of the script, was not
run again: its stamps, and those of the top's stages up to the routed base, were renamed to the new keys by hand (with a shell helper outside the repository), so
the databases of these runs come from the scripts of the commits named above, not from a ``make`` at this commit.
The check ahead of routing proposed above was tried in run ``slice-r9`` and does not see these stops.
