top-r9: the top on a wider spine and strip
==========================================

Run ``top-r8`` (``make eco-top NUM_CORES=8`` at ``0bad83d`` on the views of run ``slice-r12``) was the first top on
the RTL of ``f606b1d``, with the scan ports buffered after the stitch (``296ba99``) and the slice views' 50 ps slew
limit on every data input. It was stopped in its global routing stage once the slice outline changed (``d3ba8ef``),
and its stages to the clock tree were kept for the trials below, run from that database with the same views.

Global routing did not converge
-------------------------------

Resumed alone (``do-5_1_grt``, 4 threads), the stage's first global route was still overflowing after 20 extra
rounds and had started a second series with the non-default rules of the clock nets dropped, when it was stopped:

.. code-block:: text

   congestion reports, extra rounds 5, 10, 15, 20:   16,123   12,816   11,089   14,491 overflows
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clknet_root_ports

Nearly all the overflow lay in the spine and the strip, around x = 340 to 365 um: at the lower-left corner of
``slice3`` and of ``slice2``, where 5,833 of 6,361 overflows in one 40 um square fell on edges of no capacity inside
the slice, and in one column at x = 349.7 um from the die edge to ``slice2``'s corner (200 wires on an edge of 23).
A quick route of five rounds without pin access (``global_route -allow_congestion``, 2 threads) put 40,823 of its
43,024 overflows on M3, along the whole spine and heaviest at its foot, while M5 and M7 stayed at 19% and 8% of
their capacity overall.

.. list-table:: Trials from the same synthesis and views
   :header-rows: 1

   * - Run
     - Change
     - Quick route (5 rounds): overflows, of which M3
     - Full stage
   * - ``top-r8``
     - none
     - 43,024, 40,823
     - 14,491 after 20 rounds, not converging
   * - ``top-x6``
     - the 50 ps slew limit taken out of the views
     - 39,883, 38,177
     - 5,217 after 25 rounds, second series started; stopped
   * - ``top-x7``
     - cell padding of 2 sites in global and 1 in detailed placement
     - 66,339, 59,919
     - not run
   * - ``top-x8``
     - spine 67.2 um and strip 35.2 um, anchor boxes moved with them
     - 4,398, 3,696
     - 0 after the stage's repair, 939,492 um

Without the slew limit the corner of ``slice3`` cleared but the foot of the spine did not, and padding raised the
demand faster than the room. The spine carries every wire from the bottom-edge ports and the strip up to the four
slices, so the trial gave it and the strip one more 7.2 um pitch of the M8 and M9 straps each (a first try at 66 and
34 um left a channel of the M7 grid at the top edge, ``PDN-0179``). That adds 17% to the routing resources outside
the slices (M3 2,162,444 against 1,869,036), for 3.7% more die. The bottom-edge ports keep their window of 60 um
either side of the spine's centre. The change was reviewed (``doc/design_review.rst``, Top outline change), and the
supply points of both top configurations were written again for the taller die.

``top-x7`` also failed the floorplan check at both placement stages on one pin (``wr_hint_lane_valid[0]`` at
261.84 um, window from 261.8 um), which the trial stepped over by hand.

top-r9
------

``make global_route-top NUM_CORES=8`` at ``e02c263`` on the views of run ``slice-r13`` before its second ECO pass
(same outline and pins), its synthesis taken from ``top-x8`` (same key, same netlist). Die 649.296 x 317.52 um,
spine 66.96 um (291.168 to 358.128), centre 324.648 um.

The floorplan check passed at both placement stages. The clock tree and global routing read:

.. code-block:: text

   [INFO FLW-0975] top_cts: trunk of 3 buffers over 492.8 um to the fork at 324.6 172.8
   [INFO FLW-0973] top_post_cts: slice pins 323.9 to 324.6 ps, slices' mean latency 247.1 ps, target 571.4 ps;
                   9 stages on the registers' branch; slowest slice sink at about 609.8 ps
   global routing: overflow 0, 924,176 um; after its repair 4 setup endpoints inside the 30 ps margin (worst
                   slice3/scan_in[3]), hold at the 6 ps margin (173 buffers)

The slowest slice sink is estimated at 609.8 ps from the trunk's arrival and the slice view's latency, against the
595 ps insertion target, which the flat timing measures (``doc/own_checks.rst``). It was about 588.1 ps in
``top-r8``: the slice of ``slice-r13`` has a mean latency 8 ps longer and a wider spread (62.7 ps of skew against
43.2 ps in ``slice-r12``), and the trunk is 3.6 ps longer. The flat run decides it.

The top's keys changed while this run was in its placement (``54348a6``: the layout stages follow the slice's routed
base, not its views). Its stamps were renamed to the new keys by hand, since the slice's routed base, outline and
pins are those it was built on.

Detailed routing started from the routed slice's second ECO pass (``do-5_2_route``, 8 threads) and was killed by the
kernel after 38 minutes, in its second pass (2,542 violations after the first), at 26.5 GB: the slice's sign-off
run (4 jobs) and CI in a fresh clone ran beside it, and the three together overran the machine's 47 GB. Detailed
routing is to run again with nothing else of that size beside it.

``make route-top NUM_CORES=8`` at ``f3004cc`` then ran detailed routing alone on the machine, from the same global
routes: 0 violations after 18 passes (13,946 after the first), 60 minutes, a peak of 26.5 GB.

Timing ECO
----------

``make eco-top NUM_CORES=8`` (started by ``make`` at ``f0849d1`` once the slice's views of its second pass with
``eco_slew.tcl`` were written; the final stage's report and GDS first). ``eco.tcl`` on the routed base read -21.2 ps
of setup and -3.5 ps of hold in the flow's mode (scan free), buffered 89 slew misses with 92 buffers, swapped 6 cells,
left -21.2 ps on one endpoint (``slice3/scan_in[3]``, where ``repair_timing`` made no move), and added 59 hold
buffers (151 new or resized cells). The full route from the global routes ended clean on its first attempt. The swap
on the routed variant read -16.2 ps of setup and +3.6 ps of hold and took 84 cells to SLVT, without a change of the
worst setup endpoint.

Read on that variant with the sign-off modes (``SIGNOFF_MODE``, flow's own timing on its extracted parasitics,
``report_checks`` and ``report_check_types``; not a sign-off run):

.. code-block:: text

   func:  setup -16.2 ps at slice3/scan_in[3] (from the port scan_in[15], 131.6 ps in the stage behind
          wire8783, a BUFx12f driving 41 fF); next slice3/scan_in[2] +6.2 ps; hold +3.6 ps
   shift: setup met; hold +3.6 ps
   slew:  15 pins over their limit, 14 of them slice data inputs over the views' 50 ps
          (worst slice2/sp_hint_addr[0] 100.5 ps) and u_spine.forward_data[2518]/D at 375.1 ps against 320

The second pass (``touch-top``, ``eco.tcl``, then ``eco_slew.tcl``): ``eco.tcl`` buffered 44 slew misses with 45
buffers and added 13 hold buffers (58 cells); ``eco_slew.tcl`` then read no pin over its limit, since the nets that
``eco.tcl`` had just changed read their pass-old parasitics there. The setup miss on ``slice3/scan_in[3]`` stays
for this pass: ``flow/scripts/eco_wire.tcl`` (``1805d8c``), written for it after the pass had started, cuts that
path's 79.5 ps wire to ``place22484/A`` with a buffer at its midpoint in a trial on a copy of the pass's placed
database (not routed), and joins the top's pass from the next run of ``make eco-top``.

The second pass then routed clean on its first incremental attempt (58 changed cells, 174 unchanged neighbours), and
its swap read -9.3 ps of setup and +6.3 ps of hold in the flow's mode, swapping nothing. ``signoff`` has not run on
this variant.

Measured on the variant after the second pass:

- ``signoff run signoff/rlog_top.toml --only parasitics -j 6 --out build/signoff/rlog_top_flat`` (3 minutes,
  SIGNOFF PARTIAL, the extraction only) wrote the top's netlist and parasitics for the flat timing.
- ``make own-flat-timing TOP_OUT=build/signoff/rlog_top_flat`` with the slice's sign-off folder of ``a0bc1c8``
  (both netlists, both levels' extracted parasitics): func SS passes, setup +7.5 ps, hold +22.2 ps, insertion
  delay 558.5 ps from the corner pin (at most 595) over 83,959 sinks, skew 70.5 ps over the assembled design (at most
  100); shift SS and FF pass, func FF hold +6.0 ps (``runs/top-r9-flat-timing.txt``, 21 minutes for the four
  sessions).
- ``make scan-shift-top DB=.../rlog_top/eco/6_final.odb SCAN_THREADS=3`` (run ``scan-top-r9``, with the slice's
  final netlist): 20 chains shift, 9,496 shift cycles, 590 s.
