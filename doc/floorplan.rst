Floorplan and clocking
======================

The slice ``rlog_slice`` is a rectangle about 2.2 times as wide as it is tall, with its six SRAMs in one row along the
north edge and its logic in the band below them. Its media port leaves the west (outer) edge and its spine link, clock,
reset and scan ports the east (inner) edge. The top ``rlog_top`` places four slices around a vertical spine, the
right-hand two mirrored, above a strip that carries the bottom-edge ports. All sizes below are in um and all times in
ps unless a unit is given.

Slice
-----

Outline
~~~~~~~

The outline follows the synthesized netlist, so it is set again by every synthesis. The floorplan step sums the cell
area of the netlist with every flop counted at the size of its scan twin, allows 6% for taps, port buffers, repair,
hold buffers and the clock tree, adds the SRAMs and divides by the target utilization of 54% (cells, taps and macros
over the core). The allowance is what the routed slice of run ``slice-r7`` held over its scan netlist. The core keeps
an aspect ratio of 2.2, its height is a whole number of 2.16 um steps (eight rows, and a multiple of the 48 nm M4
pitch of the SRAM pins) and its width a whole number of 0.432 um steps (eight sites). The die is the core with a
2.16 um margin on every side, which keeps the outer rails' vias. The die must not exceed 37,300 um2
(``SLICE_DIE_LIMIT``), so where the netlist has grown since that limit was set, the core keeps its height and gives up
width in 0.432 um steps until the die fits, and utilization runs over 54% by as much.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - Scan netlist (synthesis of the RTL of ``048748e``, flops at their scan twins' size; run ``slice-r15``)
     - 12,970 um2
   * - Cells with the 6% allowance
     - 13,748 um2
   * - SRAMs (2 of 33.25 x 46.80, 4 of 16.72 x 42.00)
     - 5,921 um2
   * - Core held to the die limit
     - 273.888 x 129.60 um, 35,496 um2 (55.4% with the allowance)
   * - Die
     - 278.21 x 133.92 um, 37,258 um2

The script is ``flow/scripts/slice_outline.tcl`` (variables ``SLICE_UTILIZATION``, ``SLICE_ASPECT`` and
``SLICE_DIE_LIMIT``). Its log line
``slice outline`` gives the figures of each run.

SRAM row
~~~~~~~~

The SRAMs stand flush with the north core edge, so that no row is cut short above them and every row keeps its taps.
The fakeram pins are all on the left edge on M4, so an SRAM in R0 faces its pins west and one in MY faces them east.
From west to east the row holds these bands and macros:

.. list-table::
   :header-rows: 1

   * - Band or macro
     - Width
     - Orientation
     - Contents, or what the pins face
   * - Media band
     - 25% of the free width
     - 
     - ``media_port``, ``block_packer``
   * - Staging bank 0 (``fakeram_256x64``)
     - 16.72
     - R0
     - media band
   * - Staging bank 1
     - 16.72
     - MY
     - bank channel
   * - Bank channel
     - 12.10
     - 
     - pins of banks 1 and 2, repair and hold buffers only
   * - Staging bank 2
     - 16.72
     - R0
     - bank channel
   * - Staging bank 3
     - 16.72
     - MY
     - encoder band
   * - Encoder band
     - 45% of the free width
     - 
     - ``delta_encoder``, ``byte_compactor``
   * - Old-line SRAM, first by name (``fakeram7_64x256``)
     - 33.25
     - R0
     - encoder band
   * - Old-line SRAM, second by name
     - 33.25
     - MY
     - link band
   * - Link band
     - 30% of the free width
     - 
     - ``slice_link``, tag array of ``oldline_buffer``, ``tail_allocator``

The free width is the core width less the macros and the bank channel, 133.2 at the outline above, which gives
bands of 33.3, 60.1 and 39.9. The floorplan stops when any band is under 10, the least room that an SRAM's pin edge may
face. Each pair of staging banks stands back to back, so the two inner banks share one channel and the outer ones face
the media and encoder logic that they serve. The channel carries the 278 signal pins of two banks out on M3 and M5,
where 12.1 um holds 336 and 252 tracks. The two old-line SRAMs stand back to back as well, each with its 521 pins
facing a band of logic rather than a channel. The replay decoder is placed by the tool under the staging banks,
between the media port and the old-line SRAMs. The logic band below the SRAM row is 80.6 high under the old-line SRAMs and 85.4 under the banks.

Keep-outs
~~~~~~~~~

Rows stop 2 um short of every SRAM edge (``MACRO_ROWS_HALO_X`` and ``_Y``), except where two SRAMs abut. The bank
channel is a soft placement blockage: global placement leaves it empty, because the logic of both pin edges otherwise
fills it from the top and the cells there can only be legalized by moving them out through the channel's open south
end. Repair and hold buffers may still be placed in it.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
   * - ``med_*``
     - west
     - M4, M6
   * - ``sp_*``, ``rst_n``, ``scan_*``
     - east
     - M4, M6
   * - ``clk``
     - east, at the middle of the edge
     - M4
   * - ``VDD``, ``VSS``
     - vertical straps over the core
     - M7

Power and routing
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch
   * - M1, M2
     - rails on every row
     - 0.018, 0.54
   * - M5
     - vertical straps, also over the SRAMs, whose M4 supply pins they meet
     - 0.120, 2.7
   * - M6
     - horizontal straps
     - 0.288, 2.7
   * - M7
     - vertical straps, the slice's supply pins
     - 0.544, 10.8

The vias between M6 and M7 use a cut pitch of 78 nm, because the default array puts V6 cuts 34 nm apart and the DRC deck
wants 45. Signals route on M2 to M6. The clock tree's inner nets route on M4 to M6 and its leaf nets on M2 and M3.

The grid carries the slice's 58.6 mW (run ``slice-r7``) with a median static drop of 0.05% and 0.21% at the 99th
percentile of cells. The 71 cells over 0.5% stood beside the clock tree's last buffers, ``BUFx16f`` cells that each
drove up to 30 leaf drivers, so the pitch stayed and the tree's last level was spread instead (below). That took the
worst drop from 0.80% to 0.588% on VDD and 0.759% on VSS (run ``slice-r8``, 60.2 mW), still over the 0.5% limit,
and the pitch had to change.

Strap pitch. The slice draws 60.2 mW, 86 mA at 0.7 V, but the drop is local: the median cell sees 0.38 mV on VSS
and the 99th percentile 1.40 mV, while the worst, 5.31 mV, sits at the tree buffer ``clkbuf_3_5__f_clk`` at
(242.0, 42.7) beside two more clock cells. Along its row the drop is 2.4 mV at the VSS strap at x = 240.0 and rises
by 2.9 mV over the 1.9 um of 18 nm rail from the strap's via stack to the buffer: the rails between two M5 straps
carry the clock cells' current, and a cell can stand up to half the M5 pitch, 2.7 um, from the nearest via stack.
Halving the M5 pitch halves that distance. The trials below (``make ir-trial-slice``, run ``slice-ir-trial-1``)
draw the grid again on a copy of the routed slice of run ``slice-r8`` and measure it with ``signoff``'s power and ir
checks; the copy with the present pitches reads the same 0.58757% and 0.75857% as the run, so the method adds no
error of its own. The new straps are drawn over the routed signal wires, so these are estimates for a new floorplan.

.. list-table::
   :header-rows: 1

   * - M5, M6, M7 pitch (um)
     - VDD
     - VSS
     - Worst place
   * - 5.4, 5.4, 10.8 (run ``slice-r8``)
     - 0.588%
     - 0.759%
     - ``clkbuf_3_5__f_clk``, (242.0, 42.7)
   * - 2.7, 5.4, 10.8
     - 0.434%
     - 0.536%
     - ``leafsram_4``, (71.2, 129.1), top row
   * - 2.7, 2.7, 10.8
     - 0.427%
     - 0.489%
     - ``leafsram_4``, (71.2, 129.1), top row

With M5 at 2.7 the tree buffer's drop falls from 5.31 to 2.71 mV, and the worst place moves to the top rows
(y = 129.1 to 129.6), which lie 2.2 to 2.7 above the last M6 strap at 126.9 and have none above them; there the drop
only falls from 4.04 to 3.75 mV. Each M5 strap pair with its spacing takes about 7.5 of M5's 0.048 tracks, 6.7% of
the tracks at 5.4 and 13% at 2.7; an M6 pair takes about 11.5 of M6's 0.064 tracks, 14% at 5.4 and 27% at 2.7. The
floorplan takes the last row of the table, M5 and M6 both at 2.7 (``flow/scripts/slice_pdn.tcl``), the only grid
that met the limit in the trials, by 0.011 points on VSS. An M6 strap pair over the top rows alone, which would cost
less of M6, was not measured and is not taken. Whether the slice routes with a quarter of M6 taken is judged at
global routing, and the drop of the rebuilt slice is its own run's figure, since placement and the tree move the hot
spots. The rebuilt slice (run ``slice-r9``) had no overflow at global routing (M6 at 49% of its tracks, M5 at 18%) and
routed clean, in 64 minutes where ``slice-r8`` took 49; its base variant reads 0.400% on VDD, at the leaf buffer
``clkbuf_leaf_11_clk`` in the top row, and 0.31% on VSS, at 60.5 mW.

Clock tree
~~~~~~~~~~

The clock enters at the middle of the inner edge. The tree has two parts. Every register hangs on a leaf driver of its
own cluster, and the tree builder makes an H-tree from the clock pin to the leaf drivers and nothing below them
(``-clk_nets`` with the port's net alone). The leaf drivers are placed by ``flow/scripts/leaf_gates.tcl`` ahead of the
tree builder:

* Each clock gate's registers, and the ungated registers, are split by recursive bisection of their places until a
  cluster holds at most ``LEAF_SIZE`` (24) sinks and its box's half perimeter is at most ``LEAF_SPAN`` (32). Each
  clock gate is cloned, with the same enables, for each further cluster, and every gate, original or clone, is moved
  to the middle of its cluster as an ``ICGx4``. Ungated clusters get a ``BUFx4f``.
* Each SRAM clock gets a ``BUFx4f`` of its own at its pin on the macro's edge.

The leaf load sets the cluster. A flop's clock pin is 0.50 fF, so 24 sinks are 12 fF, and a cluster of half
perimeter 32 takes about 50 of M2 and M3 wire, 9 fF more. A ``BUFx4f`` or ``ICGx4`` (SLVT) driving 21 fF gives a
transition of about 38 ps at TT and 56 ps at SS at its output, and the wire adds its own RC to the farthest sink. The
clock slew limit of 60 ps at TT is reached at about 33 fF, so the cluster keeps a third of margin for wire that
detailed routing adds. A count alone, without the span, left the clusters of widely spread enables 40 to 100 across,
with their original gates still where placement had put them, up to 70 away (run ``slice-r7``: clock slew 196 ps at TT
on 1,084 pins).

The H-tree's sinks are the leaf drivers (about 1,250). The tree builder groups them by at most 12 within 40 and drives
each group with ``BUFx8``, ``BUFx12f`` or ``BUFx16f`` (SLVT), with a ``BUFx24`` root. Its nets are not leaf nets, so
the global router keeps them on the clock layers M4 to M6, and every estimate takes them as M5. The leaf nets route on
M2 and M3 like signals, because the router keeps the clock layer range only for the tree's inner nets, and the
estimates before routing treat them as signals too. With groups of 30 within 60, each last ``BUFx16f`` drew the current
of 30 leaf drivers in one spot and made the slice's worst static drop.

The clock slew limit of 60 ps is sign-off's, read at TT. Every clone of a clock gate takes the original's enable and
test enable nets, so a cluster is gated exactly as its original was. ``reg_clk`` has no port in the slice.

Top
---

Outline and slices
~~~~~~~~~~~~~~~~~~

The top's outline follows the slice's die, which the floorplan step reads from the slice view:

* width = 2 x (8 + slice width) + 67.2, for a gap at each side edge where the media port buffers stand, and a
  67.2 um spine,
* height = 35.2 + 2 x slice height + 12 + 5, for the bottom strip, the channel between the two rows of slices and a
  5 um gap at the top,

each rounded up to the same steps as the slice. The core has a 2.16 um margin. At the slice's outline of 282.96 x
131.76 this gives 649.3 x 317.5, with the spine's centre at 324.6.

The spine and the strip were planned at 60 and 28 um. On the RTL of ``f606b1d`` the global router left 14,491
overflows after 20 extra rounds at that outline (run ``top-r8``), and 5,217 with the slices' input slew limit taken
out (trial ``top-x6``), nearly all on M3 along the lower spine and the strip, where every wire to the four slices
rises from the bottom-edge ports. Cell padding made it worse (trial ``top-x7``). Both were widened by one 7.2 um pitch
of the M8 and M9 straps, which gives the top 17% more routing resources outside the slices, and a quick global route
of five rounds fell from 43,024 to 4,398 overflows (trial ``top-x8``). The side gap (``MEDIA_GAP``) must hold a port buffer for every media pin, level with its pin, or the
placer spreads the buffers along the gap and their wires run back along it, where there are few vertical tracks. The
slice's densest run of media pins is about 17 a um of edge, so each 0.27 um row beside it takes 4.5 buffers of 0.27 um,
which need 3.3 um of row at the placer's target density of about 0.37. With the core margin at the die edge and the
rows stopping 2 um short of the slice, that is 7.5 um.

The rows of slices sit on 0.192 um steps, which both the M4 and the M6 tracks share, so every slice pin lies on a
track of the top.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Inner (spine) edge
   * - ``slice0``
     - lower left
     - R0
     - east
   * - ``slice1``
     - upper left
     - R0
     - east
   * - ``slice2``
     - lower right
     - MY
     - west
   * - ``slice3``
     - upper right
     - MY
     - west

The slices are found by master and ordered by name. Mirroring about the vertical axis keeps every slice's spine link on
the spine side and its media pins on the die edge, and leaves the pin order along the edge unchanged.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
   * - ``wr_*``, ``cm_*``, ``rp_*``, ``reg_*``, ``scan_*``, ``rst_n``
     - bottom, within 60 of the spine's centre
     - M5, M7
   * - ``med0_*``, ``med1_*``
     - left, each level with the pin of ``slice0`` or ``slice1`` that it serves
     - that pin's, M4 or M6
   * - ``med2_*``, ``med3_*``
     - right, each level with the pin of ``slice2`` or ``slice3`` that it serves
     - that pin's, M4 or M6
   * - ``clk``
     - bottom, 2.5 from the lower-left corner
     - M5

The bottom ports number about 1,700 in 120 um. Pins may stand one track apart (``PLACE_PINS_ARGS``), which gives 2,500
places on M5 and 1,875 on M7. Each media port is placed once its slice is, straight across the side gap from the slice
pin that it connects to, so its port buffer and wire stay beside the slice and the four contexts see the same wire.

Placement
~~~~~~~~~

Two register groups are held in boxes beside their loads while global placement runs, and are free again for
legalization and repair (``flow/scripts/top_anchors.tcl``). Both have hundreds of ps to spare on their inputs and
none on their outputs, and a placer that weighs wire length alone leaves a register anywhere between its source and
its load.

.. list-table::
   :header-rows: 1

   * - Registers
     - Box (x, y)
     - Loads
   * - ``u_replay_spine`` (660: ``out_beat``, ``skid`` and control)
     - 294 to 355, 38 to 68 (the spine's foot)
     - ``rp_*`` ports, and the enables from ``rp_ready``
   * - ``u_spine.return_data_out``, ``return_valid_out`` (100)
     - 296 to 353, 24 to 33 (the strip below the spine)
     - ``u_sequencer.outstanding``

In run ``top-r6`` the output stage stood at y = 122 to 247 and the return stage midway up the spine, and setup after
global routing read -123.9 ps before its repair and -55.8 ps after it. With the boxes (run ``top-r7``) it reads
-37.7 ps and +8.7 ps, and the global routes are 916,495 um long against 977,404.

Power and routing
~~~~~~~~~~~~~~~~~

The top repeats the slice's rails and M5 to M7 mesh in the spine and strips, and adds M8 (horizontal) and M9 (vertical)
straps of 2.0, the deck's widest, at a pitch of 7.2 over the whole die. A macro grid connects each slice's M7 pins to
the M8 straps above it. The slices draw 240 of the die's 281 mW, which enters the grid on their M7 pins and spreads to
the bumps on M8 and M9, so those carry most of the drop. Straps of 1.6 at 21.6 left 2.62% on VDD and 2.31% on VSS (run
``top-r1``), and the present straps read 0.80% and 0.85% in a trial with OpenROAD's ``analyze_power_grid`` on a copy of that
layout with its grid made again. The
spine's rows stop 2 short of the slices, so the M5 pairs start on the first track inside them, and the cells at each
row's end get a via stack of their own. M6 to M7 vias use a cut pitch of 78 nm and M8 to M9 vias one of 114 nm, because the default arrays break the
deck's cut spacing. Signals route on M2 to M7. The slice's abstract blocks M1 to M7 over its whole area, so top-level
wires cross only the spine, the channel and the strips. The platform gives M8 and M9 no resistance, so every stage
sets ``set_layer_rc`` on both (8.4e-3 and 8.9e-3 ohm per square).

The supply comes from bumps above the die. Each rail's bumps stand on a 43.2 grid, six M9 strap pitches, with the VSS
grid offset from the VDD grid by about half a pitch in both directions, so that the two rails' bumps alternate 28 to 33
apart and every bump is centred on an M9 strap of its own net. The static drop is measured from five points spread along that strap
under each 16 um pad, which is where the pad's current enters the grid. ``flow/scripts/top_bumps.tcl`` reads the
straps of the final layout and writes these points as ``power.sources`` for ``signoff/rlog_top.toml``, so they must be
written again whenever the outline changes:

.. code-block:: sh

   ODB=build/rlog_top/results/asap7/rlog_top/base/6_final.odb SOURCES=sources.toml \
     openroad -exit -no_splash flow/scripts/top_bumps.tcl

.. list-table:: Bumps and drop
   :header-rows: 1

   * - Item
     - Value
   * - Bump pitch of each rail
     - 43.2
   * - Pad
     - 16 x 16
   * - Source points under each pad, on its own net's M9 strap
     - 5, 3.2 apart
   * - Static drop at the top, from the source points to every cell and slice pin
     - 2.0% at most, with 0.5% inside the slice

Clock tree
~~~~~~~~~~

The core clock enters at the lower-left corner. A trunk of ``BUFx12f`` SLVT buffers, which
``flow/scripts/top_cts.tcl`` places by query before the tree builder runs, carries it up to the middle of the bottom
strip, along the strip on M6 to the spine's centre and up the spine on M7 to the fork at the middle of the four slice
clock pins. At the fork, one buffer for each row of slices drives a T of 73 along the spine and 30 across to a buffer
2.5 inside the spine's rows beside each slice pin. Every slice pin therefore sees the same five stages and the same
598 of wire, which is what the upper-right slice needs at least, and the slices' branch has no delay stage. The
trunk's nets carry a non-default rule of double spacing on M6 and M7 (the width tables of both layers allow no
double width), and global routing keeps every clock net that drives buffers on M6 and M7
(``flow/scripts/top_grt_layers.tcl``). The register leaves are routed as signals.

.. list-table:: Trunk at the present outline
   :header-rows: 1

   * - Buffers
     - Place
     - Drives
   * - ``clkbuf_trunk_0``
     - at the clock pin
     - 165 up and along the strip
   * - ``clkbuf_trunk_1``
     - strip, x = 155.8
     - 165 along the strip
   * - ``clkbuf_trunk_2``
     - strip, x = 321.0
     - 165 along the strip and up the spine, with the registers' tap
   * - ``clkbuf_fork_lower``, ``clkbuf_fork_upper``
     - fork, 332.2 168.0
     - a T of 73 and 2 x 30
   * - ``clkbuf_pin_slice0`` to ``clkbuf_pin_slice3``
     - beside each slice pin
     - the slice pin (23.6 fF in the slice's slow view)

The buffer and its spacing (``TRUNK_BUFFER``, ``TRUNK_STEP`` of 170, which gives three equal steps of 165) come from
the stage delays below, measured by ``scripts/trunk_stages.tcl`` at SS with the 5% derate on chains of equal cells
on the placed top of run ``top-r2``, from one buffer's input to the next one's, with the wire estimated on one layer
at its own resistance and capacitance.

.. list-table:: Stage delay and input slew at SS
   :header-rows: 1

   * - Cell, layer
     - 80 um
     - 120 um
     - 160 um
     - 200 um
   * - ``BUFx12f``, M6
     - 31.8 (34)
     - 43.3 (57)
     - 57.4 (88)
     - 73.5 (126)
   * - ``BUFx12f``, M7
     - 29.8 (31)
     - 40.3 (52)
     - 53.0 (79)
     - 67.2 (113)
   * - ``BUFx16f``, M7
     - 32.0 (29)
     - 42.4 (50)
     - 55.1 (76)
     - 69.5 (110)
   * - ``BUFx24``, M7
     - 37.1 (29)
     - 47.3 (49)
     - 60.3 (75)
     - 74.9 (108)
   * - ``INVx13``, M6 (one of a pair)
     - 37.7 (71)
     - 54.7 (101)
     - 73.6 (142)
     - 95.3 (191)
   * - ``BUFx12f``, M5 (the flow's clock estimate before routing)
     - 36.1 (43)
     - 52.4 (79)
     - 71.9 (126)
     - 95.1 (185)

``BUFx12f`` reaches 0.33 ps/um on M7 and 0.36 on M6 between 120 and 200 um, and larger buffers and inverters do no
better, because their own input loads the stage before. The 598 of wire to each slice pin thus costs at least
about 205 ps, and the stages that do not carry a full step (the port's driving cell, the fork and the pin buffer,
which drives the slice's 23.6 fF) add the rest. Global routing of run ``top-x2e`` gave these arrivals at SS:

.. list-table:: Trunk arrivals, run ``top-x2e`` at global route, SS
   :header-rows: 1

   * - Point
     - Arrival
     - Slew
   * - ``clkbuf_trunk_0`` input (the port's driving cell)
     - 10.6
     - 26
   * - ``clkbuf_trunk_1`` input
     - 75.3
     - 34
   * - ``clkbuf_trunk_2`` input
     - 141.7
     - 35
   * - fork inputs (with the registers' tap)
     - 218.0
     - 47
   * - pin buffers' inputs
     - 261.3 to 261.6
     - 65
   * - slice clock pins
     - 295.0 to 295.6
     - 34

The kit's extraction rules give each layer one width, so a wider trunk (0.16, the next width that the tables of M6
and M7 allow, at about a fifth of the resistance) cannot be judged on this kit and is not used.

The top's registers hang on trees of their own, which the tree builder makes below a root for each group of
registers, with clusters of at most 20 sinks within 30 (``CTS_ARGS`` of the top). The groups are the registers of
the bottom strip and those of the spine and the channel between the slice rows, each split again into port
registers (on paths from or to the write, commit and replay ports) and the rest. The roots hang on one register
branch that taps the net into the fork, so that the slices' branch carries no register load. Once the trees are
built, ``flow/scripts/top_post_cts.tcl`` adds delay stages at SS with placement parasitics, first on the shared
branch and then ahead of each group's root, until every group's mean arrival matches the slice pins' mean plus the
slices' mean latency, within half a stage. That latency is the middle of the minimum and maximum clock tree path
on the clock pin of the slice's slow view (256.3 for run ``slice-r7``), so that the top's registers are clocked with
the middle of the slices' registers. The step logs the slice pins, the target and each group's mean (FLW-0973,
FLW-0977), and the flow's timing repair follows it.

The port registers of the write port sit where placement pulled them, toward the slices that take their lines: of
the top's 1,899 port registers in run ``top-r2``, 550 are in the bottom strip (x from 158 to 489, against pins
between 272 and 392), 1,116 up the spine as far as y = 243 and 233 in the channel. Their own groups hold them within
34.1 of the registers' mean at global route (run ``top-x2f``), but the groups are sparse, and the tree builder gives
their leaves clusters up to 130 long on M2 and M3, whose slew breaks the 60 ps limit at TT on 22 clock pins. The
write port's registers should move to the bottom strip beside their pins, within about 30 of them: the pins' 120
of edge leave 3,360 um2 of strip for about 1,200 flops, the input paths then start at the pin with 455 ps of input
delay spent outside (``wr_data[813]`` into ``u_ingress.line_lane`` misses setup by 87.9 ps in run ``top-r2``), and
the port registers' tree becomes a compact one beside the pins. This is a placement change (a region for the
ingress's port registers), which the trials below did not make.

Clocks and constraints
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - ``func``
     - ``shift``
   * - ``clk``
     - slice, top
     - 909
     - 10,000
   * - ``reg_clk``
     - top
     - 5,000
     - 10,000

Both clocks carry 27 of setup and 8 of hold uncertainty. Cells and nets are derated by 5% early and late, the SRAMs'
cells by 10% because they have only a typical view. The mode comes from ``SIGNOFF_MODE``, or from ``FLOW_MODE`` in the
flow (default ``func``). In ``shift`` the case analysis holds ``scan_en`` at 1. Sign-off holds it at 0 in ``func``,
while the flow leaves it free, so that shift paths get hold repair too. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output loads 4 fF. The slice's views are written from its constraints without the
driving cell, which ``write_timing_model`` would otherwise add to every arc, in one session for each of the slow,
fast and typical corners, since with several corners loaded every view takes the slow clock-to-output.

The register handshake crosses between ``reg_clk`` and ``clk`` as two levels through ``sync_bit``, with address, write
data and read data held while the levels are up. Paths between the two clocks therefore carry a ``set_max_delay`` of one
core period with ``-ignore_clock_latency`` and no hold check. Both resets are asynchronous inputs into ``reset_sync``
and carry the same bound.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Insertion delay runs from the corner pin to every flop and SRAM at SS with the 5% derate, and skew over every flop
and SRAM of the assembled design. The slice's share is its latest sink behind its own clock pin. The top's
registers trail the slice pins by the slices' mean latency, so they lie inside the slices' spread and add to
neither limit as long as their own spread stays within it. The figures measured so far are at global route
(placement parasitics for the slice's view), not extracted.

.. list-table::
   :header-rows: 1

   * - Share
     - Insertion
     - Skew
     - Measured
   * - Corner pin to each slice clock pin (trunk, fork and pin buffers)
     - 300
     - 5 between the four pins
     - 295.0 to 295.6 (run ``top-x2e``), 300.7 to 302.7 (run ``top-x2f``), 318.1 to 318.6 after the tree with
       placement parasitics (run ``top-r3``)
   * - Slice clock pin to every flop and SRAM of the slice
     - 300
     - 60
     - 187.2 to 325.4 (view of run ``slice-r7``); 240.0 to 311.1, mean 279.4, routed and extracted, without the
       derate (run ``slice-r8``)
   * - Top's registers against the slice pins plus the slices' mean latency
     - 
     - within the slices' spread, 30 either side
     - -11 to +28 from the 1st to the 99th percentile, mean +12.6 (run ``top-x2f``)
   * - Sum
     - 600
     - 65
     - 
   * - Limit
     - 595
     - 100
     - 
   * - Margin
     - -5
     - 35
     - 

The trunk's share follows from the stage delays above: 598 of wire at 0.33 to 0.36 ps/um is about 205 ps, and the
port's driving cell (10.6), the fork (43) and the pin buffer (34, most of it for the slice pin's 23.6 fF) bring it
to 296 to 303. The insertion budget therefore does not close with the slice at 300. A port buffer at the slice's
clock pin does not close it, because it takes about 7 off the top's pin stage and adds 26 to 28 inside the slice. It
closes only if the slice's latest register is held to about 285. The skew budget holds with 35 to spare once the slice's own spread is down to 60;
with the present slice (138 between its earliest and latest sink) the assembled skew is about 140.

Port budgets
------------

Port delays count from the mean clock arrival at the registers of their own level (``at_mean_arrival``). Every minimum
delay is 0.

.. list-table:: Top
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``wr_*`` (with ``wr_hint_*``), ``cm_*``
     - ``clk``
     - 455
   * - ``rp_*``
     - ``clk``
     - 410
   * - ``med*``
     - ``clk``
     - 365
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``reg_error``
     - ``reg_clk``
     - 2,500
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - that of the chain's flops
     - half the period; in ``func`` the top checks only the hold of ``scan_out``, which is undefined while
       ``scan_en`` is 0 (interface document)
   * - every port in ``shift``
     - its own
     - half the period

The slice's media ports take the top's 365, since they go straight to the die edge with only the top's port buffer and
a few um of wire between. The spine link's inputs and the slice's reset, which the spine's reset pipeline drives, take
200, and the link's outputs 300. Each slice input and output has a flop or a port buffer at its pin, and the spine has
its own flop within 30 of the slice's inner edge (``lane_select`` and the spine stages) for every signal of the link.
The clock arrival of a register on a port path is held within 5% of the period (45) of its level's mean at every
corner, which sign-off checks at both levels. The budget covers the spine's side with a margin and leaves the rest of
the period to the slice. The inputs are the tighter side, because the line address goes from the pins to the old-line
buffer's 64 tag comparators in its first cycle (the encode pipeline of the specification), while every output leaves
a flop at the pin:

.. list-table:: Spine link, slow corner
   :header-rows: 1

   * - Term
     - Into the slice
     - Out of the slice
   * - Spine flop clock to output (``SDFHx1`` at SS with 5% derate)
     - 53
     - 
   * - Spine wire and buffers, up to 140 of M5 and M6 for the buses shared by two slices
     - 60
     - 60
   * - Setup of the spine flop
     - 
     - 30
   * - Clock arrival of the spine flop against the slice's mean
     - 45
     - 45
   * - Outside the slice
     - 158
     - 135
   * - Budget
     - 200
     - 300
   * - Left to the top
     - 42
     - 165
   * - Left to the slice, 909 less 27 and the budget
     - 682
     - 582

The four contexts differ only in their geometry, and the budget holds in each:

.. list-table::
   :header-rows: 1

   * - Slice
     - Orientation
     - Spine link at die level
     - Distance to its spine flops
     - Clock path
   * - ``slice0``
     - R0
     - east edge
     - up to 30 across, pins in the same order along the edge
     - the same trunk, fork and 598 um of wire
   * - ``slice1``
     - R0
     - east edge
     - the same
     - the same trunk, fork and 598 um of wire
   * - ``slice2``
     - MY
     - west edge
     - the same, mirrored
     - the same trunk, fork and 598 um of wire
   * - ``slice3``
     - MY
     - west edge
     - the same, mirrored
     - the same trunk, fork and 598 um of wire

Mirroring moves no pin along the edge, so the spine wire of every context is the same length, and the tree holds the
four slice clock pins within 5 of each other, a small part of the 100 ps skew limit. The upper
slices' signals cross the spine stages, whose register-to-register paths stay inside the top.

Scan
----

Each slice has four chains and the top four of its own (``scan_in[19:16]`` to ``scan_out[19:16]``). After the floorplan
step, ``flow/scripts/scan_swap.tcl`` replaces every ``DFFHQN`` with the ``SDFH`` of the same drive and threshold
voltage and joins its ``SE`` to ``scan_en``. ``DFFHQx4`` and ``DFFLQx4``, which have no scan twin, are kept out of
synthesis. The first stage of every synchronizer (a flop named ``stage1`` whose output feeds only the ``stage2`` beside
it, as in ``sync_bit``) stays a plain flop, and the flops of ``reset_sync``, which have an asynchronous reset, have no
scan twin. ``flow/scripts/scan_stitch.tcl`` stitches every scan output that the RTL ties low to its scan input, in the
slice after the placement without ports and at the top after the final global placement. Stitched before it, the top's
chains tied each register to its neighbours of the placement without ports, which the final placement then kept
(``u_replay_spine.out_beat`` at a median y of 232.8 without ports and 163.4 with them, run ``top-r6``). The flops of each clock domain are split into bands across the scan pins' edge (by y in the slice,
by x at the top), and each chain runs away from the pins in one half of its band and back in the other. At the top the
largest domain takes three chains and ``reg_clk`` one, so that no chain crosses clocks. ``SDFH`` has only ``QN``, so
each chain inverts at every flop.

Flow and checks
---------------

Each level is built in stages, ``synth``, ``floorplan``, ``gp`` (global placement), ``place``, ``cts``,
``global_route``, ``route``, ``final`` and ``eco``, as make targets named after the stage and the level
(``place-slice``, ``eco-top``). ``views-slice`` writes the slice's abstract and timing views from its ECO database, and
the top's floorplan needs them. Each stage is stamped with the hash of its inputs' content
and of the stages before it, so a checkout with new dates redoes nothing. The flow runs at the slow and the fast corner
(``CORNERS``), synthesizes at the slow one with LVT, RVT and SLVT cells (LVT first, for the flops and clock buffers),
and maps adders through ABC rather than the platform's adder cells.

Placement ends with the flow's timing repair at ideal clocks. The slice's clock tree is built as described under
its clock tree. At the top the tree builder clusters the registers of each group below its root (at most 20 sinks within 30 um),
and the trunk and the slices' clock pins are fed as described under the top's clock tree. After the tree the constraints are read again with ``clock_tree_built`` set, so
that port delays count from the mean arrival, and repair runs setup, then hold at the fast corner with a margin of 6
and up to 40% more buffers, then setup again. At the top, hold repair after the tree and after global routing may
take the delay cells ``HB1xp67`` to ``HB4xp67`` (RVT, ``HOLD_DELAY_CELLS``), which are barred everywhere else. Almost
every input port's path needs 40 to 70 ps more at FF, because the port's data counts from the reference register's
early arrival and the capturing register's late arrival with no reconvergence credit for the shared trunk. ``HB4xp67``
gives about 38 ps at FF where ``BUFx2`` gives 15, so the write port's pins get about half as many hold cells (run
``top-r6``: 2,170 against 4,374 in ``top-r5``, whose global routing overflowed there). A delay cell cannot drive the
24 fF of wire from a media input's buffer to the slice pin, so those few endpoints are left to the ``eco`` stage.

Repair after global routing (``flow/scripts/grt_repair.tcl``) works with the global routes' parasitics on slew, load
and setup, then on hold with a margin of 6 (``GRT_HOLD_MARGIN``; the trial record ``slice-x5`` gives the reason), then on setup again. The global routes place the
leaf nets on their real layers, so the clock arrivals there follow the extracted layout within 4 ps from the 5th to
the 95th percentile of registers, against 11 to 14 ps for the placement estimate after the tree. The routed slice of
run ``slice-r7`` read its worst hold endpoint 12 ps worse than global routing did. The margin does not cover that
step, and the ``eco`` stage is relied on for the rest. The hold
buffers are placed and routed with the rest, so that the ``eco`` stage mends only a residue. That stage
(``flow/scripts/eco.tcl``) reads the routed database with its extracted parasitics, and only then the constraints,
whose port budgets take their reference register from the arrivals of the moment. It repairs slew to 15% inside
the limit, swaps threshold on setup paths, and repairs hold, legalizing only new and resized cells with every other
cell locked, and writes the placed database. ``flow/scripts/eco_route.tcl`` then routes it, one attempt a session,
since a router that has stopped carries its violations into the next attempt of the same session (run
``slice-r10``). Both levels route every signal net afresh from the global routes, because incremental routes stopped
on pins without access points (``DRT-1231``) four times in run ``top-r4`` and three times in run ``slice-r12``, at
13 to 30 minutes an attempt, on unchanged registers whatever the change. The script's incremental mode, which
removes only the wires of the changed cells' nets, of the nets of their unchanged neighbours and of the cells named
by an earlier stop, stays for the raw record ECO. The list of stop cells of runs ``slice-r9`` to ``slice-r11`` is
kept as ``flow/retired/slice_r11_eco_unroute.txt``, which the build no longer reads (it runs at commit
``fda0ec0``). An attempt that ends with violations passes its routing on, and the next removes the nets that they
name. The result is the ``eco`` variant, from which the flow's own report and GDS stages run. Sign-off reads that
variant.

Both levels then swap threshold on the routed variant's own parasitics (``flow/scripts/eco_swap.tcl``), which
moves no cell and needs no routing. A full route changes timing and slew more than the ECO's estimate on the base's
parasitics can foresee (run ``top-r7``: +0.9 ps in the ECO, -107.3 ps routed, -5.3 ps after the swap, one hold miss
of -6.8 ps at FF and six slew misses; run ``slice-r13``: 13 scan enable pins of leaf clock gates at 347 ps against
320). ``make touch-top`` and ``make touch-slice``, which ``eco-top`` and ``eco-slice`` include, therefore run
``eco.tcl`` once more on a copy of the swapped variant, route only the nets that it changed, and swap again (run
``top-r7``: 26 cells, then +5.1 ps at SS and +6.1 ps at FF). The pass starts from the swapped variant as the swap
stage saved it (``build/LEVEL/touch_base``), so that a pass run again starts where the first one did.
``eco.tcl``'s ``repair_design`` times the nets that it considers on wire load models (``EST-0027``), not on the
extracted parasitics that the session has read, so slew that the routed wire builds goes unseen: in run
``slice-r13`` the second pass left 12 scan enable pins on net ``net16074`` (53 leaf clock
gates, its driver's own output slew 39 ps) at 347 ps, and neither wire load models nor a placement estimate ahead
of the repair found the net. ``flow/scripts/eco_slew.tcl`` therefore runs after ``eco.tcl`` in this pass, reads the
misses from the routed base's extracted parasitics as sign-off does, and splits each missing net: its loads over
the largest missing pin's limit less ``ECO_SLEW_MARGIN`` (15%), or over their own limit where that is lower, go behind a new ``BUFx12f`` at their centroid (at the midpoint to the
driver for a single load), which is legalized with every other cell locked and routed with the rest of the pass. A
clock net is left to the tree, and a miss at a driver pin alone is reported and not mended there. At both levels
the pass then runs ``flow/scripts/eco_wire.tcl``, since ``eco.tcl``'s ``repair_timing`` times the nets that it tries
on wire load models too: in run ``top-r9`` the path from the port ``scan_in[15]`` to ``slice3/scan_in[3]`` missed
setup by 16.2 ps in the flow's mode after the full route, 131.6 ps of it in one stage behind a ``BUFx12f`` driving
41 fF of wire, and the repair made no move on it; in run ``slice-r14`` the worst ends after the swap were leaf clock
gate enables behind a wire of 81.2 ps and an enable net of 54.0 ps. The script reads every endpoint under
``ECO_WIRE_MARGIN`` (5 ps) of setup slack at the slow corner on the routed base's extracted parasitics, and on its
worst path cuts each wire whose own delay to the path's load exceeds ``ECO_WIRE_DELAY`` (40 ps) with a ``BUFx12f``
at the midpoint between the two pins (``touch_scripts_slice`` and ``touch_scripts_top`` in the ``Makefile``). The
slice's views are written after this pass. The
top's stages up to its routed base follow the slice's stages up to its routed base, which fix the slice's outline
and pins, and only the top's ECO follows the slice's views, so a change in the slice's ECO redoes the top's ECO
alone.

The raw record change (specification, Raw records) is taken on the slice's final database by ``make eco-raw``, whose
start is ``ECO_RAW_START`` (the ``eco`` variant's ``6_final.odb`` unless given, with its netlist beside it). The
patched RTL is synthesized with the flow's own settings in ``build/eco_raw/flow``. Synthesis restructures unchanged
logic too, so the patch is found by function rather than by name (``flow/eco_raw/netlist_patch.py``). Every input of
a register, SRAM and clock gate and every output port of the patched netlist is compared with its counterpart in the
routed netlist by a SAT sweep in ABC, over leaves matched by register and port name. Behind each input that differs,
the patched netlist's gates are copied down to nets that a routed net repeats or inverts, each match being proved by
ABC before it is used. ``flow/eco_raw/apply.tcl`` makes the copy in the database, feeding every routed net that the new
logic reads through a buffer of its own at the net's driver, so that no old gate gains load. Such a buffer is taken
out again where its net keeps no other load once the old gates without a load are gone, which is the case behind
most changed register inputs, and the repair may then buffer that net. New registers are
``SDFH`` flops on the leaf clock net of a register that shares their clock in the patched netlist, entered in the scan
chain just ahead of that register. Gates left without a load are removed back to the registers. The edited netlist is
then compared once more with the patched synthesis at every register, SRAM and port, and the stage stops on any
difference. New cells are placed at the mean of their nets' centres and legalized with every other cell locked,
repair works on the new logic alone (the old cells and nets are held), and the nets that reach a new cell or lost a
pin lose their wires. The new logic is then repaired with global routing's parasitics in a session of its own
(``flow/eco_raw/grt_repair.tcl``), and ``flow/scripts/eco_route.tcl`` routes the result incrementally, so that the
start database's other wires stay. The result is the ``eco_raw`` variant's fill stage, from which the flow's report
and GDS stages run. Its setup is then mended on its own parasitics by threshold swap alone
(``flow/scripts/eco_swap.tcl``, ``make eco-raw-swap``), which moves no start cell, because the estimate at global
routing does not foresee the routed result (run ``slice-eco-raw-r1``: +3.5 ps at global routing, -96.3 ps routed).
``signoff/rlog_slice_eco.toml`` reads the swapped result. ``make eco-raw-except``
writes the removed cells into that configuration's ``[frozen]`` table; the list belongs to one start database.

Every placed stage runs two checks. ``scripts/check_placement.tcl`` reads the constraints afresh in the flow's mode
and in both sign-off modes and fails on any warning from them (a name that matches nothing, for one), on anything that
``check_setup`` reports (in ``shift`` it is held to names only, because OpenSTA passes no clock edge through a clock
gate whose test enable is held at 1), on a macro that is not fixed, lies outside the core or off the grid, overlaps
another or a row, or stands in an orientation that its LEF does not allow, and on a supply pin that is not on its net
or not reached by the grid. After global placement it legalizes the cells in memory for that last test. It also
reports placed setup and hold slack at both corners. ``scripts/check_floorplan.tcl`` holds the database to this
document: utilization, the SRAM row and its orientations and channels, the row halos and the bank channel's blockage,
pin edges and layers, the routing and supply layers, and the scan chains (four at each level, each from its own scan
input through flops of one clock, every scan flop in one, no synchronizer first stage in any).
