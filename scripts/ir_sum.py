#!/usr/bin/env python3
import json
import re
import sys

LIMIT_PCT = 2.5
SHARES = {"rlog_slice": 0.5, "rlog_top": 2.0}


def drops(path, level):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"ir_sum: cannot read {path}: {error}")
    if report.get("name") != level:
        sys.exit(f"ir_sum: {path} is the report of {report.get('name')!r}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        sys.exit(f"ir_sum: {path} has no ir section")
    found = {}
    for item in check.get("items", []):
        net = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not net:
            continue
        value = re.match(r"([-+0-9.eE]+) % ", item.get("text", ""))
        if not value:
            sys.exit(f"ir_sum: {path}: unparsed line for {item.get('name')}: {item.get('text')!r}")
        found[net.group(1)] = float(value.group(1))
    if not found:
        sys.exit(f"ir_sum: {path}: the ir section gives no drop for any net")
    return found


if len(sys.argv) != 3:
    sys.exit("usage: ir_sum.py SLICE_REPORT TOP_REPORT")
levels = {"rlog_slice": drops(sys.argv[1], "rlog_slice"), "rlog_top": drops(sys.argv[2], "rlog_top")}
for level, found in levels.items():
    for net, value in sorted(found.items()):
        print(f"ir_sum {level:<10} {net:<4} {value:6.3f} % (planned share {SHARES[level]})")

# a slice cell sees its own drop from the slice pins on top of the top's drop to those pins
nets = sorted(set(levels["rlog_slice"]) | set(levels["rlog_top"]))
failures = 0
for net in nets:
    if net not in levels["rlog_slice"] or net not in levels["rlog_top"]:
        sys.exit(f"ir_sum: {net} is analysed at one level only")
    total = levels["rlog_slice"][net] + levels["rlog_top"][net]
    verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
    failures += verdict == "FAIL"
    print(f"ir_sum {'sum':<10} {net:<4} {total:6.3f} % (at most {LIMIT_PCT}) {verdict}")
sys.exit(1 if failures else 0)
