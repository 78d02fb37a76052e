top-p2: the top placed and given a clock tree against trial slice views
======================================================================

The top was run from the RTL of the work tree between commits ``71282e1`` and ``61602c5`` (ingress payload registers
loaded whenever the port is ready, replay merges read by a pointer), with the floorplan, tree and supply hooks of
``flow/rlog_top`` and ``flow/scripts/top_*.tcl`` as they stood then, in a build folder of its own. The committed
hooks carry later changes that have not been run through the same stages. The
slice views were written from the placed database of run ``slice-r1``, with placement parasitics, one corner a
session. The run reached global routing, which failed.

The floorplan check read a die of 657.5 by 317.5 um, a spine of 59.62 um, channels of 11.95 um between the upper and
lower slices and a bottom strip of 28.03 um. Utilization of the whole core, slices included, is 81%; the spine's cells
stand at a density of 0.35 to 0.42 and the strip's at 0.15
(``rlog_top_cts.png``: slices dark grey, registers coloured by unit).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placed, SS, ideal clock
     - WNS -310.9 ps, TNS -17.1 ns
   * - Placed, FF
     - setup WNS -54.5 ps, hold WNS -31.5 ps
   * - Clock tree
     - the four slice clock pins at 418.9 to 419.5 ps, the top's registers at a mean of 823.6 ps, to meet the slices'
       own 398 ps of latency; slowest slice sink about 874 ps from the corner pin
   * - After the tree and repair
     - setup WNS -36.5 ps (``slice1/scan_in[3]``), hold WNS -8.8 ps after 7,986 buffers
   * - Global route
     - failed after 63 minutes with 9 overflows (8 on M3, 1 on M7), ``GRT-0116``

The worst placed paths leave the spine's replay merge, whose read pointer now selects all 327 output bits::

      61.96 v u_replay_spine.read_pointer$_SDFF_PN0_/QN
     417.30 v load_slew15711/Y (BUFx24_ASAP7_75t_R)     fan-out 66, after four buffer levels
     630.36 ^ _32078_/Y (OA21x2_ASAP7_75t_R)
     782.93 ^ rp_data[220] (out)
    -310.93   slack (VIOLATED)

What the run shows for the next one: the replay port needs its data straight from a register again, the 9 overflows in the lower
spine must be cleared, and the trunk to the slices (419 ps) with the slices' own latency leaves the assembled
insertion near 870 ps against the 595 ps limit. None of these has been changed yet.
