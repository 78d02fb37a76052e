#!/bin/bash
set -u

db=$1
out=$2
faults=${FAULTS:-tests/cases/scan_broken_chains.txt}

mkdir -p "$out"
FAULTS=$faults scripts/scan_shift/run.sh rlog_slice "$db" "$out" | tee "$out/run.log"
status=${PIPESTATUS[0]}

# the faulty netlist must fail, in the trace and in the simulation, exactly where the faults were put
if [ $status -eq 0 ]; then
  echo "SCAN SELFTEST FAIL: the faulty netlist passed"
  exit 1
fi
if [ ! -s "$out/expected.txt" ] || [ ! -s "$out/shift.log" ]; then
  echo "SCAN SELFTEST FAIL: the run stopped before the check, see $out/run.log"
  exit 1
fi
missing=0
while IFS= read -r line; do
  if ! grep -qF -- "$line" "$out/chains.log" "$out/shift.log"; then
    echo "SCAN SELFTEST FAIL: not reported: $line"
    missing=$((missing + 1))
  fi
done < "$out/expected.txt"
expected=$(grep -c "FAIL:" "$out/expected.txt")
reported=$(cat "$out/chains.log" "$out/shift.log" | grep -cE "^(CHAIN|SHIFT) FAIL:")
if [ "$reported" -ne "$expected" ]; then
  echo "SCAN SELFTEST FAIL: $reported failures reported, $expected expected"
  missing=$((missing + 1))
fi
[ $missing -eq 0 ] || exit 1
echo "SCAN SELFTEST PASS: the faulty netlist failed with the $expected expected messages and no other"
