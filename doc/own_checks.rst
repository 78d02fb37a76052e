Own checks
==========

The ``signoff`` command judges each level of Fumitory-RLOG by itself: the slice ``rlog_slice`` with its SRAMs, and the
top ``rlog_top`` with the four slices as macros timed by their Liberty views. Targets that span both levels, and
targets of which ``signoff`` gives at most a figure, are held by the scripts below. Each prints one line per figure
with its limit and ``PASS`` or ``FAIL``, and exits non-zero on any failure. A missing input file, a report without the
section that a check reads, a value that cannot be read, a tool error and a time-out are failures too.

.. list-table::
   :header-rows: 1
   :widths: 16 20 34 30

   * - Check
     - Script
     - Figures and limits
     - Source in the requirements (Fumitory-RLOG requirements)
   * - Flat timing
     - ``scripts/flat_timing.tcl``
     - Setup and hold WNS and TNS, and the worst setup and hold path into and out of each slice, in ``func`` and
       ``shift`` at SS and FF: slack at least 0
     - Targets (core clock, uncertainty, OCV), the paragraph on port budgets in all four contexts, and Verification
       and sign-off (flat timing across a hierarchy)
   * - Clock insertion and skew
     - ``scripts/flat_timing.tcl``, ``func`` at SS
     - Insertion from ``clk`` to every flop and SRAM of ``clk``: at most 595 ps. Skew over the same pins: at most
       100 ps
     - Targets (clock tree)
   * - Slice utilization
     - ``scripts/utilization.tcl``
     - Cells, taps and macros over the core: 54% planned, 53% to 55% passes
     - Targets (utilization)
   * - Channels
     - ``scripts/channels.tcl``
     - Gap between the upper and lower slice on each side: at most 12 um. Spine between the left and right slices in
       each row: 59 to 61 um
     - Targets (plain channels between slices)
   * - SLVT share
     - ``scripts/slvt_share.tcl``
     - SLVT cells over all logic cells of the slice, of the top's own logic, and of the assembled design (four slices
       and the top): at most 32%
     - Targets (Vt mix)
   * - Static IR drop
     - ``scripts/ir_sum.py``
     - Drop of the slice plus drop of the top, for each supply net: at most 2.5%
     - Targets (static IR drop) and Deliverable (the limit shared between levels)

Flat timing
-----------

One ``sta`` session times one mode and one corner. It reads the kit's LVT, RVT and SLVT libraries of the corner (the
flow's groups AO, INVBUF, OA, SEQ and SIMPLE) and the two SRAM libraries, then both levels' final netlists, and links
``rlog_top`` as one hierarchy. Each of ``slice0`` to ``slice3`` must be linked to the slice's netlist. The top's
parasitics are read first and the slice's once for each instance (``read_spef -path``). The order matters: OpenSTA
joins a slice's part of a net that crosses the boundary to the top's network at the slice pin, but a top file read
after a slice replaces the slice's part. Every driver with a load must then be annotated. The constraints are
``constraints/rlog_top.sdc`` in the mode given by ``SIGNOFF_MODE``, read with ``clock_tree_built`` set, so port delays
count from the mean clock arrival at every register of the assembled design. The SRAMs get the same 10% derate as in
the slice's constraints, because the top's constraints do not see them.

In the functional mode the constraints hold ``scan_en`` at 0 by case analysis, so every scan flop loads its D input,
but the SDFH cells' setup arcs at SI carry no condition and OpenSTA times them. The session therefore takes every
endpoint that the ``scan_in`` ports reach, requires each to be an SI pin whose flop's SE pin is at logic 0 under the
case analysis (``sta::pin_sim_logic_value``), stops with an error on any other, and then sets
``set_false_path -setup`` from the ``scan_in`` ports to those pins. The proof is the cell's function with SE at 0 and
the check itself; hold on those paths stays timed, and the shift sessions time them in full. In run ``top-r3`` the
functional setup figure, -88.9 ps, was such a path into a slice chain's first flop through its hold buffers.

A path crosses a slice boundary when it passes through one of its pins. For each slice the worst setup and hold path
through its input pins and through its output pins is reported with its start and end point. ``slice2`` and
``slice3`` are the mirrored contexts. Every path found is written in full to ``MODE_CORNER.rpt`` in the report folder.

Insertion is the late arrival of the rising clock edge at each clock pin of a ``clk`` flop (clock gates excluded) and
of each SRAM, with propagated clocks and the sign-off derates. Skew is the latest minus the earliest of the same
arrivals. The session also lists the range of arrivals in the top and in each slice. Registers on ``reg_clk`` are not
counted.

Utilization
-----------

The utilization is the area of cells, taps and macros over the core area of the routed slice. Fill and decap cells
(LEF class ``CORE SPACER``) count as free. The outline is sized from synthesis with 6% on the cell area for taps,
port buffers, repair, hold buffers and the clock tree, which is what the routed slice of run ``slice-r7`` held over its
scan netlist (13,243 against 12,491 um2). With 5,921 um2 of SRAM this gives a core of about 35,510 um2 and a die of
about 37,280 um2, inside the specification's 37,300. The pass band is 53% to 55%. Each point of utilization is about
355 um2 of core, so below the band the outline gives away die area, and above it the growth has outrun the
allowance.

Channels
--------

The slices are found by master and named ``slice0`` (lower left), ``slice1`` (upper left), ``slice2`` (lower right)
and ``slice3`` (upper right). The channels are the gaps between the two slices of each column, and the spine is the
gap between the two slices of each row, from the placed instance boxes. A channel may be narrower than 12 um but not
negative. The spine is planned at 67.2 um (``doc/floorplan.rst``), and the slices sit on 0.192 um steps in a die
rounded to 0.432 um steps, so a spine built to plan lies within 1 um of 67.2.

SLVT share
----------

Logic cells are every standard cell but taps, fill and decap, and the threshold voltage is read from the kit's name
suffix (``_R``, ``_L``, ``_SL``). A cell without one fails the check. The assembled design counts the slice's cells
once for every ``rlog_slice`` instance in the top database, which must hold exactly four.

Static IR drop
--------------

The sign-off run of each level reports the worst static drop on each supply net (items ``drop/VDD`` and
``drop/VSS`` of the ``ir`` check in ``report.json``) against that level's share: 0.5% in the slice from its M7 pins
and 2.0% at the top from source points under each bump (``ir_drop_pct`` in ``signoff/rlog_slice.toml`` and
``signoff/rlog_top.toml``). A cell in a slice sees the top's drop to the slice pins and the slice's own drop beyond
them, so the two add. The script prints both levels' drops, sums them for each net and holds the sum to 2.5%. A net
analysed at one level only is a failure.

Running the checks
------------------

The checks read the sign-off run folders and the routed databases of both levels. The defaults are the folders that
``signoff run`` writes and the databases that the flow writes, and each can be given on the command line.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Read by
   * - ``SLICE_OUT``
     - ``build/signoff/rlog_slice``
     - flat timing (``layout/final.v``, ``parasitics/SS.spef``, ``parasitics/FF.spef``), IR drop (``report.json``)
   * - ``TOP_OUT``
     - ``build/signoff/rlog_top``
     - the same files of the top
   * - ``SLICE_ODB``
     - ``build/rlog_slice/results/asap7/rlog_slice/base/6_final.odb``
     - utilization, SLVT share
   * - ``TOP_ODB``
     - ``build/rlog_top/results/asap7/rlog_top/base/6_final.odb``
     - channels, SLVT share
   * - ``OWN_CHECKS_DIR``
     - ``build/own_checks``
     - logs, path reports and the self-test

.. list-table::
   :header-rows: 1

   * - Command
     - What it runs
   * - ``make own-checks``
     - All five checks on the results above
   * - ``make own-flat-timing``
     - Four ``sta`` sessions (``func`` and ``shift`` at SS and FF), then a table of the four; insertion and skew are
       in the ``func`` SS session. Each session has ``FLAT_TIMEOUT`` seconds (7,200)
   * - ``make own-flat-excerpt FLAT_RUNS=...``
     - A short text of the last ``own-flat-timing`` run in ``OWN_CHECKS_DIR`` into ``FLAT_EXCERPT``: the commit and
       the runs timed, then for each mode and corner the figures, every boundary crossing, and the worst setup and
       hold path with each clock network folded into the pin that it reaches. It fails when a mode or corner has no
       log, report or summary
   * - ``make own-utilization``, ``own-channels``, ``own-slvt-share``, ``own-ir-sum``
     - One check each, with ``OWN_TIMEOUT`` seconds (900)
   * - ``make own-checks-selftest``
     - Every check on the inputs in ``tests/cases``

For example, after both levels have been signed off into their own folders::

    make own-checks SLICE_OUT=build/signoff/rlog_slice TOP_OUT=build/signoff/rlog_top

The flat timing script also runs alone from the project's root, for example
``SIGNOFF_MODE=func FLAT_CORNER=SS TOP_OUT=... SLICE_OUT=... sta -exit scripts/flat_timing.tcl``. ``TOP_NETLIST``,
``SLICE_NETLIST``, ``TOP_SPEF`` and ``SLICE_SPEF`` override single files. ``FLAT_PARASITICS=none`` times the
netlists without parasitics, which only serves to try the linking on synthesized netlists and gives no sign-off
figure.

Self-test
---------

``make own-checks-selftest`` runs every check on small inputs from ``tests/cases``. These are a two-level netlist with
the top's ports and four small slices (two flops and an SRAM each) with their parasitics, which
``tests/cases/own_cases.py`` writes into the build folder, two pairs of sign-off reports, and databases that
``tests/cases/own_make_database.tcl`` builds from the generated netlists and the kit's LEF files.
The good inputs must pass, and each bad input must fail with the line given below in its log.

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Expected failure
   * - ``flat_scan_to_data``
     - A top whose ``scan_in`` port reaches a plain flop's D pin
     - scan input path ending elsewhere than at a scan input
   * - ``flat_scan_enable``
     - A top whose scan flop takes SE from ``rst_n``, which the functional mode does not hold
     - scan enable not at 0
   * - ``flat_long_wire``
     - A 1 kOhm, 200 fF wire on the slice's ``sp_in``
     - ``slice0_into_setup`` FAIL
   * - ``flat_renamed_net``
     - A slice SPEF whose net ``captured`` has another name
     - loaded drivers without parasitics
   * - ``flat_missing_spef``
     - A slice SPEF that does not exist
     - missing input
   * - ``flat_time_out``
     - The good inputs with a time-out of 1 s
     - exit status 124
   * - ``insertion_delay``
     - 10 kOhm branches of 60 fF on the slice's clock net
     - ``insertion_delay`` FAIL
   * - ``clock_skew``
     - 3 kOhm branches of 60 fF on the slice's clock net
     - ``clock_skew`` FAIL, with insertion passing
   * - ``utilization_sparse``
     - The good slice cells in twice the core
     - ``utilization`` FAIL
   * - ``utilization_missing``
     - A database that does not exist
     - missing slice database
   * - ``channels_wide``
     - Slices 20 um apart in each column
     - ``channel_left`` FAIL
   * - ``channels_slice_database``
     - A slice database in place of the top's
     - not ``rlog_top``
   * - ``slvt_high``
     - Three of the slice's four cells SLVT
     - ``slvt_share rlog_slice`` FAIL
   * - ``ir_high``
     - A slice drop of 0.61% on ``VDD`` beside 1.98% at the top
     - ``sum VDD`` FAIL
   * - ``ir_no_section``
     - A top report without the ``ir`` check
     - no ir section
   * - ``ir_unmeasured``
     - A slice report whose ``drop/VDD`` has no value
     - unparsed line

Core reset stretch
------------------

The interface document requires the core to stay in reset for at least eight edges after any pulse of ``rst_n``,
even one between two edges, from any state and whatever the skew of the reset nets. A zero-delay simulation cannot
show skew, so ``scripts/reset_stretch/run.sh`` proves the rule on the RTL with Yosys. It reads ``rlog_top`` with
every module but ``reset_sync`` as a black box, cuts out the logic that drives ``core_rst_n``, maps it to gate-level
flops and replaces each flop with a stand-in (``scripts/reset_stretch/cells.sv``) that sees its data and its
asynchronous input through delays of its own, of zero to two steps. The harness (``scripts/reset_stretch/check.sv``)
runs the clock with a period of eight steps from any phase, starts every flop in any state, and drives ``rst_n``
freely after three steps high, in pulses of at least five steps.

The pulse width is the proof's one assumption. A pulse narrower than the skew of the clears between two stages plus
the delay of the data between them can release a stage before the cleared output of the stage ahead of it arrives,
and no synchronizer whose stages feed only the next one, as the crossing check requires, is safe from that.

``sat -seq 90`` then proves that each pulse shows in the sampled core reset by the second edge after it falls, and
that every reset shown after a pulse lasts at least eight edges. A reset that breaks the rule ends within nine edges
of the pulse that starts it, and the start state is free, so 90 steps (eleven periods and two steps) leave no such
counterexample out. Two more solver runs must each find a reset that ends, one of them after a pulse with no edge inside it, to
show that the constraints leave room for both. On a failure the script prints the counterexample step by step with
every flop of the extracted logic. A missing tool, a Yosys error, a time-out of 600 s and constraints that allow no
complete reset are failures too. The proof gives the lower bound alone. That the core leaves reset after exactly the
eighth edge with ``rst_n`` high is not proved, and the testbench accepts a wider range (verification document,
core reset and ``medN_reset``).

.. list-table::
   :header-rows: 1

   * - Input (``make reset-stretch-selftest`` at commit ``db4df12``)
     - Result
   * - The RTL
     - Pass, in about 8 s
   * - ``tests/cases/reset_stretch/plain_hold.patch``: a two-stage synchronizer and an eight-edge count in plain
       flops that sample the core reset
     - Fail: a reset of 6 edges, from a start state with ``core_running`` at 0 and part of ``core_reset_hold`` set
   * - ``tests/cases/reset_stretch/two_stages.patch``: a two-stage synchronizer alone
     - Fail: a reset of 4 edges

``make reset-stretch`` runs the proof on ``rtl`` (also in CI as ``ci-reset-stretch``), and
``make reset-stretch-selftest`` runs it on ``rtl``, which must pass, and on a copy with each case of
``tests/cases/reset_stretch`` applied, which must fail with a short reset.

Status
------

No level has been routed and signed off yet, so none of the checks has run on final results. The mechanics have been
tried on what exists: the flat timing session linked the synthesized netlists of both levels (365,602 cells) without
parasitics and measured insertion and skew over 82,837 flop and SRAM clock pins without a clock tree, utilization and
SLVT share ran on placed and clock-tree slice databases, and the channel check on a placed top. Their figures are
not results and are not recorded.
