#!/bin/bash
set -u

level=$1
db=$2
out=$3
threads=${THREADS:-2}
limit=${TIMEOUT:-1800}
seed=${SEED:-1}
here=scripts/scan_shift
# the slice stitches after the placement without ports, the top after the final global placement
logs=$(dirname "$(echo "$db" | sed -e 's|/results/|/logs/|' -e 's|/eco/|/base/|')")
stitch_log=${STITCH_LOG:-$(grep -l "scan_stitch: chain" "$logs/3_1_place_gp_skip_io.log" "$logs/3_3_place_gp.log" 2>/dev/null \
  | head -n 1)}
stitch_log=${stitch_log:-$logs/3_1_place_gp_skip_io.log}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
start=$(date +%s)

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# a step that ends in a time-out or a crash ends the run
step() {
  local log=$1
  shift
  timeout "$limit" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    fail "$1 timed out after $limit s, see $log"
  elif [ $status -ne 0 ]; then
    tail -5 "$log"
    fail "$1 exited with $status, see $log"
  fi
}

for tool in openroad yosys verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$db" ] || fail "no database $db"
[ -f "$stitch_log" ] || fail "no stitch log $stitch_log"
grep -q "scan_stitch: chain" "$stitch_log" || fail "$stitch_log reports no stitched chain"
mkdir -p "$out"
echo "scan shift: $level from $db, stitch log $stitch_log"

# netlist
SCAN_DB=$db SCAN_NETLIST=$out/netlist.v step "$out/netlist.log" \
  openroad -no_init -no_splash -threads "$threads" -exit $here/write_netlist.tcl
netlist=$out/netlist.v

# functional cell models from the typical Liberty; the clock gate, which read_liberty leaves out, and the SRAMs
# come from the testbench models
libraries=""
for vt in LVT RVT SLVT; do
  for file in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
              SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
    libraries="$libraries $platform/lib/NLDM/asap7sc7p5t_$file"
  done
done
step "$out/cells.log" yosys -q -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $out/cells.v"
models="$out/cells.v tb/models/ICGx1_ASAP7_75t_R.sv tb/models/ICGx4_ASAP7_75t_SL.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv"

# faults for the self-test, written into a copy of the netlist
if [ -n "${FAULTS:-}" ]; then
  step "$out/faults.log" python3 $here/chains.py inject --netlist "$netlist" --level "$level" --models $models \
    --stitch-log "$stitch_log" --faults "$FAULTS" --output "$out/netlist_faulty.v" --expect "$out/expected.txt"
  cat "$out/faults.log"
  netlist=$out/netlist_faulty.v
fi

# chains traced through the netlist
blocks=""
if [ -n "${BLOCK_CHAINS:-}" ]; then
  blocks="--block $BLOCK_CHAINS --block-netlist $BLOCK_NETLIST"
fi
timeout "$limit" python3 $here/chains.py check --netlist "$netlist" --level "$level" --models $models \
  --stitch-log "$stitch_log" --rtl rtl --hardened rlog_slice $blocks \
  --report "$out/chains.tsv" --plusargs "$out/plusargs.txt" > "$out/chains.log" 2>&1
chain_status=$?
cat "$out/chains.log"
[ -s "$out/plusargs.txt" ] || fail "chain trace wrote no expectations (status $chain_status)"

# shift simulation; -O0 because the C++ of a flat netlist takes several times longer to build at -Os, and the
# simulation itself takes seconds either way
chains=$(awk -F'\t' 'NR > 1' "$out/chains.tsv" | wc -l)
defines="+define+DUT=$level +define+CHAINS=$chains"
if grep -q "^ *input reg_clk;" "$netlist"; then
  defines="$defines +define+REGISTER_CLOCK"
fi
rm -rf "$out/obj"
step "$out/verilator.log" verilator --binary --timing --build-jobs "$threads" --verilate-jobs "$threads" \
  --Mdir "$out/obj" -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb $defines +incdir+$here \
  $here/scan_shift_tb.sv "$netlist" ${BLOCK_NETLIST:-} $models
timeout "$limit" "$out/obj/Vscan_shift_tb" $(cat "$out/plusargs.txt") +seed="$seed" > "$out/shift.log" 2>&1
shift_status=$?
[ $shift_status -eq 124 ] && fail "simulation timed out after $limit s"
grep -E "^(SHIFT|SCAN SHIFT)" "$out/shift.log"

seconds=$(( $(date +%s) - start ))
if [ $chain_status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$out/shift.log"; then
  fail "$level after $seconds s, see $out"
fi
echo "SCAN SHIFT PASS: $level, $chains chains, $seconds s"
