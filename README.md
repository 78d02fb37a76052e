# Fumitory-RLOG

Fumitory-RLOG is the delta-compressed redo log engine of a CXL persistent-memory controller, in ASAP7 at 1.1 GHz.
Each logged 64-byte line write is XORed with the line's home copy, the delta is coded as a record (zero words
run-length coded, leading zero bytes dropped, a header with address, sequence number and word tags), and the records
are packed into 256-byte blocks on four media channels. A commit is acknowledged once every record of its transaction
and a commit marker in each slice that holds one are durable in log order, and after a power loss the engine replays
the log as whole new lines. The top level `rlog_top` holds the write ingress, the spine, the commit sequencer, the
replay merge and the register port around four copies of the hardened slice `rlog_slice`, each with six SRAMs.

![Placed slice](runs/rlog_slice_place.png)

The placed slice (run `slice-p3`): SRAMs in dark grey along the north edge, registers coloured by unit, gates in
light grey. The picture is drawn by `scripts/layout_boxes.tcl` and `scripts/layout_picture.py`.

![Top after the clock tree](runs/rlog_top_cts.png)

The top after its clock tree (run `top-p2`, trial slice views): the four slices in dark grey around the spine, the
bottom strip below them, and the top's registers coloured by unit.

**Status: not signed off.** The slice places within its timing aim (run `slice-p5`) and has been taken through the
clock tree and global routing with the flow of this repository. Its detailed routing (run `slice-r2`) was stopped in
its second pass with 11,638 violations left, so there is no GDS and no full `signoff` run at either level yet. The
top has been placed and given a clock tree against trial slice views (run `top-p2`). Its global routing failed with 9
overflows (all in the lower spine), and its placed timing is limited by the replay merge. Flat
timing and the own checks on final results have not been run, and the RTL is not frozen. Open items are listed in
`signoff/pending`, and known weaknesses of the testbench in `doc/verification.rst`. CI took 15 minutes in a fresh clone at
commit `d0b95a4` (run `ci-3`).

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Write throughput, sustained | at least 1.98 lines a cycle | 1.9991 | bench `+test=workload`, run `ci-2`, commit `9df1571` |
| Core clock at SS, slice placed | 0.909 ns, WNS within 45 ps before the tree, scan and clock gates in | WNS -3.0 ps, TNS -6.1 ps (ideal clock), met | run `slice-p5`, commit `95279e5` |
| Core clock at SS, slice after the tree | 0.909 ns | setup WNS +0.03 ps after repair; hold at FF -49 ps after 12,000 buffers, open | run `slice-r2` |
| Core clock at SS, top placed | 0.909 ns | WNS -310.9 ps (ideal clock) from the replay merge's read pointer to `rp_data`; -36.5 ps after the tree; open | run `top-p2` (trial slice views) |
| Cells, slice | estimate 26,000, planned 52,000 (1.5 times allowed) | 81,128 synthesized, open | run `slice-p3` |
| Cells, top level's own logic | estimate 16,000, planned 32,000 | 41,090 synthesized | run `top-p1` |
| Slice utilization | 54% | 50.0% placed, 54.2% after the tree (`scripts/utilization.tcl`) | runs `slice-p5`, `slice-r1` |
| Channel between slices | at most 12 um | 11.95 um, spine 59.62 um | run `top-p2`, `scripts/check_floorplan.tcl` |
| SLVT share | at most 32% of cells | slice 7.2% after the tree (`scripts/slvt_share.tcl`) | run `slice-r1` |
| Insertion delay from the corner pin | at most 595 ps | slice alone 330 to 438 ps at SS from its own pin (the plan gives it 300); top trunk 419 ps to the slice pins, slowest slice sink about 874 ps; open | runs `slice-r1`, `top-p2` |
| Records in flight | 16 to 48 | 32 | `rlog_slice` parameter |
| Testbench, 12 runs; coverage | all pass; 90% lines and branches | pass; slice 98.3% and 97.5%, top 98.6% and 97.8% | run `ci-2`, commit `9df1571` |
| Mutants | 26 of 30, 14 of 20 control | slice 28 and 17, top 27 and 18 (pass) | run `ci-2`, commit `9df1571` |
| Four-state simulation | no unknown control output after reset | pass (480 cycles) | run `ci-2` |
| Scan shift through every chain | every chain shifts | slice: four chains of 4,469 to 4,470 flops pass | `make scan-shift-slice` on run `slice-r1` |
| Skew, IR drop, DRC, LVS, flat timing | see the specification | not run | no routed database yet |

## Using the repository

The tools are those of this machine: `signoff` (the sign-off command, which the project needs and does not
provide), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
and Rumur (Debian package `rumur`) for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs (`.ci/run`, 15 to 23 minutes): `signoff` function checks (lock, design, bench, coverage, mutants) at both levels, the slice flow through global placement with its gate and floorplan check, `signoff --early` on the placed slice and the top's netlist, and the four-state simulation |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff` at each, the own checks and the scan shift simulation |
| `make eco-slice`, `make views-slice`, `make eco-top` | The flow of one level through its stages to the timing ECO (`synth`, `floorplan`, `gp`, `place`, `cts`, `global_route`, `route`, `final`, `eco`, each a target of its own), and the slice's abstract views |
| `make own-checks`, `make own-checks-selftest` | The own checks on final results (flat timing, insertion and skew, utilization, channels, SLVT share, IR sum), and each on a bad input (`doc/own_checks.rst`) |
| `make scan-shift-slice`, `make scan-shift-selftest` | The scan shift simulation through every chain, and on a netlist with broken chains |
| `make model` | The Murphi models of the ordering rules (outside CI, about two minutes) |
| `signoff run signoff/rlog_top.toml --only bench` | The testbench alone |

`build/` holds every result and is not part of the repository. Each flow stage is redone when the content of its
inputs changes.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | The specification: data flow, record format, units, pipeline, rules, sizes |
| `doc/interface.rst` | Ports, registers, and the outcome wherever requests meet |
| `doc/floorplan.rst` | Floorplan, clocking, port budgets of both levels, scan |
| `doc/models.rst` | The Murphi models and the decisions they forced |
| `doc/verification.rst` | The testbench, its runs and what they cover |
| `doc/own_checks.rst` | The project's own checks of what `signoff` does not measure |
| `doc/design_review.rst` | The review of the plan, its findings and what covers each |
| `runs/index.rst` | The runs and their records |
