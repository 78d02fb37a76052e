# Fumitory-RLOG

Fumitory-RLOG is the delta-compressed redo log engine of a CXL persistent-memory controller, in ASAP7 at 1.1 GHz.
Each logged 64-byte line write is XORed with the line's home copy, the delta is coded as a record (zero words
run-length coded, leading zero bytes dropped, a header with address, sequence number and word tags), and the records
are packed into 256-byte blocks on four media channels. A commit is acknowledged once every record of its transaction
and a commit marker in each slice that holds one are durable in log order, and after a power loss the engine replays
the log as whole new lines. The top level `rlog_top` holds the write ingress, the spine, the commit sequencer, the
replay merge and the register port around four copies of the hardened slice `rlog_slice`, each with six SRAMs.

![Routed top](runs/rlog_top_route.png)

The routed top of run `top-r7` (ECO variant): the four slices in dark grey around the spine, the bottom strip below
them, and the top's cells coloured by unit. The picture is drawn by `scripts/layout_boxes.tcl` and
`scripts/layout_picture.py`.

## Release 1.0

**Release 1.0 is not signed off:** the slice is (run `slice-r11`), the top is not (run `top-r7`, SIGNOFF FAIL on one
scan output without a port buffer, whose fix is committed but not yet built). Its figures come from commits `fda0ec0`
(slice) and `cec41e3` (top, flow of `e21fa81`), RTL frozen at `064d016`, and for the raw record ECO from the runs
named below. `signoff` is a tool that the project needs and does not provide; only its SIGNOFF PASS signs a level
off. The top has no `--release` run, since its failing item would fail the release bars; neither has the raw record
ECO pair, which has no routed database on the signed-off slice. The flow at the head of the repository (commit
`296ba99` and later) buffers the scan ports and rebuilds the top from its floorplan; that build has not been run.

* Slice (`rlog_slice`): **SIGNOFF PASS** (run `slice-r11`, `signoff run signoff/rlog_slice.toml --record` at
  commit `fda0ec0`, 28 checks passed). The frozen RTL on the M5 and M6 grid at 2.7 um (run `slice-r9`), its timing
  ECO by `make eco-slice`: slew repaired to 15% inside the limit, threshold swap, hold buffers, routing one attempt
  a session (clean in one attempt), then a threshold swap on the routed variant's own parasitics (86 cells, no
  routing). Setup +10.6 ps at SS, hold +5.0 ps at FF, no slew pin over, static IR 0.400%, clock skew 72.3 ps, clock
  slew 53.0 ps, port-register skew 34.0 ps, 54.7% of a 37,283 um2 die, 60.5 mW (`runs/slice-r11.rst`). The scan
  shift simulation passes through its 4 chains (run `scan-slice-r11`, on this database). `signoff run --release` on
  the same database also gives SIGNOFF PASS, 29 checks (run `release-slice-1`, commit `773f4c7`).
* Top (`rlog_top`, run `top-r7`, ECO variant after its second pass, on the views of `slice-r11`): **SIGNOFF FAIL**
  (`signoff run signoff/rlog_top.toml --record` at `cec41e3`, 28 checks passed), failed only on electrical:
  `scan_out[19]` meets its chain's last register and logic with no port buffer, because the top's chains are now
  stitched after global placement, which buffers the ports before. The replay output stage and the spine's last
  return stage are held beside their loads during global placement, and a second ECO pass repairs the routed
  result (`runs/top-r7.rst`). Setup is +4.3 ps at SS, hold +6.1 ps at FF, no pin exceeds the slew limit, and DRC
  (0 violations), LVS, levels, IR drop (0.923%), clock skew (51.7 ps), clock slew (42.2 ps), port-register skew
  (20.3 ps), equivalence and gate-level simulation pass. The scan shift simulation passes through all 20 chains
  (run `scan-top-r7`).
* Flat timing of the pair (`runs/top-r7-flat-timing.txt`): insertion 560.4 ps and skew 82.6 ps pass; the top's own
  paths, func FF, shift SS and shift FF pass; setup misses by 41.0 ps at func SS (TNS -202.6 ps), all across the
  boundary into slice3, where a weak top driver gives the slice pin 114.6 ps of slew that the slice's scalar
  Liberty constraints do not see. The summed IR drop is 1.271% on VDD and 1.233% on VSS, within 2.5%.
* Raw record ECO (`doc/spec.rst`, Raw records): the patched RTL passes the bench at both levels (1.9982 lines a
  cycle with incompressible lines). `make eco-raw` on the frozen slice adds 1,285 cells and removes 410, 1.94% of
  87,422, and routes clean (run `slice-eco-raw-r1`). `signoff run signoff/rlog_slice_eco.toml` fails on setup,
  -96.3 ps at SS (76 endpoints, `u_encoder.measure_bytes` to `u_encoder.pack_length`, the new length compare), on
  25 pins over the slew limit, all at new cells, and on IR (0.548% and 0.713%). `make eco-raw-top` and
  `signoff/rlog_top_eco.toml` have not run, since no ECO slice has been routed on the signed-off slice. On
  the slice of run `slice-r9` (base variant) global routing's parasitics show that the placement estimate made
  the gap: the new logic read -1.2 ps placed and -113.2 ps globally routed; a repair there in a session of its own
  (`make eco-raw-grt-repair`) reached -65.1 ps and 6 slew misses, on a start that misses 58.5 ps of its own.
  On the slice of run `slice-r11` (ECO variant, before its swap stage), `make eco-raw-place` at `577ab93` added
  1,292 cells and removed 423 (1.97% of 87,025) and read -124.7 ps at global routing, -83.4 ps and 16 slew misses
  after its repair there (run `slice-eco-raw-x3`, not routed). With the raw choice read off the routed length adder
  (commit `67aadd6`), the same stage on the signed-off slice changed 1.79% of the cells and read -57.2 ps and 3 slew
  misses after its repair, now in the replay decoder (run `slice-eco-raw-x4`, not routed). With the decoder's raw checks beside the frozen
  header checks (commit `491928e`) it changed 1.40% and read -23.5 ps after the repair, on the encoder's side (run
  `slice-eco-raw-x5`, not routed).
  The decoder's kept nets do not hold the mapping when the patch is synthesized again: a further encoder change
  closed the encoder and left the decoder at -109.7 ps (run `slice-eco-raw-x6`, not kept). With the raw values
  forced over the decoder's kept next state, that encoder change, and taps taken out where their net keeps no other
  load (commit `7de7667`), the stage changed 1.34% of the cells and read -6.4 ps and no slew miss after its repair,
  at three staging endpoints with no new gate on their path (run `slice-eco-raw-x7`, not routed).
* `make handoff` builds the frozen set from the ECO variants of `slice-r11` and `top-r7` (run `handoff-r7`, 24 files,
  file check PASS). The ECO set has not been built, since no ECO slice is routed on the signed-off slice.

Open items are listed in `signoff/pending`, known weaknesses of the testbench in `doc/verification.rst`, and the
review findings on the clock plan in `doc/design_review.rst`. CI took 16 min 38 s in a fresh clone at commit
`296ba99` (run `ci-13`), beside the top's sign-off run.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Write throughput, sustained | at least 1.98 lines a cycle at records of at most 32 bytes on average, with line reads answered within 48 cycles and write-dones within 12 (`doc/interface.rst`, write port) | 1.9991 (frozen); 1.9982 with incompressible lines (ECO); both with the bench's media model (write-dones within 16 cycles) and records of 16 to 48 bytes | `signoff` run `slice-r8`; run `top-eco-function-1` |
| Core clock, slice routed | 0.909 ns at SS, hold at FF | setup +10.6 ps, hold +5.0 ps; pass | `signoff` run `slice-r11`, commit `fda0ec0` |
| Core clock, top routed | 0.909 ns at SS, hold at FF | setup +4.3 ps; hold +6.1 ps; pass (the level fails on one port buffer) | `signoff` run `top-r7`, ECO variant, commit `cec41e3` |
| Cells, slice | 81,000 | 80,858 synthesized; pass | `signoff` runs `slice-r8` and `slice-r9` |
| Slice utilization | 54%, die at most 37,300 um2 | 54.7% of 37,283 um2; pass | `signoff` runs `slice-r8` and `slice-r9` |
| Slice clocks | skew, slew 60 ps at TT, port skew 45.45 ps | 72.3 ps, 53.0 ps, 34.0 ps; pass | `signoff` run `slice-r11` |
| Slice IR drop | at most 0.5% | 0.400% VDD with M5 and M6 at 2.7 um; pass | `signoff` run `slice-r11` |
| Top IR drop | at most 2% | 0.923%; pass | `signoff` run `top-r7` |
| Top clocks and slew | port skew 45.45 ps; slew 0.32 ns | skew 51.7 ps, clock slew 42.2 ps, port skew 20.3 ps, no slew pin over, pass; `scan_out[19]` without a port buffer, open | `signoff` run `top-r7` |
| Insertion delay from the corner pin | at most 595 ps | 560.4 ps at SS over 82,824 sinks (flat, extracted); pass | `scripts/flat_timing.tcl`, runs `top-r7` and `slice-r11` |
| Clock skew over the assembled design | at most 100 ps | 82.6 ps at SS (flat, extracted); pass | `scripts/flat_timing.tcl`, runs `top-r7` and `slice-r11` |
| Flat timing across both levels | met at SS and FF in both modes | setup -41.0 ps at func SS, all into slice3; the top's own paths, func FF, shift SS and FF pass; open (`runs/top-r7-flat-timing.txt`) | `scripts/flat_timing.tcl`, runs `top-r7` and `slice-r11`, commit `5c88b67` |
| Testbench; coverage | all pass; 90% lines and branches | pass; slice 98.3% and 97.5% | `signoff` run `slice-r8` |
| Mutants | 26 of 30, 14 of 20 control | slice 29 and 18 (pass) | `signoff` run `slice-r8` |
| SLVT share, channels | at most 32%; channels at most 12 um | slice 9.27%, top 6.69%, assembled 8.93%; channels 11.86 um; pass | own checks on runs `slice-r11` and `top-r7` |
| DRC, LVS, routing | clean | slice: pass (DRC on 82 of 406 windows, LVS by metal traced to pins); top: pass (DRC 0 violations) | `signoff` runs `slice-r11` and `top-r7` |
| Scan shift through every chain | every chain shifts | slice: four chains of 4,468 to 4,469 flops; top: 20 chains through the slices (9,354 shift cycles); pass | `make scan-shift-slice` on `slice-r11` (run `scan-slice-r11`); `make scan-shift-top` on `top-r7` (run `scan-top-r7`) |
| Raw record ECO size | under 4% of the slice's cells | 1,695 of 87,422 (1.94%), routed clean | `make eco-raw` on `slice-r8` (run `slice-eco-raw-r1`) |
| Raw record ECO, slice sign-off | as the slice | setup -96.3 ps at SS (76 endpoints), 25 slew pins, IR 0.548% and 0.713%; hold +2.8 ps, frozen table, goals (1.92% changed, 1.9982 lines a cycle), DRC, LVS, rtl pass; open | `signoff run signoff/rlog_slice_eco.toml`, run `slice-eco-raw-r1` |
| Summed IR drop, slice and top | at most 2.5% | 1.271% VDD, 1.233% VSS; pass | `scripts/ir_sum.py`, runs `slice-r11` and `top-r7` |

## Using the repository

The tools are those of this machine: `signoff` (the sign-off command, which the project needs and does not
provide), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
and Rumur (Debian package `rumur`) for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs (`.ci/run`, 15 to 23 minutes): `signoff` function checks (lock, design, bench, coverage, mutants) at both levels, the slice flow through global placement with its gate and floorplan check, `signoff --early` on the placed slice and the top's netlist, and the four-state simulation |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff` at each, the own checks and the scan shift simulation |
| `make eco-slice`, `make views-slice`, `make eco-top` | The flow of one level through its stages to the timing ECO (`synth`, `floorplan`, `gp`, `place`, `cts`, `global_route`, `route`, `final`, `eco`, each a target of its own; the top's `eco-top` includes `touch-top`, a second ECO pass on its routed result), and the slice's abstract views |
| `make own-checks`, `make own-checks-selftest` | The own checks on final results (flat timing, insertion and skew, utilization, channels, SLVT share, IR sum), and each on a bad input (`doc/own_checks.rst`) |
| `make own-flat-excerpt FLAT_RUNS=...` | A short text of the last flat timing run for `runs/` |
| `make scan-shift-slice`, `make scan-shift-selftest`, `make scan-strobe-selftest` | The scan shift simulation through every chain, on a netlist with broken chains, and its `scan_out` sampling rule on a tester that breaks it |
| `make model` | The Murphi models of the ordering rules (outside CI, about two minutes) |
| `make eco-raw-sources`, `make eco-raw-bench`, `make eco-raw-bench-frozen-rtl`, `make eco-raw-faults`, `make eco-raw-function`, `make eco-raw-decoder-equiv` | The raw record ECO (`doc/spec.rst`, Raw records): the patches in `eco/` applied to copies under `build/eco_raw/`, every test on the patched RTL, the new tests on the frozen RTL (each must fail), planted faults, `signoff`'s function checks of `eco/design.json`, and a Yosys induction proof that the patched decoder equals the one of an earlier patch (`ECO_RAW_EQUIV_BASE`, by default `491928e`) |
| `make handoff`, `make handoff-selftest` | The hand-off views of both levels (GDS, abstract, netlist, scan chains, Liberty and SPEF at SS, TT and FF, SDC per mode) in `build/handoff/frozen`, or of another set with `HANDOFF_SET`, `SLICE_VARIANT` and `TOP_VARIANT` (`doc/integration.rst`); the file check on bad sets |
| `make eco-raw-views`, `make eco-raw-top` | The ECO slice's views, and the top's timing ECO against them on its frozen final database (variant `eco_raw`, `signoff/rlog_top_eco.toml`) |
| `make eco-raw`, `make eco-raw-route`, `make eco-raw-except` | The raw record ECO on the slice's final database (`ECO_RAW_START`, by default the `eco` variant's): the patched RTL synthesized, the changed logic copied in and placed to global routing, its new logic repaired there with global routing's parasitics in a session of its own, then routed one attempt a session (`flow/scripts/eco_route.tcl`) as the `eco_raw` variant with its GDS (`doc/floorplan.rst`, Flow and checks); then the removed cells written into the `[frozen]` table of `signoff/rlog_slice_eco.toml`; with `ECO_RAW_ROUTE=0` it stops after the repair at global routing, and `make eco-raw-route` routes that database |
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
