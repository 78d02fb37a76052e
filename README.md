# Fumitory-RLOG

Fumitory-RLOG is the delta-compressed redo log engine of a CXL persistent-memory controller, in ASAP7 at 1.1 GHz.
Each logged 64-byte line write is XORed with the line's home copy, the delta is coded as a record (zero words
run-length coded, leading zero bytes dropped, a header with address, sequence number and word tags), and the records
are packed into 256-byte blocks on four media channels. A commit is acknowledged once every record of its transaction
and a commit marker in each slice that holds one are durable in log order, and after a power loss the engine replays
the log as whole new lines. The top level `rlog_top` holds the write ingress, the spine, the commit sequencer, the
replay merge and the register port around four copies of the hardened slice `rlog_slice`, each with six SRAMs.

![Routed top](runs/rlog_top_route.png)

The routed top of run `top-r9` (ECO variant after its second pass, RTL of `f606b1d`, spine 67.2 um): the four slices in
dark grey around the spine, the bottom strip below them, and the top's cells coloured by unit. The picture is drawn by `scripts/layout_boxes.tcl` and
`scripts/layout_picture.py`.

## Release 1.0

**Release 1.0 is not signed off.** The RTL is frozen at `048748e` (`runs/rtl-r4.rst`): the old-line buffer keeps a
line that a write has read for a later write of the same line, until a write of `OLDEST` that may retire the record
of the latest write that read it. No layout of this RTL has finished yet. The last finished layouts are of the RTL
of `f606b1d` (the slice of run `slice-r13`, signed off at `a0bc1c8`, the top of run `top-r9`, the raw record ECO of
run `slice-eco-raw-r2`), and the slice of run `slice-r14` (RTL of `1ab6aa1`, routed but not signed off) is left
unfinished; none of them stands for the design, and their figures stay in their run records. `signoff` is a tool
that the project needs and does not provide, and only its SIGNOFF PASS signs a level off.

* Function at both levels (RTL of `048748e`): lock, design, bench, coverage and mutants pass, runs `fn-slice-m6` and
  `fn-top-m6` (figures below). The workload gives 1.9991 lines a cycle with a fifth of its lines written again, the
  rate mixes 2.0000, 2.0000 and 1.9920, `rewrite_rate` 2.0000 in each of its four windows, and `rewrite_often`, in
  which two lines of each slice take every fourth line of it, 2.0000 at the interface's media bounds while a host
  advances `OLDEST` 40 and then 64 or more blocks behind the tail.
* Slice (`rlog_slice`, run `slice-r15`): laid out from synthesis on the frozen RTL, on the outline held to the die
  limit (278.21 x 133.92 um, 37,258 um2, 54.2% at placement). Routed clean, and its ECO routed clean; after the
  threshold swap the ECO variant meets setup by 3.1 ps at SS and hold by 1.8 ps at FF in the flow's timing
  (`runs/slice-r15.rst`). Its second ECO pass, its views and `signoff` have not run.
* Top (`rlog_top`, run `top-r10`): synthesized from the frozen RTL; its layout follows the slice's views and has not
  started.
* Raw record ECO (`doc/spec.rst`, Raw records): the patches in `eco/` apply to the frozen RTL, and the patched build
  passes every test of the bench (33 of 33, `make eco-raw-bench`). It is to be placed on the final slice of
  `slice-r15`; `signoff/rlog_slice_eco.toml` and `signoff/rlog_top_eco.toml` have not run on it.
* No hand-off set has been built from layouts of the frozen RTL.

Scripts that only earlier layouts needed stay in the tree outside the build and CI: the list of cells that stopped
the slice's ECO routing in runs `slice-r9` to `slice-r11` is `flow/retired/slice_r11_eco_unroute.txt`, and it runs
at commit `fda0ec0`. Open items are listed in `signoff/pending`, known weaknesses of the testbench in
`doc/verification.rst`, and the review findings on the clock plan in `doc/design_review.rst`. CI took 18 min 49 s in
a fresh clone at commit `404962c` (run `ci-20`), beside the slice's final and ECO stages.

## Targets and results

Figures are of the RTL frozen at `048748e` unless the row says otherwise. A row whose figure comes only from a layout
of an earlier RTL (`f606b1d`, or `1ab6aa1` for run `slice-r14`) is open, since that layout no longer stands for the
design.

| Target | Specification | Result | Source |
|---|---|---|---|
| Write throughput, sustained | at least 1.98 lines a cycle at records of at most 32 bytes on average, with line reads answered within 48 cycles and write-dones within 12 (`doc/interface.rst`, write port) | workload 1.9991 with a fifth of its lines written again; `rewrite_rate` 2.0000 at reads of 47 cycles and write-dones of 11 with 5% and 20% written again and `OLDEST` advanced every 500 cycles; `rewrite_often` 2.0000 with two lines of each slice written every eighth line of it and `OLDEST` 40 and 64 blocks behind the tail; pass | `signoff` runs `fn-top-m6`, `fn-slice-m6`, commit `36cb505` |
| Rate with varied record lengths | as above | ten-word mix 2.0000, 2 to 10 words 2.0000, frequent closes 1.9920, each with a fifth written again; pass | `signoff` run `fn-top-m6`, commit `36cb505` |
| Core clock, slice routed | 0.909 ns at SS, hold at FF | +3.1 ps and +1.8 ps after the ECO and swap, before the second pass, in the flow's timing, not run through `signoff`; open (RTL of `f606b1d`: +10.4 ps, +6.0 ps, `signoff`, run `slice-r13`) | flow log, run `slice-r15` |
| Core clock, top routed | 0.909 ns at SS, hold at FF | not laid out; open (RTL of `f606b1d`: routed with its ECO, -9.3 ps of setup in the flow's timing, run `top-r9`) | none |
| Cells, slice | 81,000 (a synthesized count up to 1.5 times it passes) | 84,051 synthesized; pass | flow synthesis, run `slice-r15` |
| Slice utilization | 54%, die at most 37,300 um2 | 54.2% of the core at placement, die 37,258 um2; routed figure open | `scripts/check_floorplan.tcl`, run `slice-r15` |
| Slice clocks | skew, slew 60 ps at TT, port skew 45.45 ps | not yet routed; open (RTL of `f606b1d`: 62.7 ps, 47.5 ps, 33.5 ps, run `slice-r13`) | none |
| Slice IR drop | at most 0.5% | not yet routed; open (RTL of `f606b1d`: 0.308%, run `slice-r13`) | none |
| Slice slew | at most 0.32 ns | not yet routed; open (RTL of `f606b1d`: 0.298 ns, run `slice-r13`) | none |
| Top IR drop, clocks and slew | IR at most 2%; port skew 45.45 ps; slew 0.32 ns | not laid out on the frozen RTL; open | none |
| Insertion delay from the corner pin; skew over the assembled design | at most 595 ps; at most 100 ps | not laid out; open (RTL of `f606b1d`: 558.5 ps and 70.5 ps, runs `top-r9` and `slice-r13`) | none |
| Flat timing across both levels | met at SS and FF in both modes | not laid out; open (RTL of `f606b1d`: met, `runs/top-r9-flat-timing.txt`) | none |
| Testbench; coverage | all pass; 90% lines and branches | pass; slice 98.8% and 98.0%, top 98.9% and 98.2% | `signoff` runs `fn-slice-m6`, `fn-top-m6`, commit `36cb505` |
| Mutants | 26 of 30, 14 of 20 control | slice 29 and 18, top 27 and 19; pass | `signoff` runs `fn-slice-m6`, `fn-top-m6`, commit `36cb505` |
| SLVT share, channels | at most 32%; channels at most 12 um | not measured on the frozen RTL; open | none |
| DRC, LVS, routing | clean | slice: detailed routing clean, base and ECO (run `slice-r15`), DRC and LVS not run; top not laid out; open | run `slice-r15` |
| Scan shift through every chain | every chain shifts | not yet built on the frozen RTL; open (RTL of `f606b1d`: runs `scan-slice-r13`, `scan-top-r9`) | none |
| Raw record ECO size | under 4% of the slice's cells | not placed on the frozen RTL; open (RTL of `f606b1d`: 1.33% at global routing, run `slice-eco-raw-r2`) | none |
| Raw record ECO, sign-off at both levels | as the frozen levels | not laid out; open | none |
| Summed IR drop, slice and top | at most 2.5% | not measured on the frozen RTL; open | none |

## Using the repository

The tools are those of this machine: `signoff` (the sign-off command, which the project needs and does not
provide), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
and Rumur (Debian package `rumur`) for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs (`.ci/run`, 13 to 20 minutes): `signoff` function checks (lock, design, bench, coverage, mutants) at both levels, the slice flow through global placement with its gate and floorplan check, `signoff --early` on the placed slice and the top's netlist, the four-state simulation, the reset stretch proof, and the durable report check at the slice pins with its planted fault |
| `make signoff` | Both levels and the raw record ECO on both from a clean checkout to GDS, `signoff` for each of the four configurations, the own checks and the scan shift simulation |
| `make eco-slice`, `make views-slice`, `make eco-top` | The flow of one level through its stages to the timing ECO (`synth`, `floorplan`, `gp`, `place`, `cts`, `global_route`, `route`, `final`, `eco`, each a target of its own; `eco-top` and `eco-slice` include `touch-top` and `touch-slice`, a second ECO pass on the routed result), and the slice's abstract views |
| `make own-checks`, `make own-checks-selftest` | The own checks on final results (flat timing, insertion and skew, utilization, channels, SLVT share, IR sum), and each on a bad input (`doc/own_checks.rst`) |
| `make own-flat-excerpt FLAT_RUNS=...` | A short text of the last flat timing run for `runs/` |
| `make scan-shift-slice`, `make scan-shift-selftest`, `make scan-strobe-selftest` | The scan shift simulation through every chain, on a netlist with broken chains, and its `scan_out` sampling rule on a tester that breaks it |
| `make model` | The Murphi models of the ordering rules (outside CI, about two minutes) |
| `make eco-raw-sources`, `make eco-raw-bench`, `make eco-raw-bench-frozen-rtl`, `make eco-raw-faults`, `make eco-raw-function`, `make eco-raw-decoder-equiv` | The raw record ECO (`doc/spec.rst`, Raw records): the patches in `eco/` applied to copies under `build/eco_raw/`, every test on the patched RTL, the new tests on the frozen RTL (each must fail), planted faults, `signoff`'s function checks of `eco/design.json`, and a Yosys induction proof that the patched decoder equals the one of an earlier patch (`ECO_RAW_EQUIV_BASE`, by default `491928e`) |
| `make handoff`, `make handoff-selftest` | The hand-off views of both levels (GDS, abstract, netlist, scan chains, Liberty and SPEF at SS, TT and FF, SDC per mode) in `build/handoff/frozen`, or of another set with `HANDOFF_SET`, `SLICE_VARIANT` and `TOP_VARIANT` (`doc/integration.rst`); the file check on bad sets |
| `make eco-raw-views`, `make eco-raw-top` | The ECO slice's views, and the top's timing ECO against them on its frozen final database (variant `eco_raw`, `signoff/rlog_top_eco.toml`) |
| `make eco-raw`, `make eco-raw-route`, `make eco-raw-swap`, `make eco-raw-except` | The raw record ECO on the slice's final database (`ECO_RAW_START`, by default the `eco` variant's): the patched RTL synthesized, the changed logic copied in and placed to global routing, its new logic repaired there with global routing's parasitics in a session of its own, then routed one attempt a session (`flow/scripts/eco_route.tcl`) as the `eco_raw` variant with its GDS, and its setup mended by threshold swap on its own parasitics (`make eco-raw-swap`, `doc/floorplan.rst`, Flow and checks); then the removed cells written into the `[frozen]` table of `signoff/rlog_slice_eco.toml`; with `ECO_RAW_ROUTE=0` it stops after the repair at global routing, and `make eco-raw-route` routes that database |
| `make ir-trial-slice IR_TRIAL=... IR_M5_PITCH=... IR_M6_PITCH=... IR_M7_PITCH=...` | A supply grid trial: the routed slice's grid drawn again on a copy with the pitches given and measured by `signoff`'s power and ir checks in `build/ir_trial/` (estimates for a new floorplan, `doc/floorplan.rst`) |
| `signoff run signoff/rlog_top.toml --only bench` | The testbench alone |

`build/` holds every result and is not part of the repository. Each flow stage is redone when the content of its
inputs changes.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | The specification: data flow, record format, units, pipeline, rules, sizes |
| `doc/interface.rst` | Ports, registers, and the outcome wherever requests meet |
| `doc/floorplan.rst` | Floorplan, clocking, port budgets of both levels, scan |
| `doc/integration.rst` | Integration notes: hand-off views, pins, budgets, clock, supply, scan, resets, software rules, open items |
| `doc/models.rst` | The Murphi models and the decisions they forced |
| `doc/verification.rst` | The testbench, its runs and what they cover |
| `doc/own_checks.rst` | The project's own checks of what `signoff` does not measure |
| `doc/design_review.rst` | The review of the plan, its findings and what covers each |
| `runs/index.rst` | The runs and their records |
