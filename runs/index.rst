Runs
====

Each run that decided something has a record beside this table. Layout figures are at the slow corner (SS, 0.63 V,
100 C) with ideal clocks and placement parasitics, in the functional mode, unless a record says otherwise. The SRAMs
have only a typical view, so every figure that passes through one is an estimate. Area is cells, taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold at FF (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``slice-p1``
     - work tree before ``9b90435``
     - slice
     - detailed placement
     - -281.3 (flow report, spine budget 455 ps)
     - -1,125.9
     - not read
     - not routed
     - not routed
     - 18,844 (51%)
   * - ``slice-p2``
     - ``78efd2f`` and work tree
     - slice
     - detailed placement
     - -122.7 (spine budget 300 ps)
     - -8.1
     - -2.6
     - not routed
     - not routed
     - 18,875 (50.5%)
   * - ``top-p1``
     - work tree between ``78efd2f`` and ``2743b9c``, slice views of ``slice-p1``
     - top
     - detailed placement
     - -194.3
     - -100.5
     - 3.9
     - not routed
     - not routed
     - die 656.2 x 313.2
   * - ``slice-p3``
     - ``ebd15c6``
     - slice
     - detailed placement
     - -63.4
     - -1.6
     - -2.7
     - not routed
     - not routed
     - 18,796 (50.0%)
   * - ``slice-p4``
     - ``bdb3a26`` (netlist of ``slice-p3``)
     - slice
     - global placement (detailed placement failed)
     - -529.1 (flow report)
     - -37.0
     - not read
     - not routed
     - not routed
     - not reached
   * - ``slice-r1``
     - ``27b9631`` and work tree (flow of ``6c9c60a``, guided tag array)
     - slice
     - global routing (stopped)
     - -185.0 placed, +0.1 after the tree
     - -4.6 placed
     - -48.9 after the tree
     - stopped
     - not routed
     - 50%
   * - ``slice-p5``
     - ``95279e5``, clean clone, ``make signoff``
     - slice
     - global routing (stopped)
     - -3.0
     - -0.0061
     - -0.1 placed, -56.8 after the tree
     - 0
     - not routed
     - 50.0%
   * - ``slice-r2``
     - ``71282e1`` RTL, flow of ``6c9c60a`` and ``b62038d``
     - slice
     - detailed routing (stopped in its second pass)
     - -107.6 placed, +0.03 after the tree
     - -3.1 placed
     - -49.4 after the tree
     - 0
     - 37,919 after the first pass, 11,638 at 80% of the second
     - 50% placed
   * - ``top-p2``
     - work tree between ``71282e1`` and ``61602c5``, trial views of ``slice-r1``
     - top
     - global routing (failed, 9 overflows)
     - -310.9 placed, -36.5 after the tree
     - -17.1 placed
     - -8.8 after the tree
     - 9
     - not routed
     - die 657.5 x 317.5, 81% of the core with the slices
   * - ``slice-r3``
     - placement of the clean-clone run of ``a4db322``, flow of ``482839a``
     - slice
     - global routing
     - -140.3 at global route
     - -40.1 at global route
     - +6.0 after the tree, -33.8 at global route
     - 0
     - not routed
     - 50% placed
   * - ``slice-r4``
     - placement of the clean-clone run of ``a4db322``, flow of ``49070a6``, ECO of ``b9f1bf0``
     - slice
     - GDS (base variant); ECO in progress
     - -69.7 at global route, -77.2 routed (extracted)
     - not read
     - -28.2 routed (4,021 endpoints), +6.0 after the ECO's hold repair
     - 0
     - 0 after eight passes
     - 52.22% routed (``scripts/utilization.tcl``)
   * - ``slice-r5``
     - ``39d5e6f`` from synthesis, in an empty build folder
     - slice
     - GDS (base variant); the ECO's routing stopped with ``DRT-1231``
     - -60.6 at global route, -51.4 routed (extracted)
     - not read
     - -35.3 routed
     - 0
     - 0 after eight passes (1 h 0 min, ten threads)
     - not read
   * - ``slice-r6``
     - ``83213e8`` (clock port driven by ``BUFx8``), ECO of ``02f8d93``
     - slice
     - GDS of the ECO variant, full ``signoff`` (OPEN: slack, electrical, clocks, IR, rtl)
     - -75.0 at SS, routed, extracted (ECO variant)
     - -6.16
     - -14.4 (44 endpoints, input ports) after 2,298 ECO hold buffers
     - 0
     - 0 routing violations; DRC and LVS pass
     - 52.6% of the core (``signoff``)
   * - ``slice-x1``
     - trial branch on the placement of ``slice-r5``: clock port driven by ``BUFx24``, ``-no_insertion_delay``
     - slice
     - global routing
     - -95.7 at global route
     - not read
     - 1,302 hold buffers after the tree
     - 0
     - not routed
     - as ``slice-r5``
   * - ``slice-x2``
     - trial branches on the placement of ``slice-r5``: clock port driven by ``BUFx8`` (``x2a``, taken), clock
       layers M4 to M6 (``x2b``, no effect), clusters of 20 (``x2c``)
     - slice
     - global routing
     - -57.4 (``x2a``), -64.3 (``x2c``) at global route
     - -7.36 (``x2a``)
     - -32.2 (``x2a``) at global route
     - 0
     - not routed
     - as ``slice-r5``
   * - ``top-r1``
     - ``02f8d93``, views of ``slice-r6``
     - top
     - GDS of the ECO variant (second try; the first was killed out of memory), ``signoff`` on both variants
     - -6.9 placed, -70.0 after the tree, -330.5 routed, extracted (``signoff``)
     - -93.5
     - -12.5 (29 endpoints, input ports, ECO variant)
     - 0
     - 0 routing violations; DRC and LVS pass
     - as ``top-p2``
   * - ``slice-x3``
     - trial branch on the placement of ``slice-r6``: clock gates cloned to clusters of 24, ungated clusters on
       leaf buffers, one tree over the leaf drivers
     - slice
     - global routing
     - -48.9 (``x3a``), -49.4 (``x3b``, SRAMs on leaf drivers of their own) at global route
     - -5.20, -4.60
     - -40.1 (``x3a``, an SRAM input), -17.4 (``x3b``) at global route
     - 0
     - not routed
     - as ``slice-r6``
   * - ``slice-r7``
     - ``064d016`` (ECO and views of the same commit)
     - slice
     - GDS of both variants; the ECO variant with 287 routing violations; ``signoff`` on the base variant
     - -73.2 then +0.2 at global route (repaired); -29.5 routed, extracted (``signoff``)
     - -0.84
     - -48.4 (1,011 endpoints, base variant)
     - 0
     - 0 routing violations (base); DRC and LVS pass
     - 13,243 cells; utilization 51.3% (``signoff``)
   * - ``slice-x4``
     - trial branch on the placement of ``slice-r7``: leaf clusters of 16 on ``ICGx8DC`` and ``BUFx12f``
     - slice
     - global routing
     - -2.7 at global route
     - -0.003
     - -77.5 at global route
     - 0
     - not routed
     - as ``slice-r7``
   * - ``top-r2``
     - ``bd4b7a0``, views of ``slice-r7``
     - top
     - GDS of the base variant; ``signoff --only structure,slack,electrical,power,ir``
     - -58.1 at global route (repaired), -87.9 routed, extracted (``signoff``)
     - -24.0
     - -25.5 (202 endpoints, no ECO)
     - 0
     - 0 routing violations
     - die 664.4 x 313.2
   * - ``top-x1``
     - trial branches on the placement of ``top-r1`` with the flow of ``e2722d1``: clock estimate on M3 and
       clusters of 16 (``x1a``), the registers' tree on a tap off the trunk (``x1b``), leaf drivers (``x1c``)
     - top
     - global routing (``x1c`` the clock tree)
     - -50.4 (``x1a``) at global route, after the new repair
     - -0.25 (``x1a``)
     - not read
     - 0
     - not routed
     - as ``top-r1``
   * - ``top-x2``
     - trial branches on the placement of ``top-r2``: the trunk, fork and register groups by script (``x2a`` to
       ``x2f``; ``x2c`` stopped in global routing)
     - top
     - global routing
     - -69.6 (``x2f``) at global route, after repair
     - -2.4 (``x2f``)
     - not read
     - 0
     - not routed
     - as ``top-r2``
   * - ``slice-x5``
     - trial branch on the placement of ``slice-r7``: leaf clusters bounded by span, every gate at its cluster
     - slice
     - global routing
     - not read
     - not read
     - not read
     - 0
     - not routed
     - 13,549 cells after the tree
   * - ``slice-r8``
     - ``929b2af`` flow, ECO of ``070fb7b`` (RTL ``064d016``)
     - slice
     - GDS of both variants, both routed clean; full ``signoff`` on the ECO variant
     - -56.0 then +0.3 at global route (repaired); +12.6 routed, extracted (``signoff``, after the threshold swap)
     - 0.0
     - +5.8 (``signoff``)
     - 0
     - 0 routing violations; DRC and LVS pass
     - 13,397 cells; die 37,283; utilization 54.7% (``signoff``)
   * - ``top-r3``
     - ``0cf14fe``, views of ``slice-r8``
     - top
     - GDS of the base variant; the ECO stopped by an out-of-memory kill; ``signoff`` on the base variant
     - -96.2 then +0.1 at global route (repaired); -39.6 routed, extracted (``signoff``)
     - -4.98
     - -3.8 (11 endpoints, base variant)
     - 0
     - 0 routing violations; LVS passes
     - die 642 x 309
   * - ``top-r4``
     - ECO of ``a5f90cb`` to ``42f5fa7`` on the base variant of ``top-r3``
     - top
     - timing ECO up to detailed routing, three runs, each stopped by ``DRT-1231`` or ended
     - -39.6 at the start; -18.9 after the threshold swap, -3.2 after sizing (the ECO's own timing, not routed)
     - not read
     - 311 hold buffers placed, not routed
     - not read
     - not finished (6,321 violations after the second iteration of the last attempt)
     - as ``top-r3``
   * - ``slice-eco-raw-r1``
     - ``609a2d1``, patches in ``eco/``, on the ECO variant of ``slice-r8``
     - slice
     - raw record ECO routed clean, GDS; full ``signoff`` on ``signoff/rlog_slice_eco.toml``
     - -224.6 then +3.5 at global route (repaired); -96.3 routed, extracted (``signoff``, 76 endpoints)
     - -1.99
     - +2.8 (``signoff``)
     - 0
     - 0 routing violations
     - 1,695 of 87,422 start cells changed (1.94%)
   * - ``top-p3``
     - ``fffc851`` RTL, hooks between ``482839a`` and ``17edfaa``, trial views of ``slice-r3``
     - top
     - clock tree (four trees)
     - -82.8 after the tree (``rp_ready`` at a clock gate)
     - not read
     - met after 6,473 buffers
     - not routed
     - not routed
     - as ``top-p2``
   * - ``top-p4``
     - ``4203b4d``, trial views of ``slice-r3``
     - top
     - global routing passed on the second attempt; detailed routing started
     - +0.65 placed, -21.0 after the tree
     - not read
     - -13.9 after the tree
     - 0 (468 at round 20 of the stopped first attempt)
     - not routed
     - as ``top-p2``
   * - ``top-p5``
     - ``b9f1bf0``, trial views of ``slice-r3``
     - top
     - global routing (stopped at round 25, 9,069 congested edges)
     - +0.30 placed, -67.2 after the tree
     - not read
     - -0.2 after the tree
     - 9,069 at round 25
     - not routed
     - as ``top-p2``
   * - ``slice-r9``
     - ``b0f032a`` (M5 and M6 straps at 2.7 um), ECO of ``14cf280``
     - slice
     - GDS of the base variant; the ECO did not route (three ``DRT-1231`` stops, then a full route held at 13,968
       violations); ``signoff -D variant=base`` without ``--record``
     - -28.5 then +0.3 at global route; -59.1 routed (ECO's timing); -58.5 routed, extracted (``signoff``)
     - not read
     - -3.6 (8 endpoints, base variant)
     - 0
     - 0 routing violations (base); DRC and LVS pass; IR 0.400% and 0.31% (pass)
     - 54.7% (``signoff``)
   * - ``slice-eco-raw-x2``
     - ``bf251c2``, ``afecd77`` and the commit of its record, on the base variant of ``slice-r9``
     - slice
     - raw record ECO to global routing (``ECO_RAW_ROUTE=0``), three times, the third with
       ``make eco-raw-grt-repair``
     - -1.2 with placement parasitics, -80.0 with global routing's in the ECO's session; -113.2 read fresh, -65.1
       after the repair there (start cells held; the base start misses by 58.5 on its own)
     - not read
     - -22.4 at global routing
     - 0
     - not routed; 30 slew misses at global routing, 6 after the repair in a session of its own; inside the
       ECO's session the repair stopped with ``EST-0104``
     - 1.97% of the cells changed
   * - ``slice-r10``
     - ``bf4b409`` (ECO in sessions of its own), on the base variant of ``slice-r9``
     - slice
     - GDS of the ECO variant (three route attempts, the third clean); ``signoff --record``: SIGNOFF FAIL, failed
       only on a pending row with nothing left to cover, open on one slew pin
     - +10.5 at the ECO's timing; +9.7 routed, extracted (``signoff``)
     - not read
     - +5.2
     - 0
     - 0 routing violations; DRC and LVS pass; IR 0.400% (pass); 1 slew pin (0.345 ns)
     - 54.7% (``signoff``)
   * - ``top-r5``
     - ``bf4b409`` (top flow of ``b0f032a``), views of ``slice-r10``
     - top
     - global routing, failed with overflow (``GRT-0116``)
     - not read (repair after the tree worked to a 30 ps margin)
     - not read
     - -69.4 after the tree, before 4,374 hold buffers
     - 359 (107 regions by the write ports' pins)
     - not routed
     - not read
   * - ``slice-r11``
     - ``79067b0`` (ECO with slew repaired to 15% inside the limit), on the base variant of ``slice-r9``
     - slice
     - GDS of the ECO variant, routed clean in one attempt, then the swap stage (86 cells); ``signoff --record``
       at ``fda0ec0``: SIGNOFF PASS
     - +10.5 at the ECO's timing; -9.3 routed, extracted; +10.6 after the swap stage (``signoff``)
     - not read
     - +5.0 (``signoff``)
     - 0
     - 0 routing violations; DRC, LVS, slew and IR (0.400%) pass
     - 54.7% (``signoff``)
   * - ``top-r6``
     - ``dbc3b54`` (hold repair may take the delay cells), views of ``slice-r11``
     - top
     - GDS of the ECO variant (routed afresh, clean in one attempt), then the swap stage; ``signoff --record`` at
       ``01dfaf3``: SIGNOFF OPEN, open on slack and electrical only
     - -55.8 after the repair at global routing; -63.4 routed; -60.7 after the swap stage (``signoff``)
     - -9,517 routed, -10,319 after the swap stage
     - +4.5 (``signoff``)
     - 0
     - 0 routing violations; DRC, LVS and IR (0.925%) pass; 2 slew pins
     - not read (cells 8,198 um2 in a die of 198,286 um2, ``signoff``)
   * - ``top-x3``
     - worktree at ``5524a80``, placement regions for two register groups (not committed)
     - top
     - detailed placement failed (``DPL-0008``, ``DPL-0033``: 73 registers outside their region), three box sizes
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - ``top-x4``
     - worktree at ``0eb79bd``, scan chains stitched after the final global placement (not committed alone)
     - top
     - global placement, then stopped: ``out_beat`` at a median y of 119.1 um, 81 of 88 return registers above
       y = 100 um
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - ``top-r7``
     - ``d939de0`` (register groups held in global placement, late stitch; stages to global routing as trial
       ``top-x5``), ``e21fa81`` (second ECO pass), views of ``slice-r11``
     - top
     - GDS of the ECO variant after its second pass; ``signoff --record`` at ``cec41e3``: SIGNOFF FAIL, only on
       electrical (``scan_out[19]`` without a port buffer)
     - +8.7 after the repair at global routing; -107.3 routed afresh, -5.3 after the swap stage; +4.3 after the
       second pass (``signoff``)
     - not read
     - +6.1 (``signoff``)
     - 0
     - 0 routing violations; DRC, LVS, slew and IR (0.923%) pass
     - not read (cells 8,038 um2 in a die of 198,286 um2, ``signoff``)
   * - ``slice-eco-raw-x3``
     - ``577ab93``, on the ECO variant of ``slice-r11`` before its swap stage
     - slice
     - raw record ECO to global routing and its repair there (``make eco-raw-place``); not routed
     - -0.3 with placement parasitics; -124.7 at global routing read fresh, -83.4 after the repair there
     - not read
     - -1.5 after the repair's legalization
     - 0
     - not routed; 16 slew misses at global routing
     - 1.97% of the cells changed (1,292 added, 423 removed)
   * - ``slice-eco-raw-x4``
     - ``67aadd6`` (raw choice read off the length adder), on the ECO variant of ``slice-r11`` after its swap stage
     - slice
     - raw record ECO to global routing and its repair there (``make eco-raw-place``); not routed
     - -296.9 at global routing read fresh, -57.2 after the repair there (replay decoder)
     - -932 after the repair
     - -1.5 after the repair's legalization
     - 0
     - not routed; 3 slew misses after the repair
     - 1.79% of the cells changed (1,170 added, 384 removed)
   * - ``slice-eco-raw-x5``
     - ``491928e`` (decoder's raw checks in parallel), on the ECO variant of ``slice-r11`` after its swap stage
     - slice
     - raw record ECO to global routing and its repair there (``make eco-raw-place``); not routed
     - -53.1 at global routing read fresh, -23.5 after the repair there (encoder side)
     - -307 after the repair
     - -1.5 after the repair's legalization
     - 0
     - not routed; 4 slew misses after legalization
     - 1.40% of the cells changed (1,057 added, 162 removed)
   * - ``slice-eco-raw-x6``
     - ``491928e`` with the raw choice beside the length adder (not committed), on the ECO variant of ``slice-r11``
     - slice
     - raw record ECO to global routing and its repair there (``make eco-raw-place``); not routed
     - -113.8 at global routing read fresh, -109.7 after the repair there (replay decoder, mapped afresh)
     - -1,460 after the repair
     - -1.5 after the repair's legalization
     - 0
     - not routed; 15 slew misses after legalization
     - 1.54% of the cells changed (1,177 added, 162 removed)
   * - ``slice-eco-raw-x7``
     - ``7de7667`` (decoder's raw case over the kept coded next state, encoder of ``slice-eco-raw-x6``, taps taken
       out where their net keeps no other load), on the ECO variant of ``slice-r11`` after its swap stage
     - slice
     - raw record ECO to global routing and its repair there (``make eco-raw-place``); not routed
     - -85.2 at global routing read fresh, -6.4 after the repair there (three staging endpoints with no new gate);
       decoder +15.4, encoder outputs +13.0
     - -17 after the repair
     - -1.5 after the repair's legalization
     - 0
     - not routed; 0 slew misses after legalization
     - 1.34% of the cells changed (1,019 added, 145 removed)
   * - ``slice-r12``
     - ``d346acd`` (RTL of ``f606b1d``), ECO from ``231fbf5`` (every net routed afresh)
     - slice
     - base variant routed clean; the ECO's incremental routing stopped three times on ``DRT-1231``, then routed
       afresh
     - -3.5 placed; +0.3 at global routing after repair; -42.4 routed (base); +11.7 at the ECO's timing
     - not read
     - +2.1 (base, routed)
     - 0
     - 0 routing violations (base)
     - 17,013.2 after synthesis, 80,785 cells
   * - ``slice-r12`` sign-off
     - ``0bad83d``
     - slice
     - ECO routed clean with every net afresh, swap stage (61 cells); ``signoff --record``: SIGNOFF FAIL on the die
       area goal alone (37,397 um2, at most 37,300)
     - -5.3 routed, extracted; +10.5 after the swap; +10.3 (``signoff``)
     - not read
     - +3.4 (``signoff``)
     - 0
     - 0 routing violations; DRC, LVS, slew and IR (0.323%) pass
     - 54.8% of 37,397 um2 (``signoff``)
   * - ``slice-r13``
     - ``d3ba8ef`` (outline held to the die limit); second ECO pass from ``54348a6``, again with
       ``eco_slew.tcl`` at ``f0849d1``
     - slice
     - views of the ECO variant after its second pass; ``signoff --record`` at ``a0bc1c8``: **SIGNOFF PASS**
       (28 checks); earlier: FAIL at ``7fc5fa5`` (13 slew pins), OPEN at ``c6a0ac9`` (12 slew pins)
     - -0.3 placed; +0.07 at global routing after repair; -50.9 routed; +0.6 after the ECO's full route, +10.2 after
       the swap; +10.4 (``signoff``)
     - not read
     - -2.0 routed; +6.0 (``signoff``)
     - 0
     - 0 routing violations; DRC, LVS, slew (worst 298 ps) and IR (0.308%) pass
     - 55.1% of 37,283 um2 (``signoff``)
   * - ``slice-r14``
     - ``1ab6aa1`` (the frozen RTL)
     - slice
     - ECO variant routed and swapped; second ECO pass started, not finished
     - +0.06 placed; +0.12 after the tree; +0.01 at global routing after repair; -67.0 routed; -57.4 after the
       ECO's full route; -19.8 after the swap
     - not read
     - 6.0 after each repair (the margin); -1.7 routed; +4.1 after the ECO
     - 0, 1,213,264 um
     - 0 routing violations (base, ECO); not run through ``signoff``; left unfinished when the RTL changed
       (``rtl-r4``), and its build folder was lost with the machine
     - 54.3% of the core at placement, die 278.21 x 133.92 um (37,258 um2)
   * - ``slice-r15``
     - ``048748e`` (the frozen RTL)
     - slice
     - routed, ECO routed and swapped; second ECO pass not run
     - +0.43 placed; +0.003 after the tree; +0.26 at global routing after setup repair, -8.76 after the hold repair;
       +9.2 after the ECO's repair, -10.3 after its full route, +3.1 after the swap
     - not read
     - 6.0 after each repair (the margin); +1.8 after the ECO
     - 0, 1,082,623 um
     - 0 routing violations (base, ECO); not run through ``signoff``
     - 54.2% of the core at placement, die 278.21 x 133.92 um (37,258 um2)
   * - ``top-r8``
     - ``0bad83d``, views of ``slice-r12``
     - top
     - global routing, stopped after 20 extra rounds (the slice outline had changed)
     - not read
     - not read
     - -15.0 after the tree's repair (77 endpoints, media inputs)
     - 14,491 after 20 rounds
     - not routed
     - die 643.68 x 308.88 um
   * - ``top-x6``
     - ``7fc5fa5``, views of ``slice-r12`` without the input slew limit
     - top
     - global routing, stopped in its second series of rounds
     - not read
     - not read
     - not read
     - 5,217 after 25 rounds
     - not routed
     - as ``top-r8``
   * - ``top-x7``
     - ``7fc5fa5`` with cell padding (2 sites global, 1 detailed), views of ``slice-r12``
     - top
     - clock tree (floorplan check stepped over by hand); quick route of five rounds only
     - not read
     - not read
     - not read
     - 66,339 in the quick route
     - not routed
     - as ``top-r8``
   * - ``top-x8``
     - ``7fc5fa5`` with spine 67.2 and strip 35.2 um, views of ``slice-r12``
     - top
     - global routing
     - not read
     - not read
     - not read
     - 4,398 in the quick route; 0 in the stage, 939,492 um
     - not routed
     - die 651.02 x 317.52 um
   * - ``top-r9``
     - ``e02c263`` (spine 67.2, strip 35.2 um); route at ``f3004cc``; ECO at ``f0849d1`` on the views of
       ``slice-r13`` after its second pass with ``eco_slew.tcl``
     - top
     - ECO variant after its second pass; not run through ``signoff`` (the first detailed routing was killed at 38
       minutes, out of memory beside sign-off and CI, and ran again alone)
     - 4 endpoints inside the 30 ps margin at global routing; -21.2 routed (flow's mode); -16.2 after the ECO and
       swap; -9.3 after the second pass (``slice3/scan_in[3]``); flat func SS +7.5
     - not read
     - -3.5 routed; +3.6 after the ECO; +6.3 after the second pass (flow's mode)
     - 0, 924,176 um
     - 0 routing violations (base, ECO, second pass); not run through ``signoff``
     - die 649.296 x 317.52 um (206,164 um2)
   * - ``slice-eco-raw-r2``
     - ``2fd572f`` (patches of ``7de7667``), on the ECO variant of ``slice-r13`` after its second pass
     - slice
     - raw record ECO to global routing and its repair there (``make eco-raw-place``); not routed (an earlier pass on
       the variant before the second ECO pass read -37.7 fresh and the same figures after its repair)
     - -38.6 at global routing read fresh, -28.3 after the repair there (``u_decoder.parse_state[2]``, 112 endpoints
       inside the 20 ps margin)
     - -0.082 after the repair
     - -20.6 after the repair (2,844 endpoints at scan inputs of start registers, whose paths the ECO holds; the
       frozen slice reads +6.0 on its extracted parasitics)
     - 0
     - not routed; 0 slew misses after legalization
     - 1.33% of the cells changed (1,034 added, 135 removed, 429 taps)
   * - ``slice-eco-raw-x8``
     - ``7478894`` (patches of ``7de7667``), on a copy of the ECO variant of ``slice-r12`` after its swap stage
     - slice
     - raw record ECO to global routing and its repair there (``make eco-raw-place``), to see the patches on the RTL
       of ``f606b1d``; not routed
     - -64.6 at global routing read fresh, -1.6 after the repair there (``u_decoder.delta[28]``)
     - -0.002 after the repair
     - -2.0 after the repair (``u_link.g_line_slot[4].entry[554]``, a start register whose path the ECO holds)
     - 0
     - not routed; 0 slew misses after legalization
     - 1.34% of the cells changed (1,037 added, 133 removed, 429 taps)

Function runs of ``signoff`` (``--only``) on the RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Checks
     - Result
   * - ``top-bench-1``
     - ``9b90435`` with the first bench
     - bench, workload only
     - pass, 1.8136 lines a cycle against the goal of 1.98
   * - ``top-function-1``
     - ``a4401ef``
     - lock, design, bench (12 runs), coverage, mutants
     - all pass but mutants: 23 of 30 caught (26 needed), 10 of 20 control (14 needed); 1.9991 lines a cycle
   * - ``top-function-2``
     - ``1012807`` (bench of that commit, RTL of ``cae80ba``)
     - mutants at the top, then at the slice
     - top 27 of 30 and 18 of 20 control (pass); slice 22 of 30 and 12 of 20 (open)
   * - ``ci-1``
     - ``bdb3a26``
     - ``.ci/run`` in a fresh clone with an empty home: function checks at both levels, slice through global
       placement with its gates, early checks at both levels, four-state simulation
     - exit 0 in 35 minutes; top mutants pass (27 of 30, 18 of 20), slice mutants open (22 of 30, 12 of 20)
   * - ``ci-2``
     - ``9df1571``
     - ``.ci/run`` in a fresh clone with an empty home, on a machine also running a detailed route on six threads;
       global placement without its timing- and routability-driven passes (``GP_MODE=quick``)
     - exit 0 in 22 min 43 s; bench 12 runs at both levels, coverage pass at both, mutants pass at both (slice 28 of
       30 and 17 of 20 control, top 27 of 30 and 18 of 20), four-state simulation pass (480 cycles), early checks pass
       on the placed slice and the top's netlist
   * - ``ci-3``
     - ``d0b95a4``
     - ``.ci/run`` as in ``ci-2``, on a machine running only a top-level trial beside it
     - exit 0 in 15 min 0 s; the same checks pass
   * - ``ci-4``
     - ``b9f1bf0``
     - ``.ci/run`` as in ``ci-2``, with an empty home folder, on a machine running a detailed route on twelve threads
       and a top-level global route beside it
     - exit 0 in 23 min 8 s; the same checks pass (top mutants 26 of 30 and 18 of 20 control)
   * - ``ci-5``
     - ``83213e8``
     - ``.ci/run`` as in ``ci-2``, with an empty home folder, in a fresh clone, on a machine running the slice's final
       report and timing ECO beside it
     - 12 min 51 s, no failed step in its log (its exit status was not kept); the same checks pass, with the
       slice's early checks on the new clock driver
   * - ``ci-6``
     - ``35d7f6a``
     - ``.ci/run`` as in ``ci-2``, with an empty home folder, in a fresh clone with nothing beside it, on the frozen
       RTL
     - exit 0 in 11 min 28 s; the same checks pass (lock not applicable outside the project's own folder)
   * - ``ci-7``
     - ``6ea0e21``
     - ``.ci/run`` as in ``ci-6``, in a fresh clone with an empty home, on a machine running the slice's flow beside it
     - exit 0 in 10 min 34 s; the same checks pass
   * - ``ci-8``
     - ``188ea20``
     - ``.ci/run`` as in ``ci-6``, in a fresh clone with an empty home, beside the top's sign-off and flat timing
     - exit 0 in 11 min 22 s; the same checks pass
   * - ``ci-9``
     - ``3c905cf``
     - ``.ci/run`` as in ``ci-6``, in a fresh clone with an empty home, beside the slice's ECO sign-off and release
       run and the top's ECO
     - exit 0 in 16 min 58 s; the same checks pass
   * - ``ci-12``
     - ``b25f3a5``
     - ``.ci/run`` as in ``ci-6``, in a fresh clone with an empty home, alone on the machine
     - exit 0 in 11 min 58 s; the same checks pass
   * - ``ci-11``
     - ``67c9d53``
     - ``.ci/run`` as in ``ci-6``, in a fresh clone with an empty home, beside a diagnostic session of the slice's
       ECO
     - exit 0 in 12 min 43 s; the same checks pass
   * - ``ci-10``
     - ``bf251c2``
     - ``.ci/run`` as in ``ci-6``, in a fresh clone with an empty home, beside the slice's run ``slice-r9``
       (synthesis and placement)
     - exit 0 in 11 min 7 s; the same checks pass, the slice's gate and floorplan check on the new grid among them
   * - ``function-3``
     - ``aa37881``
     - ``make ci-function`` in the working checkout: lock, design, bench, coverage, mutants at both levels, on a
       machine running the slice's ECO beside it
     - exit 0; bench 12 runs at both levels (``log_full`` with the new region across the block-number carry),
       coverage pass, mutants pass (slice 29 of 30 and 18 of 20 control, top 26 of 30 and 18 of 20), every survivor
       one of those listed in ``doc/verification.rst``
   * - ``slice-early-1``
     - ``ebd15c6`` on the database of ``slice-p2``
     - ``--early``: lock, placement (taps), exceptions, constrained, sdc
     - pass
   * - ``eco-raw-bench``
     - ``22c11de`` (patches in ``eco/``)
     - the raw record ECO build: lock, design, bench (12 runs), coverage, mutants; all 19 tests in Verilator
     - all pass: lines 98.3%, branches 97.7%, mutants 28 of 30 and 18 of 20; 1.9982 lines a cycle with one
       incompressible line in eight; the six new tests fail on the frozen RTL
   * - ``scan-top-1``
     - ``a5f90cb``
     - ``make scan-shift-top DB=.../rlog_top/base/6_final.odb`` (the slice's ECO variant of ``slice-r8``)
     - pass: 20 chains, chains 0 to 15 of 4,468 or 4,469 flops through the slices, 16 to 18 of 3,759, 19 of 79;
       9,354 shift cycles, 595 s
   * - ``top-eco-function-1``
     - ``e18c45a`` (patches in ``eco/``)
     - ``signoff/rlog_top_eco.toml --only design,bench,coverage,mutants,gatesim`` on the patched copies
     - design, bench (16 items), coverage and mutants pass, 1.9982 lines a cycle; gatesim could not run, since the
       top's netlist and the ECO top's database did not exist yet
   * - ``scan-slice-r11``
     - ``dbc3b54``
     - ``make scan-shift-slice DB=.../rlog_slice/eco/6_final.odb SCAN_THREADS=4`` (the signed-off slice of
       ``slice-r11``)
     - pass: 4 chains of 4,468 or 4,469 flops (17,874 scan flops), each traced as in the stitch log; 9,354 shift
       cycles, 119 s
   * - ``scan-top-r6``
     - ``01dfaf3``
     - ``make scan-shift-top DB=.../rlog_top/eco/6_final.odb SCAN_THREADS=3`` (the ECO variant of ``top-r6``, with
       the slice of ``slice-r11``)
     - pass: 20 chains, 0 to 15 through the slices, 16 to 18 of 3,759 flops, 19 of 79; 9,354 shift cycles, 448 s
   * - ``handoff-r6``
     - ``d4c66e6`` (with uncommitted changes to the raw record ECO's patch only, which the set does not read)
     - ``make handoff NUM_CORES=6``: the frozen set from the ECO variants of ``slice-r11`` and ``top-r6``
     - pass: 24 files in ``build/handoff/frozen`` (GDS, LEF, netlist, scan chains, Liberty and SPEF at SS, TT and FF,
       SDC of both modes, at both levels), file check PASS
   * - ``release-slice-1``
     - ``773f4c7``
     - ``signoff run signoff/rlog_slice.toml --release -j 6 --out build/signoff/release/rlog_slice`` on the ECO variant
       of ``slice-r11``, beside the hand-off build
     - **SIGNOFF PASS rlog_slice** with the release bars: 29 checks passed, ``record`` among them (figures within 2% of
       ``runs/signoff.csv``); not applicable: frozen, antenna, rebuilt, levels, faults; 47 min
   * - ``scan-top-r7``
     - ``5c88b67``
     - ``make scan-shift-top DB=.../rlog_top/eco/6_final.odb SCAN_THREADS=3`` (the ECO variant of ``top-r7``, with
       the slice of ``slice-r11``); the first attempt failed on the old stitch log path
     - pass: 20 chains, 0 to 15 through the slices, 16 to 18 of 3,759 flops, 19 of 79; 9,354 shift cycles, 458 s
   * - ``handoff-r7``
     - ``5c88b67``
     - ``make handoff NUM_CORES=3``: the frozen set from the ECO variants of ``slice-r11`` and ``top-r7``
     - pass: 24 files in ``build/handoff/frozen``, file check PASS
   * - ``ci-13``
     - ``296ba99``
     - ``.ci/run`` in a fresh clone, beside the top's sign-off run
     - exit 0 in 16 min 38 s
   * - ``ci-14``
     - ``6078a31``
     - ``.ci/run`` in a fresh clone on a new machine, before the RTL changes of ``rtl-r2``
     - exit 0 in 13 min 0 s
   * - ``rtl-r2``
     - ``f606b1d`` (tests of ``658c33c``)
     - ``scripts/bench_runs.sh`` on the old and new RTL with each new test, the workload over seeds 1 to 20,
       ``make eco-raw-bench``, ``make reset-stretch``
     - every new test fails on the RTL of ``6078a31`` and passes on ``f606b1d``; workload 1.9991, rate mixes 1.9997,
       1.9997, 1.9917; ECO bench 27 of 27; ``rtl-r2.rst``
   * - ``fn-slice-m3``, ``fn-top-m3``
     - ``d346acd`` (RTL of ``f606b1d``)
     - lock, design, bench (12 runs), coverage, mutants at each level, ``-j 4``
     - all pass; slice lines 98.9%, branches 98.1%, mutants 29 of 30 and 18 of 20 control (survivors 26, 92, 96);
       top lines 99.0%, branches 98.3%, mutants 26 of 30 and 19 of 20 (survivors 2, 4, 13, 28, 105); bench 7.7 s of
       simulation; workload 1.9991, rate mixes 1.9997, 1.9997, 1.991
   * - ``rate-latency-2``
     - ``d346acd`` (RTL of ``f606b1d``)
     - a scratch copy of the bench with fixed media delays, outside ``signoff`` (``doc/verification.rst``, Known
       weaknesses)
     - workload and 16-, 24- and 32-byte records alone 1.9991 at reads of 48 and write-dones of 12; rate mixes
       1.1197, 1.1197, 1.1163 with hints 24 beats ahead, 1.9997, 1.9997, 1.9917 with 56
   * - ``fn-top-d1``, ``fn-slice-d1``
     - ``5cfa541``
     - ``signoff --only lock,design,bench,coverage,mutants -j 3`` with the durable report check in ``make ci``
     - all pass; survivor 105 stays (26 of 30, 19 of 20); the check fails the planted fault at cycle 1256
   * - ``ci-15``
     - ``be07860``
     - ``.ci/run`` in a fresh clone, beside the slice's detailed routing
     - exit 0 in 19 min 38 s
   * - ``ci-16``
     - ``7478894``
     - ``.ci/run`` in a fresh clone, beside the slice's detailed routing
     - exit 0 in 14 min 19 s
   * - ``ci-17``
     - ``c6a0ac9``
     - ``.ci/run`` in a fresh clone, beside the slice's sign-off run and the top's detailed routing
     - exit 0 in 14 min 2 s
   * - ``ci-18``
     - ``41017c2``
     - ``.ci/run`` in a fresh clone with an empty environment, beside the top's ECO route
     - exit 0 in 17 min 28 s
   * - ``scan-top-r9``
     - ``1805d8c``
     - ``make scan-shift-top DB=.../rlog_top/eco/6_final.odb SCAN_THREADS=3`` (the ECO variant of ``top-r9`` after
       its second pass, with the slice of ``slice-r13``)
     - pass: 20 chains, 0 to 15 through the slices, 16 to 18 of 3,756 and 3,757 flops, 19 of 79; 9,496 shift
       cycles, 590 s
   * - ``scan-slice-r13``
     - ``a0bc1c8``
     - ``make scan-shift-slice DB=.../rlog_slice/eco/6_final.odb SCAN_THREADS=2`` (the ECO variant of ``slice-r13``
       after its second pass with ``eco_slew.tcl``)
     - pass: 4 chains of 4,539 and 4,540 flops, 9,496 shift cycles, 216 s
   * - ``rtl-r3``
     - ``1ab6aa1`` (bench of ``54efecb``)
     - ``scripts/bench_runs.sh`` on the RTL before, the two intermediate forms and the frozen RTL with each new test,
       ``make eco-raw-bench``, ``make model``
     - every new test fails on the RTL of ``e9b1556^``; ``rewrite_rate`` 2.0000 in all four windows, 0.6290 and
       0.2690 at the bounds before; ECO bench 30 of 30; ``oldline.m`` 751,776 states; ``rtl-r3.rst``
   * - ``ci-19``
     - ``2d09a01``
     - ``.ci/run`` in a fresh clone with an empty environment, beside the slice's ECO stage (repair, then the start of
       its route)
     - exit 0 in 16 min 43 s
   * - ``fn-slice-m4``, ``fn-top-m4``
     - ``54efecb`` (RTL of ``1ab6aa1``)
     - ``signoff --only lock,design,bench,coverage,mutants -j 3`` at each level, beside the slice's detailed routing
     - all pass; slice lines 98.8%, branches 98.0%, mutants 29 of 30 and 18 of 20 control (survivors 29, 92, 96);
       top lines 98.9%, branches 98.2%, mutants 27 of 30 and 19 of 20 (survivors 2, 4, 13, 108); workload 1.9991,
       rate mixes 2.0000, 2.0000, 1.992, ``rewrite_rate`` 2.0000 in each window. An earlier draw at ``ef28a19`` gave
       top mutants 24 of 30 (FAIL), seven survivors in the served logic, which ``served_entries`` kills
   * - ``rtl-r4``
     - ``048748e`` (bench of ``190e584``)
     - ``scripts/bench_runs.sh`` on the RTL before (``97aacf9``) and the frozen RTL with each new test and the twelve
       sign-off runs, ``make eco-raw-bench``, ``make eco-raw-bench-frozen-rtl``, ``make eco-raw-faults``, ``make
       eco-raw-decoder-equiv``
     - ``rewrite_often`` 2.0000 and 2.0000 (0.8925 and 0.7295 before, fail); ``oldest_latest`` passes (fails
       before); all 12 runs pass; ECO bench 32 of 32, the six raw tests fail on the frozen RTL, the eight planted
       faults fail ``+test=raw``, decoder proof 3,544 of 3,544 ``$equiv`` cells; ``rtl-r4.rst``
   * - ``ci-20``
     - ``404962c``
     - ``.ci/run`` in a fresh clone with an empty environment, beside the slice's final stage and its ECO stage
       (repair, then the start of its route)
     - exit 0 in 18 min 49 s
   * - ``fn-slice-eco-m1``
     - ``36cb505`` (RTL of ``048748e`` with the patches in ``eco/``)
     - ``make eco-raw-sources``, then ``signoff run signoff/rlog_slice_eco.toml --only
       lock,design,bench,coverage,mutants -j 3``, beside the slice's ECO route
     - all pass; lines 98.8%, branches 98.3%, mutants 29 of 30 and 17 of 20 (survivors 29, 92, 95, 96; 95 is
       equivalent, ``doc/verification.rst``); ``+test=raw`` 1.9991
   * - ``fn-slice-m5``, ``fn-top-m5``
     - ``190e584`` (RTL of ``048748e``)
     - ``signoff --only lock,design,bench,coverage,mutants -j 3`` at each level, beside the slice's clock tree and
       global routing stages
     - all pass; slice 29 of 30 and 18 of 20 (survivors 29, 92, 96), lines 98.8%, branches 98.0%; top 26 of 30 and
       19 of 20 (survivors 2, 4, 13, 30, 108), lines 98.9%, branches 98.2%; survivor 30 (``oldline_buffer``'s
       free-entry tree) led to ``+test=free_entries``
   * - ``fn-slice-m6``, ``fn-top-m6``
     - ``36cb505`` (RTL of ``048748e``)
     - ``signoff --only lock,design,bench,coverage,mutants -j 3`` at each level in turn, beside the slice's detailed
       routing (peak 35 GB) with a watchdog on free memory, which did not fire
     - all pass; slice 29 of 30 and 18 of 20 (survivors 29, 92, 96), lines 98.8%, branches 98.0%; top 27 of 30 and
       19 of 20 (survivors 2, 4, 13, 108), lines 98.9%, branches 98.2%; workload 1.9991, ``rewrite_often`` 2.0000
       and 2.0000, ``rewrite_rate`` 2.0000 in each window, rate mixes 2.0000, 2.0000, 1.992

Records: ``slice-p1.rst``, ``top-bench-1.rst``, ``slice-p2.rst``, ``top-p1.rst``, ``top-function-1.rst``,
``slice-p3.rst``, ``slice-p4.rst``, ``slice-r1.rst``, ``slice-p5.rst``, ``slice-r2.rst``, ``top-p2.rst``,
``slice-r3.rst``, ``top-p3.rst``, ``slice-r4.rst``, ``top-p4.rst`` (with ``top-p5``), ``slice-r5.rst``,
``slice-x1.rst``, ``slice-x2.rst``, ``slice-r6.rst``, ``slice-x3.rst``, ``top-r1.rst``, ``top-x1.rst``, ``slice-r7.rst``, ``slice-x4.rst``, ``top-r2.rst``,
``top-r2-flat.rst`` (flat timing of ``top-r2`` with ``slice-r7``, excerpt in ``top-r2-flat-timing.txt``, and the first
hand-off set), ``eco-raw-bench.rst``, ``slice-x5.rst``, ``top-x2.rst``, ``slice-r8.rst``, ``slice-eco-raw-x1.rst``, ``top-r3.rst``, ``slice-ir-trial-1.rst`` (supply grid pitches measured on
copies of the routed slice of ``slice-r8``), ``slice-r8-record.rst``, ``top-r4.rst``, ``slice-eco-raw-r1.rst``,
``top-r3-flat-timing-2.txt`` (flat timing of ``top-r3`` with ``slice-r8`` on the script of ``a5f90cb``),
``slice-r9.rst`` (with the trials ``slice-eco-raw-x2``), ``slice-r10.rst``, ``slice-r11.rst``, ``top-r5.rst``, ``slice-eco-raw-x4.rst``, ``slice-eco-raw-x5.rst``, ``slice-eco-raw-x6.rst``, ``slice-eco-raw-x7.rst``, ``top-r6.rst`` (with ``top-x3``, flat timing in ``top-r6-flat-timing.txt``), ``top-r7.rst`` (with ``top-x4`` and ``top-x5``, flat timing in ``top-r7-flat-timing.txt``), ``rtl-r2.rst``, ``slice-r12.rst``, ``slice-r13.rst``, ``top-r9.rst``, ``rtl-r3.rst``, ``slice-r14.rst`` (with ``top-r8`` and the trials ``top-x6`` to ``top-x8``, flat timing in ``top-r9-flat-timing.txt``),
``rtl-r4.rst``, ``slice-r15.rst``. ``signoff.csv`` is written by ``signoff run ... --record`` and holds the figures of the last
recorded run.
