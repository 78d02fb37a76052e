#!/bin/sh
# Bounded proof that rlog_top's core reset lasts at least eight edges after every rst_n pulse, from any start state and
# skew of its flops.
# Usage: scripts/reset_stretch/run.sh [RTL_DIR] [OUT_DIR]   (defaults rtl and build/reset_stretch; run from the root)

rtl=${1:-rtl}
out=${2:-build/reset_stretch}
mkdir -p "$out"
log="$out/yosys.log"

status=0
STRETCH_RTL=$rtl STRETCH_OUT=$out timeout 600 yosys -c scripts/reset_stretch/stretch.tcl > "$log" 2>&1 || status=$?

if [ $status -eq 0 ] && grep -q "no model found: SUCCESS" "$log"; then
  echo "reset_stretch: PASS, every reset lasts at least eight edges ($rtl)"
  exit 0
fi
if grep -q "Called with -verify and proof did fail" "$log"; then
  python3 scripts/reset_stretch/trace.py "$log"
  echo "reset_stretch: FAIL, counterexample in $out/failure.vcd ($rtl)"
elif grep -q "Called with -falsify and proof did succeed" "$log"; then
  echo "reset_stretch: FAIL, the constraints leave no room for a complete reset ($rtl)"
elif [ $status -eq 124 ]; then
  echo "reset_stretch: FAIL, timed out after 600 s ($rtl)"
else
  grep -m3 "ERROR" "$log"
  echo "reset_stretch: FAIL, exit status $status, see $log ($rtl)"
fi
exit 1
