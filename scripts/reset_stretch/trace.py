#!/usr/bin/env python3
# Prints the counterexample of a failed stretch proof from the Yosys log: one row per step with the reset pin, the
# clock, the core reset and every register of the extracted logic, then the step at which a rule is broken.
import re
import sys

log = open(sys.argv[1]).read()
start = log.rfind("Time Signal Name")
if start < 0:
    sys.exit("trace: no counterexample in " + sys.argv[1])

values = {}
for line in log[start:].splitlines():
    match = re.match(r"\s+(\d+)\s+(\\\S+)\s+\S+\s+\S+\s+([01x]+)\s*$", line)
    if match:
        values.setdefault(int(match.group(1)), {})[match.group(2)[1:]] = match.group(3)
if not values:
    sys.exit("trace: the counterexample has no values")

steps = sorted(values)
registers = sorted({name for step in steps for name in values[step]
                    if name.startswith("u_stretch.") and name.split(".")[-1] not in ("clk", "rst_n", "core_rst_n")})
failed = steps[-1]
reason = "reset_stretch: no broken rule found in the counterexample"
for step in steps:
    row = values[step]
    if row.get("pulse_missed") == "1":
        failed = step
        reason = f"reset_stretch: at step {step}, two edges after the pulse fell, the core reset shows no sign of it"
        break
    if row.get("reset_ends") == "1" and int(row.get("low_run", "0"), 2) < 8:
        failed = step
        reason = f"reset_stretch: at step {step} the core reset ends after {int(row['low_run'], 2)} edges"
        break

columns = ["rst_n", "clk", "core_rst_n"] + registers
print("step " + " ".join(name.replace("u_stretch.", "") for name in columns))
for step in steps:
    if step <= failed:
        print(f"{step:4d} " + " ".join(values[step].get(name, "-") for name in columns))
print(reason)
