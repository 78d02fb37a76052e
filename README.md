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

**Status: not signed off.** The design is at placement, and the slice misses its placed timing aim by 18 ps (see
`runs/slice-p3.rst` and `runs/slice-p4.rst` for the cause and the next step). Clock trees, routing, GDS, the full
`signoff` run at both levels, flat timing and the ECO are not done yet. The RTL is not frozen. Open items are listed
in `signoff/pending`, and known weaknesses of the testbench in `doc/verification.rst`. CI took 35 minutes in a fresh clone at
commit `bdb3a26` (run `ci-1`), against an aim of 20, most of it the slice's global placement and the mutants.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Write throughput, sustained | at least 1.98 lines a cycle | 1.9991 | bench `+test=workload`, run `top-function-1`, commit `a4401ef` |
| Core clock at SS, slice placed | 0.909 ns, WNS within 45 ps before the tree | WNS -63.4 ps, TNS -1.6 ns (ideal clock), open | run `slice-p3`, commit `ebd15c6` |
| Core clock at SS, top placed | 0.909 ns | WNS -194.3 ps (ideal clock), open | run `top-p1` |
| Cells, slice | estimate 26,000, planned 52,000 (1.5 times allowed) | 81,128 synthesized, open | run `slice-p3` |
| Cells, top level's own logic | estimate 16,000, planned 32,000 | 41,090 synthesized | run `top-p1` |
| Slice utilization | 54% | outline sized at 54% from synthesis, 50.0% at placement | run `slice-p3` |
| Channel between slices | at most 12 um | 12.00 um | run `top-p1`, `scripts/check_floorplan.tcl` |
| SLVT share | at most 32% of cells | 7.5% of placed slice cells (a count, not yet a committed check) | run `slice-p3` |
| Records in flight | 16 to 48 | 32 | `rlog_slice` parameter |
| Testbench, 12 runs; coverage | all pass; 90% lines and branches | pass; pass | run `top-function-1`, commit `a4401ef` |
| Mutants | 26 of 30, 14 of 20 control | top 27 and 18 (pass); slice 22 and 12 (open) | run `top-function-2`, commit `1012807` |
| Insertion delay, skew, IR drop, DRC, LVS | see the specification | not run | no clock tree or routing yet |

## Using the repository

The tools are those of this machine: `signoff` (the sign-off command, which the project needs and does not
provide), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
and Rumur (Debian package `rumur`) for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: `signoff` function checks (lock, design, bench, coverage, mutants) at both levels, the slice flow through global placement with its gate and floorplan check, `signoff --early` on the placed slice and the top's netlist, and the four-state simulation |
| `make place-slice`, `make views-slice`, `make place-top` | The flow of each level to detailed placement, and the slice's abstract views |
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
| `doc/design_review.rst` | The review of the plan, its findings and what covers each |
| `runs/index.rst` | The runs and their records |
