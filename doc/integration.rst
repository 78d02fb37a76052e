Integration notes
=================

Fumitory-RLOG is delivered as one hard macro, ``rlog_top``, which holds four placed copies of the hardened slice
``rlog_slice`` around its spine. The chip places ``rlog_top`` as a block, connects its bottom-edge ports to the CXL
transaction layer and the register bus, its side ports to the four media channel controllers, and its bumps to the
supply. The slice is handed over as well, because the top's GDS and timing views are built from it and an ECO set
replaces it. Figures below name the run that measured them.

The RTL is frozen at commit ``048748e`` (``doc/spec.rst``, RTL freeze). The layouts of that RTL (runs ``slice-r15``
and ``top-r10``) are in progress and no hand-off set has been built from them, so every layout figure below comes from
the runs it names, which are of earlier RTL, and stands until those runs replace it. The design is not signed off
(README, release 1.0), and every figure that misses its limit is also listed under open items at the end.

Hand-off views
--------------

``make handoff`` writes every view of both levels into ``build/handoff/SET/rlog_slice`` and
``build/handoff/SET/rlog_top`` and then checks that each file is present, not empty and of its kind. The frozen
design is the set ``frozen``, read from each level's ``eco`` variant. A later set, such as the raw-record ECO, is
written beside it with ``make handoff HANDOFF_SET=eco SLICE_VARIANT=... TOP_VARIANT=...``. ``HANDOFF_FROM`` names a
build folder other than this checkout's, whose results are then read as they stand. ``sources.txt`` in each set names
the commit and the databases that it came from. ``make handoff-selftest`` runs the file check on a complete set of
small files and on copies with one file missing, one empty and one of the wrong kind, each of which must fail.

.. list-table:: Views of each level (``LEVEL`` is ``rlog_slice`` or ``rlog_top``)
   :header-rows: 1

   * - File
     - Content
     - Corner or mode
     - Made from
   * - ``LEVEL.gds``
     - layout; the top's with the set's own slice GDS in place of the one that the flow merged
     - 
     - the flow's ``6_final.gds``, merged by ``scripts/handoff_gds.py`` (KLayout)
   * - ``LEVEL.lef``
     - abstract with every layer that the level uses blocked over its outline (``-bloat_occupied_layers``); the
       slice's states ``SYMMETRY X Y``, since the top mirrors two copies
     - 
     - ``write_abstract_lef`` on ``6_final.odb``
   * - ``LEVEL.v``
     - netlist without fill, tap and other cells that have no signal pin
     - 
     - ``write_verilog`` on ``6_final.odb``
   * - ``LEVEL_scan.txt``
     - each chain's scan input, flops, inverting cells and, at the top, the slice chain that it passes through
     - 
     - traced on ``6_final.odb``
   * - ``LEVEL_SS.spef``, ``_TT``, ``_FF``
     - parasitics
     - SS, TT, FF
     - ``extract_parasitics`` with the platform's rules and its via resistances, one session a corner
   * - ``LEVEL_SS.lib``, ``_TT``, ``_FF``
     - timing model with the level's own clock latency and no driving cell on the ports, in the functional mode
     - SS (0.63 V, 100 C), TT, FF
     - ``write_timing_model``, one session a corner with that corner's SPEF; the top's with the slice's view of
       the same corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints as sign-off reads them, port delays against their reference registers
     - ``func``, ``shift``, read at SS
     - ``write_sdc`` after ``constraints/LEVEL.sdc`` with ``SIGNOFF_MODE`` set

Each Liberty view is written in a session that holds only its own corner, because with several corners loaded the
fast view takes the slow corner's clock-to-output, which hides hold misses at the next level. ASAP7 has one set of
extraction rules, so the three SPEF files of a level come from the same model, as in sign-off, and differ only in
their dates. The SS file of ``slice-r7`` equals the one that sign-off extracted, line for line. The SRAMs have only a
typical view, so every corner reads the same SRAM model with the 10% derate of the slice's constraints.

Pins
----

.. list-table:: Top pins (``rlog_top`` abstract of run ``top-r2``, 664.4 x 313.2 um)
   :header-rows: 1

   * - Ports
     - Edge
     - Place along the edge (um from the lower-left corner)
     - Layers, pin count
   * - ``wr_*`` (with ``wr_hint_*``)
     - bottom
     - 272 to 358
     - M5 854, M7 348
   * - ``cm_*``
     - bottom
     - 278 to 289
     - M5 23, M7 17
   * - ``rp_*``
     - bottom
     - 311 to 392
     - M5 171, M7 158
   * - ``reg_*`` (with ``reg_clk``, ``reg_rst_n``)
     - bottom
     - 272 to 294
     - M5 56, M7 24
   * - ``scan_*``
     - bottom
     - 273 to 362
     - M5 24, M7 17
   * - ``rst_n``
     - bottom
     - 290
     - M7 1
   * - ``clk``
     - bottom
     - 2.5
     - M5 1
   * - ``med0_*``, ``med1_*``
     - left
     - 29 to 159 (``med0``), 175 to 305 (``med1``), level with the slice pin that each serves
     - M4 368, M6 257 each
   * - ``med2_*``, ``med3_*``
     - right
     - as ``med0`` and ``med1``
     - M4 368, M6 257 each
   * - ``VDD``, ``VSS``
     - over the die
     - M9 straps
     - 

The bottom-edge ports stand within 60 um of the spine's centre (324.6 um in run ``top-r9``). The top routes signals on M2 to M7 and
blocks M1 to M9 over its whole area in the abstract.

.. list-table:: Slice pins (``rlog_slice`` abstract of run ``slice-r7``, 294.2 x 133.9 um, R0)
   :header-rows: 1

   * - Ports
     - Edge in R0
     - Place along the edge (um from the south)
     - Layers, pin count
   * - ``med_*``
     - west (outer)
     - 1 to 131
     - M4 368, M6 257
   * - ``sp_wr_*``, ``sp_hint_*``, ``sp_rp_*``, ``sp_reg_*``, other ``sp_*``
     - east (inner)
     - 3 to 97
     - M4 626, M6 420
   * - ``scan_*``
     - east
     - 3 to 113
     - M4 5, M6 4
   * - ``rst_n``
     - east
     - 33
     - M4 1
   * - ``clk``
     - east, at the middle
     - 67
     - M4 1
   * - ``VDD``, ``VSS``
     - vertical straps over the core, 0.544 um wide at a 10.8 um pitch
     - 
     - M7

``slice2`` and ``slice3`` are placed MY, so their ``med_*`` pins face the die's right edge and their ``sp_*`` pins the
spine on their west side. Mirroring about the vertical axis moves no pin along the edge.

Port budgets
------------

Port delays count from the mean clock arrival at the registers of their own level. Every minimum delay is 0. The
``shift`` mode gives every port half the 10 ns shift period.

.. list-table:: Top, ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay (ps)
   * - ``wr_*``, ``cm_*``
     - ``clk``
     - 455
   * - ``rp_*``
     - ``clk``
     - 410
   * - ``med*``
     - ``clk``
     - 365
   * - ``reg_*``
     - ``reg_clk``
     - 2,500
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - the clock of the chain's flops
     - half the period; ``scan_out`` without a setup check in ``func`` (see Scan)

.. list-table:: Slice, ``func``, the same in every context
   :header-rows: 1

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
   * - ``sp_*``
     - 200
     - 300
   * - ``rst_n``
     - 200
     - 
   * - ``med_*``
     - 365
     - 365
   * - ``scan_*``
     - 454.5
     - 454.5

The slice's budgets are derived for all four contexts in the floorplan document (port budgets). A context differs
only in its geometry: the spine flops stand within 34 um of every slice's inner edge (a flop shared by the two slices
of a row stands mid-spine, 33.5 um from each), mirroring keeps the pin order,
and the trunk holds the four slice clock pins within 20 ps of each other. The flat run of ``slice-r7`` in ``top-r2``
measures each context across its boundary:

.. list-table:: Worst slack across each slice boundary, ``func`` (ps, flat timing of ``top-r2`` with ``slice-r7``)
   :header-rows: 1

   * - Slice
     - Orientation
     - Into, setup SS
     - Out of, setup SS
     - Into, hold FF
     - Out of, hold FF
   * - ``slice0``, lower left
     - R0
     - -57.7
     - -56.1
     - -55.1
     - 51.7
   * - ``slice1``, upper left
     - R0
     - -62.7
     - -3.4
     - -33.2
     - 32.1
   * - ``slice2``, lower right
     - MY
     - -71.2
     - -0.2
     - -53.0
     - 42.8
   * - ``slice3``, upper right
     - MY
     - -29.4
     - 9.3
     - -32.2
     - 31.8

The figures come from ``runs/top-r2-flat-timing.txt`` (commit ``af6f5a0``). Every ``into`` hold miss is at a media
input (``medN_in_data[191]``), whose budget counts from the mean arrival over the assembled design's registers, while
the slice's media flops take the clock later than the register that sets that mean (134 ps later in the worst path).
The lower slices take the clock about 23 ps later than the upper ones, so their hold misses are the larger. Every
``into`` setup miss runs from a ``lane_select`` flop to the old-line buffer's tag compare (``compared_match``), the
slice's tightest input path, and every ``out of`` setup miss from ``sp_rp_valid`` into the replay merge.

The slice's Liberty views give each input pin one setup and one hold value, with no dependence on the input slew,
so a parent's own timing cannot see what a slow edge at a slice pin costs inside the slice. In the flat timing of
``top-r7`` with ``slice-r11`` the only miss (-41.0 ps at ``func`` SS) is of this kind: ``g_link[3].u_lane_select``
drives ``slice3``'s ``sp_wr_addr[38]`` through an ``INVx1`` at 114.6 ps of slew, and the path ends at
``u_buffer.compared_match``. A parent that uses these views must keep the slew at the slice's inputs near that of a
strong buffer, or check the crossing flat, as ``scripts/flat_timing.tcl`` does.

Clock
-----

``clk`` enters at the bottom edge, 2.5 um from the lower-left corner, on M5. A scripted trunk of three ``BUFx12f`` runs
482 um to a fork at (321.0, 165.7) in the spine (``top-r7``), which feeds the four slice clock pins, and
the top's own register groups (strip, spine, ports) each hang on a root of their own behind delay stages that align its registers with the slices' mean latency. ``reg_clk``
enters at the bottom edge among the ``reg_*`` ports and clocks only the register front end. The two clocks are
asynchronous, and every path between them is bounded by one core period.

.. list-table:: Clock arrival at SS
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Source
   * - Slice clock pins after the trunk (placement estimate)
     - 317.5 to 318.2 ps
     - 250 planned
     - ``top-r7``
   * - Slice's mean latency, clock pin to its registers, in its slow view
     - 241.6 ps
     - 300 planned
     - ``slice-r11``
   * - Mean arrival at the top's registers (placement estimate)
     - 559.5 ps (the groups matched to it)
     - 
     - ``top-r7``
   * - Arrival at the slices' flops and SRAMs, corner pin to sink
     - 477.8 to 560.4 ps (each slice within 80 ps)
     - 
     - flat timing of ``top-r7`` with ``slice-r11``
   * - Arrival at the top's own flops
     - 495.5 to 552.6 ps
     - 
     - the same
   * - Insertion, the latest of 82,824 sinks
     - 560.4 ps (``slice0/u_buffer.g_tag[37].stored[28]``)
     - 595
     - the same
   * - Skew over the same sinks
     - 82.6 ps
     - 100
     - the same

The chip must treat ``rlog_top`` as a block whose registers take ``clk`` between 477.8 and 560.4 ps after the ``clk``
pin at SS (flat timing of ``top-r7`` with ``slice-r11``). Insertion and skew are measured at SS only, and their FF figures are open. The top's timing views of ``top-r2`` stated
its clock-tree path as the timing model computes it (344.0 ps shortest and 708.2 ps longest at SS, rising edge),
which falls short of the flat arrivals, so clock balancing at the chip should take the flat figures.

Supply
------

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Use
   * - chip
     - bumps
     - one grid for each rail at a 43.2 um pitch, the VSS grid offset by about half a pitch, each 16 um pad centred
       on an M9 strap of its own net; 112 VDD and 105 VSS bumps over the die of ``top-r2``
   * - top
     - M9, M8
     - vertical and horizontal straps 2.0 um wide at a 7.2 um pitch over the whole die, the abstract's supply pins
   * - top
     - M5 to M7, M1 and M2
     - the slice's mesh and rails repeated in the spine and the strips
   * - top to slice
     - M8 to M7
     - a macro grid joins each slice's M7 pins to the M8 straps above them
   * - slice
     - M7, M6, M5, M1 and M2
     - vertical M7 straps (its supply pins), M6 and M5 straps, row rails

The static drop limit of 2.5% of the supply is shared between the levels because their drops add: 0.5% inside the
slice, measured from its M7 pins, and 2.0% at the top, measured from five source points spread along the M9 strap
under each bump's pad. Each SRAM is taken at 2 mW.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Source
   * - slice, from its M7 pins
     - 0.5%
     - 0.400%, at ``clkbuf_leaf_11_clk`` (71.6, 129.3), top row; 0.588% on the earlier grid (``slice-r8``)
     - 0.31%, at (244.3, 41.0); 0.759% on the earlier grid
     - ``signoff``, run ``slice-r9``, base variant, M5 and M6 straps at 2.7 um (60.5 mW)
   * - top, from the bumps' source points
     - 2.0%
     - 0.871%
     - 0.923%
     - ``signoff``, run ``top-r7`` (284.7 mW, the slices' included)
   * - sum
     - 2.5%
     - 1.271%
     - 1.233%
     - ``scripts/ir_sum.py``, runs ``slice-r11`` and ``top-r7``

Scan
----

The top has twenty chains. Chains 0 to 15 pass from ``scan_in[n]`` to ``scan_out[n]`` through chain ``n mod 4`` of
slice ``n div 4`` with buffers only between, and chains 16 to 19 run through the top's own flops, 16 to 18 on
``clk`` and 19 on ``reg_clk``. ``SDFH``, the only scan flop, has only ``QN``, so every flop inverts and a chain of odd
length returns its pattern inverted. The lengths are traced from the final databases by ``make handoff``
(``LEVEL_scan.txt``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Clock
     - Source
   * - 0, 4, 8, 12 (slice chain 0)
     - 4,468
     - ``clk``
     - ``slice-r8``, scan shift run ``scan-top-1``
   * - 1, 5, 9, 13 (slice chain 1)
     - 4,469
     - ``clk``
     - ``slice-r8``, scan shift run ``scan-top-1``
   * - 2, 6, 10, 14 (slice chain 2)
     - 4,468
     - ``clk``
     - ``slice-r8``, scan shift run ``scan-top-1``
   * - 3, 7, 11, 15 (slice chain 3)
     - 4,469
     - ``clk``
     - ``slice-r8``, scan shift run ``scan-top-1``
   * - 16, 17, 18
     - 3,759
     - ``clk``
     - ``top-r3``, scan shift run ``scan-top-1``
   * - 19
     - 79
     - ``reg_clk``
     - ``top-r3``, scan shift run ``scan-top-1``

In ``shift`` both clocks run at 10 ns on the same edge and ``scan_en`` is 1. A tester samples ``scan_out`` only while
``scan_en`` is 1, half a period after the rising edge. In ``func`` every ``scan_out`` follows functional data and must
not be used, and the top's constraints check only its hold there (interface document, clocks, resets and modes). The
synchronizers' first stages and the reset synchronizers are in no chain. No capture mode or ATPG pattern set is
delivered.

The same holds for the slice's ``scan_out``, but the slice's constraints keep its setup check in both modes. The
slice meets it (output setup 39.3 ps at SS in ``slice-r7``), and its functional-mode constraints also write the timing
views that the top's shift-mode check reads, where an exception could drop the very arcs that the shift mode times.
The flat run shows the shift-mode check in place: ``slice3`` to ``scan_out[14]`` has 4,463.7 ps at SS.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Rule
   * - ``rst_n``
     - ``clk``
     - Asserted asynchronously, released through an eight-stage ``reset_sync`` on ``clk``, which ``rst_n`` clears.
       A pulse of any width resets the core, which stays in reset until the eighth edge that finds ``rst_n`` high,
       so for at least eight edges, and a pulse during a reset starts the eight edges again. The slices take it
       through three registers each and leave reset together, 3 cycles after the top's core logic.
   * - ``reg_rst_n``
     - ``reg_clk``
     - Asserted asynchronously, released through ``reset_sync`` on ``reg_clk``. It resets the register front end
       alone and withdraws a request in progress.

Either reset may be asserted alone at any time. ``wr_ready``, ``wr_hint_ready``, ``cm_req_ready``,
``cm_ack_valid``, ``cm_ack_mask`` and ``rp_valid`` are ANDed with the synchronized core reset, and ``reg_ack`` and
``reg_error`` with the synchronized register reset, so each falls as soon as its reset pin is asserted, without a
clock edge. The top's constraints bound every path from ``rst_n`` and ``reg_rst_n`` at 909 ps. While the core is in
reset the register port does not acknowledge, and an access that was under way completes exactly once after the
reset. Every ``medN_reset`` rises at the third ``clk`` edge of a core reset and falls at the
fifth edge after the core reset ends. At a slice's own pins ``med_reset`` rises at the second edge that samples its
``rst_n`` low and falls at the second edge after ``rst_n`` rises. The channel controller must drop everything
outstanding for that slice and grant no credit while it is high. After a core reset the write, hint and commit ports
stay closed until software has programmed every slice's log registers and set ``MODE`` to logging. The interface
document (clocks, resets and modes) gives the outcome of each reset in full.

Rules for software and the media controller
-------------------------------------------

The log replays correctly only if software and the media controller keep the rules of the interface document (rules
for chain integration). In short:

* The home copy of a line is not written while a write or live record of that line, or a hint of it that is not
  retired, exists in the engine. A hint is retired when the next write of its line taken after it (the same cycle
  counts, and lane 1 of a hint beat whose two hints name one slice counts as taken in the next cycle) has its record
  retired, when a later ``HINT_DISCARD`` has been acknowledged, or when ``HINTS_LIVE`` reads 0, so ``HINT_DISCARD``
  and ``HINTS_LIVE`` let software retire abandoned hints before it writes home copies.
* A checkpoint saves the committed new lines durably in a separate area, then retires their records by advancing
  ``OLDEST``, and only then writes them home. After a power loss during a checkpoint the saved area is copied home
  again before the log is replayed.
* ``OLDEST`` is advanced only over blocks whose records are retired, and ``OLDEST`` and ``REPLAY_START`` are set
  only to a block that ``RECORD_START`` has returned, or that ``TAIL`` returned while the slice was idle, so that
  the block begins with a record header.
* A line written again while an earlier write of it is in flight reads the line that the earlier write read. A
  write of ``OLDEST`` that lies close behind the latest write of such a line can drop it, so a checkpoint that
  keeps ``OLDEST`` 40 or more blocks behind the tail keeps the full write rate, for lines written again once
  (``+test=rewrite_rate``) and for lines written again and again (``+test=rewrite_often``).
* After a core reset software restores ``LOG_BASE``, ``LOG_BLOCKS``, ``TAIL`` and ``OLDEST`` of every slice from its
  own record before it starts logging.
* Replay reads the same home copies that the records were encoded against.

Estimates
---------

The SRAMs (``fakeram7_64x256`` and ``fakeram_256x64``) have only a typical timing view, which every corner reads with
a 10% derate on the SRAM's own delay. These figures therefore rest on that model and are estimates:

* every slack of a path that starts or ends at an SRAM, at both levels and in flat timing (the slice's worst hold at
  FF, -48.4 ps in ``slice-r7``, ends at an SRAM's write data),
* the clock arrival at the SRAMs' clock pins, and so the insertion and skew above where an SRAM is the earliest or
  latest sink,
* the SRAM arcs inside the slice's Liberty views, which reach the ports only through the flops at every pin,
* the power of the SRAMs, taken at 2 mW each for the IR drop, and so every drop figure above.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure and source
   * - Layouts of the frozen RTL
     - the slice (run ``slice-r14``) and the top (run ``top-r10``) are being laid out, and the raw-record ECO and the
       hand-off set follow them, so every row below is of an earlier RTL
   * - Top port buffers
     - ``scan_out[19]`` has no port buffer (``top-r7``, ECO variant, ``signoff`` FAIL on that item alone); setup
       +4.3 ps at SS and hold +6.1 ps at FF pass; the flow's fix is committed and not yet built
   * - Flat timing
     - setup -41.0 ps at ``func`` SS, all into ``slice3`` behind a weak top driver (see slice inputs below);
       the top's own paths, ``func`` FF and ``shift`` pass (``runs/top-r7-flat-timing.txt``); insertion and skew
       are measured at SS only
   * - Raw-record ECO set
     - the ECO slice routed on an earlier slice (``slice-eco-raw-r1``) missed setup by 96.3 ps at SS; on the
       signed-off slice the ECO has reached only global routing (-6.4 ps, ``slice-eco-raw-x7``) and is not routed;
       the top has not been run on its views; ``make handoff HANDOFF_SET=eco`` takes its variants once
       they exist