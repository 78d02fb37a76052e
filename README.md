# Fumitory-RLOG

Fumitory-RLOG is the delta-compressed redo log engine of a CXL persistent-memory controller, in ASAP7 at 1.1 GHz.
Each logged 64-byte line write is XORed with the line's home copy, the delta is coded as a record (zero words
run-length coded, leading zero bytes dropped, a header with address, sequence number and word tags), and the records
are packed into 256-byte blocks on four media channels. A commit is acknowledged once every record of its transaction
and a commit marker in each slice that holds one are durable in log order, and after a power loss the engine replays
the log as whole new lines. The top level `rlog_top` holds the write ingress, the spine, the commit sequencer, the
replay merge and the register port around four copies of the hardened slice `rlog_slice`, each with six SRAMs.

![Routed slice](runs/rlog_slice_route.png)

The routed slice (run `slice-r4`, final database before the ECO; `slice-r5` has the same placement): SRAMs in dark grey along the north edge, registers
coloured by unit, other cells light grey. The picture is drawn by `scripts/layout_boxes.tcl` and
`scripts/layout_picture.py`; `runs/rlog_slice_place.png` shows the placed slice of run `slice-p3`.

![Top after the clock tree](runs/rlog_top_cts.png)

The top after its clock tree (run `top-p4`, trial slice views): the four slices in dark grey around the spine, the
bottom strip below them, and the top's registers coloured by unit; the spine's cells reach into the channels between
the slices, whose nets crossed slice0 in global routing.

**Status: not signed off.** The slice has been routed to GDS from synthesis with the corrected scan reorder and no
detailed-routing violations (run `slice-r5`, base variant), and taken through a full `signoff` run in both modes on
that database (see the table). Its equivalence with the synthesized netlist and its gate-level simulation now pass.
Its routed setup misses by 51.4 ps at SS and hold by 35.3 ps at FF; the timing ECO's routing stopped with
`DRT-1231`, so no ECO variant exists. Much of the setup miss is clock: the tree builder splits the slice's clock at
the port into a tree for the clock gates and one for the ungated registers, which share no buffer (run records
`slice-r5` and `slice-x1`). The top has not been routed: its clock trunk and tree are in place against trial slice
views (runs `top-p3` to `top-p5`), and its global routing has passed without overflow (run `top-p4`). So there is no
top-level `signoff` run, no flat timing across both levels, and no RTL freeze. Open items are listed in
`signoff/pending`, and known weaknesses of the testbench in `doc/verification.rst`. CI took 23 minutes in a fresh
clone at commit `b9f1bf0` (run `ci-4`).

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Write throughput, sustained | at least 1.98 lines a cycle | 1.9991 | bench `+test=workload`, run `ci-2`, commit `9df1571` |
| Core clock at SS, slice placed | 0.909 ns, WNS within 45 ps before the tree, scan and clock gates in | WNS -3.0 ps, TNS -6.1 ps (ideal clock), met | run `slice-p5`, commit `95279e5` |
| Core clock at SS, slice after the tree | 0.909 ns | setup met after repair, hold at FF met with 5,829 buffers (placement parasitics); -69.7 ps at global route | run `slice-r4`, commit `49070a6` |
| Core clock at SS, slice routed | 0.909 ns | setup WNS -51.4 ps at SS (259 endpoints), hold WNS -35.3 ps at FF (extracted, base variant); the ECO's routing stopped with `DRT-1231`; open | `signoff` run `slice-r5`, commit `39d5e6f` |
| Core clock at SS, top placed | 0.909 ns | WNS +0.65 ps (ideal clock); after the tree -21.0 ps (`scan_out[7]`), hold -13.9 ps; not routed, open | run `top-p4`, commit `4203b4d` (trial slice views) |
| Cells, slice | estimate 26,000, planned 52,000 (1.5 times allowed) | 81,128 synthesized, open | run `slice-p3` |
| Cells, top level's own logic | estimate 16,000, planned 32,000 | 41,090 synthesized | run `top-p1` |
| Slice utilization | 54% | 52.22% routed (`scripts/utilization.tcl`, band 50.5 to 57.5%) | run `slice-r4`, base variant |
| Channel between slices | at most 12 um | 11.95 um, spine 59.62 um | run `top-p2`, `scripts/check_floorplan.tcl` |
| SLVT share | at most 32% of cells | slice 7.2% after the tree (`scripts/slvt_share.tcl`) | run `slice-r1` |
| Insertion delay from the corner pin | at most 595 ps | trunk 324 ps to its end (7 buffers over 495.5 um), slice pins 437 to 439 ps, slice views 246 to 347 ps from their own pin, slowest slice sink about 786 ps at SS (placement parasitics); open | runs `top-p4`, `slice-r3` |
| Records in flight | 16 to 48 | 32 | `rlog_slice` parameter |
| Testbench, 12 runs; coverage | all pass; 90% lines and branches | pass; slice 98.3% and 97.5%, top 98.6% and 97.8% | run `ci-2`, commit `9df1571` |
| Mutants | 26 of 30, 14 of 20 control | slice 28 and 17, top 27 and 18 (pass) | run `ci-2`, commit `9df1571` |
| Four-state simulation | no unknown control output after reset | pass (480 cycles) | run `ci-2` |
| Scan shift through every chain | every chain shifts | slice, routed: four chains of 4,469 to 4,470 flops, reordered by leaf clock net, pass (416 bits each, 9,356 shift cycles) | `make scan-shift-slice` on run `slice-r4`, base variant |
| Slice equivalence and gate-level simulation | equal to the synthesized netlist; bench passes | pass (run `slice-r4` had failed both from the scan-reorder fault fixed in `53de253`) | `signoff` run `slice-r5`, commit `39d5e6f` |
| Slice IR drop | at most 0.5% | 0.56% VDD, 0.59% VSS; open | `signoff` runs `slice-r4` and `slice-r5` |
| Slice port skew, clock slew | within the limits | port skew 48.6 ps against 45.45 ps at SS; clock slew 133 ps against 60 ps at TT on 66 pins; open | `signoff` run `slice-r4` |
| Slice DRC, LVS, antenna, routing | clean | pass: DRC (on part of the die's windows, as the tool's notes say), LVS by metal traced to pins (the kit has no LVS deck or antenna rules) | `signoff` runs `slice-r4` and `slice-r5` |
| Top skew, IR drop, DRC, LVS; flat timing | see the specification | not run: the top is not detail-routed | |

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
