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

**Release 1.0 is not signed off.** Verification found seven faults in the RTL frozen at `064d016`. They are mended,
each with a bench test that fails before the mend and passes after it, and the RTL is frozen again at `f606b1d`
(`runs/rtl-r2.rst`). Every layout made before then (the slice of run `slice-r11`, the top of run `top-r7`, the raw
record ECO of run `slice-eco-raw-r1` and its trials, and the hand-off set `handoff-r7`) is of the old RTL and no
longer stands for the design. Their figures stay in their run records. `signoff` is a tool that the project needs
and does not provide, and only its SIGNOFF PASS signs a level off.

* Slice (`rlog_slice`, run `slice-r13`): laid out again from synthesis on the new RTL, on the outline held to the
  die limit (37,283 um2), with a second ECO pass on the routed result that also splits nets whose slew misses on the
  extracted parasitics (`flow/scripts/eco_slew.tcl`). `signoff run signoff/rlog_slice.toml --record` at commit
  `a0bc1c8` gives **SIGNOFF PASS rlog_slice** (28 checks): setup +10.4 ps at SS, hold +6.0 ps at FF, worst slew
  298 ps against 320, static IR 0.308%, clock skew 62.7 ps, clock slew 47.5 ps, port-register skew 33.5 ps, DRC, LVS,
  gate-level simulation, equivalence, bench, coverage and mutants (`runs/slice-r13.rst`). The scan shift simulation
  shifts all four chains of its final netlist (run `scan-slice-r13`).
* Top (`rlog_top`, run `top-r9`): global routing at the old outline did not converge (14,491 overflows after 20
  rounds, run `top-r8`), so the spine and the bottom strip were widened to 67.2 and 35.2 um (die 649.3 x 317.5 um,
  `runs/top-r9.rst`, reviewed in `doc/design_review.rst`). On that outline the top routes clean, and its timing ECO
  and second ECO pass route clean too. The flat timing of both levels passes at func SS (setup +7.5 ps, insertion
  delay 558.5 ps against 595, skew 70.5 ps over the assembled design; `runs/top-r9-flat-timing.txt`), and every
  scan chain shifts (run `scan-top-r9`). The top has not run `signoff`: in the flow's own timing with the slice
  views, one path (port `scan_in[15]` to `slice3/scan_in[3]`) misses setup by 9.3 ps on a long wire that the ECO's
  repair does not see, and `flow/scripts/eco_wire.tcl`, which cuts such wires, joins the top's second pass from
  its next run.
* Raw record ECO (`doc/spec.rst`, Raw records): the patches in `eco/` apply to the new RTL, and the patched RTL
  passes every test of the bench (27 of 27, `make eco-raw-bench`, run `rtl-r2`). On the slice of `slice-r13` as it stood
  before its second ECO pass ran again with `eco_slew.tcl`, it changes 1.33% of the cells and reads -28.3 ps of setup
  at global routing after its repair (run `slice-eco-raw-r2`); it is to be placed again on the final slice. It has
  not been routed, and `signoff/rlog_slice_eco.toml` and `signoff/rlog_top_eco.toml` have
  not run on it.
* Function at both levels (RTL of `f606b1d`): lock, design, bench, coverage and mutants pass at each level (runs
  `fn-slice-m3` and `fn-top-m3`). The workload gives 1.9991 lines a cycle, and the rate mixes with ten-word records,
  records of 2 to 10 words and frequent closes give 1.9997, 1.9997 and 1.991. The durable report check at the slice
  pins runs in `make ci` (`doc/verification.rst`).
* No hand-off set has been built from layouts of the new RTL.

Scripts that only the old layouts needed stay in the tree outside the build and CI: the list of cells that stopped
the slice's ECO routing in runs `slice-r9` to `slice-r11` is `flow/retired/slice_r11_eco_unroute.txt`, and it runs
at commit `fda0ec0`. Open items are listed in `signoff/pending`, known weaknesses of the testbench in
`doc/verification.rst`, and the review findings on the clock plan in `doc/design_review.rst`. CI took 19 min 38 s
in a fresh clone at commit `be07860` (run `ci-15`), beside the slice's detailed routing, 14 min 2 s at commit
`c6a0ac9` (run `ci-17`), and 17 min 28 s at commit `41017c2` (run `ci-18`), beside the top's ECO route.

## Targets and results

Figures are of the RTL frozen at `f606b1d` unless the row says otherwise. A row whose figure comes only from a layout
of the old RTL (`064d016`) is open, since that layout no longer stands for the design.

| Target | Specification | Result | Source |
|---|---|---|---|
| Write throughput, sustained | at least 1.98 lines a cycle at records of at most 32 bytes on average, with line reads answered within 48 cycles and write-dones within 12 (`doc/interface.rst`, write port) | 1.9991 with the bench's media model (write-dones within 16 cycles) and records of 16 to 48 bytes; 1.9991 with reads at 48 cycles and write-dones at 12 (scratch bench); pass | `signoff` run `fn-top-m3`; run `rate-latency-2` |
| Rate with varied record lengths | as above | ten-word mix 1.9997, 2 to 10 words 1.9997, frequent closes 1.991; pass | `signoff` run `fn-top-m3` |
| Core clock, slice routed | 0.909 ns at SS, hold at FF | setup +10.4 ps, hold +6.0 ps; pass | `signoff` run `slice-r13`, commit `a0bc1c8` |
| Core clock, top routed | 0.909 ns at SS, hold at FF | routed with its ECO (run `top-r9`), not run through `signoff`; the flow reads -9.3 ps of setup on one scan input path and +6.3 ps of hold; open (old RTL: +4.3 ps, +6.1 ps, run `top-r7`) | flow report, run `top-r9` |
| Cells, slice | 81,000 | 80,779 synthesized; pass | `signoff` run `slice-r13`, commit `a0bc1c8` |
| Slice utilization | 54%, die at most 37,300 um2 | 55.1% of 37,283 um2; pass | `signoff` run `slice-r13`, commit `a0bc1c8` |
| Slice clocks | skew, slew 60 ps at TT, port skew 45.45 ps | 62.7 ps, 47.5 ps, 33.5 ps; pass | `signoff` run `slice-r13`, commit `a0bc1c8` |
| Slice IR drop | at most 0.5% | 0.308% VDD; pass | `signoff` run `slice-r13`, commit `a0bc1c8` |
| Slice slew | at most 0.32 ns | worst 0.298 ns at SS; pass | `signoff` run `slice-r13`, commit `a0bc1c8` |
| Top IR drop, clocks and slew | IR at most 2%; port skew 45.45 ps; slew 0.32 ns | not laid out on the new RTL; open | none |
| Insertion delay from the corner pin; skew over the assembled design | at most 595 ps; at most 100 ps | 558.5 ps and 70.5 ps; pass (the top not yet signed off) | `scripts/flat_timing.tcl`, runs `top-r9` and `slice-r13`, commit `1805d8c` |
| Flat timing across both levels | met at SS and FF in both modes | func SS setup +7.5 ps, hold +22.2; func FF hold +6.0; shift SS and FF met; pass on the top after its second pass (to run again after the pass with `eco_wire.tcl`) | `scripts/flat_timing.tcl`, runs `top-r9` and `slice-r13`, `runs/top-r9-flat-timing.txt` |
| Testbench; coverage | all pass; 90% lines and branches | pass; slice 98.9% and 98.1%, top 99.0% and 98.3% | `signoff` runs `fn-slice-m3`, `fn-top-m3` |
| Mutants | 26 of 30, 14 of 20 control | slice 29 and 18, top 26 and 19; pass | `signoff` runs `fn-slice-m3`, `fn-top-m3` |
| SLVT share, channels | at most 32%; channels at most 12 um | not measured on the new RTL; open | none |
| DRC, LVS, routing | clean | slice: pass (DRC on 82 of 406 windows, LVS by metal traced to pins); top: detailed routing clean (run `top-r9`), not signed off; open | `signoff` run `slice-r13`, commit `a0bc1c8`; run `top-r9` |
| Scan shift through every chain | every chain shifts | slice: 4 chains (run `scan-slice-r13`); top: 20 chains, 0 to 15 through the slices (run `scan-top-r9`); pass | `make scan-shift-slice`, `make scan-shift-top` |
| Raw record ECO size | under 4% of the slice's cells | 1.33% at global routing, not routed; open (old RTL: 1.94%, run `slice-eco-raw-r1`) | `make eco-raw-place`, run `slice-eco-raw-r2` |
| Raw record ECO, sign-off at both levels | as the frozen levels | not laid out on the new RTL; open (old RTL: slice setup -96.3 ps, run `slice-eco-raw-r1`) | none |
| Summed IR drop, slice and top | at most 2.5% | not measured on the new RTL; open | none |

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
