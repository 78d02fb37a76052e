#!/bin/sh
# Builds rlog_tb in Verilator from one RTL folder and one bench folder (holding tb/ and model/) and runs the named
# tests, one simulation each. With --expect pass every test must end in BENCH PASS; with --expect fail every test
# must fail, which shows that the tests see what the RTL lacks.
# A TEST may carry plusargs after its name in one argument ("power_up_reset +verilator+seed+3"),
# BENCH_JOBS sets Verilator's build threads (4 by default) and BENCH_EXTRA names more bench files, compiled last.
# Usage: scripts/bench_runs.sh --expect pass|fail RTL_DIR BENCH_DIR OUT_DIR TEST...
set -e

[ "$1" = "--expect" ] || { echo "usage: $0 --expect pass|fail RTL_DIR BENCH_DIR OUT_DIR TEST..." >&2; exit 2; }
expect=$2
rtl=$3
bench=$4
out=$5
shift 5
case "$expect" in pass|fail) ;; *) echo "--expect takes pass or fail" >&2; exit 2 ;; esac
[ $# -gt 0 ] || { echo "no test named" >&2; exit 2; }

mkdir -p "$out/logs"
files="$rtl/rlog_pkg.sv $(ls "$rtl"/*.sv | grep -v '/rlog_pkg.sv$' | tr '\n' ' ')"
verilator --binary --timing -j "${BENCH_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style --top-module rlog_tb -Mdir "$out/obj" -o rlog_tb \
  $files "$bench"/tb/models/*.sv "$bench/model/rlog_ref_pkg.sv" "$bench/tb/media_channel.sv" \
  "$bench/tb/register_driver.sv" "$bench/tb/rlog_tb.sv" $BENCH_EXTRA > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "BENCH BUILD FAILED"; exit 1; }

# a run passes when it ends in BENCH PASS with no failed check; a crash or time-out is a failure
misses=0
runs=$#
: > "$out/summary.txt"
for run in "$@"; do
  set -- $run
  test=$1
  shift
  log="$out/logs/$test.log"
  status=0
  timeout 300 "$out/obj/rlog_tb" "+test=$test" "$@" > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    result=pass
  else
    result=fail
  fi
  figure=$(grep -m1 '^FIGURE write_lines_per_cycle' "$log" | cut -d' ' -f3)
  cycles=$(grep -m1 '^FIGURE cycles' "$log" | cut -d' ' -f3)
  first=$(grep -m1 -o '\(bench\.fail\|durable_report_check\): .*' "$log" | sed 's/^[^:]*: //' | cut -c1-138)
  printf '%-16s %-5s %-8s %-7s %s\n' "$test" "$result" "${cycles:--}" "${figure:--}" "$first" | tee -a "$out/summary.txt"
  [ "$result" = "$expect" ] || misses=$((misses + 1))
done

if [ $misses -ne 0 ]; then
  echo "BENCH RUNS: $misses of $runs not $expect"
  exit 1
fi
echo "BENCH RUNS: all $runs $expect"
