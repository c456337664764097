#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -m "${1:?usage: tests/scan_flush.sh NETLIST [WORK_FOLDER]}")
work=$(realpath -m "${2:-$root/build/scan_flush}")
cd "$root"
start=$SECONDS

fail() {
  echo "scan flush: FAIL, $1"
  exit 1
}

# INPUTS

[ -f "$netlist" ] || fail "no netlist $netlist"
lef_dir=build/platform/asap7_m7/lef
[ -d "$lef_dir" ] || fail "no derived platform in $lef_dir"
chains=$(sed -n 's/^export SCAN_CHAINS *= *//p' flow/config.mk)
limit=$(sed -n 's/^export SCAN_CHAIN_LIMIT *= *//p' flow/config.mk)
[ -n "$chains" ] && [ -n "$limit" ] || fail "SCAN_CHAINS or SCAN_CHAIN_LIMIT missing from flow/config.mk"
models=()
for model in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
  cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_$model.v
  [ -f "$cell_model" ] || fail "missing cell model $cell_model"
  models+=("$cell_model")
done
mkdir -p "$work"

# CHAINS IN THE NETLIST
# A broken chain is reported here and still simulated, so that the bench shows what it does to the shift.

trace_status=0
python3 tests/scan_chains.py --lef-dir "$lef_dir" --models "${models[@]}" --chains "$chains" --limit "$limit" \
  --copy "$work/netlist.v" --arguments "$work/chains.txt" "$netlist" | tee "$work/trace.log" || trace_status=$?
[ "$trace_status" -le 1 ] || fail "netlist not read (exit $trace_status)"

# SHIFT SIMULATION

file_list=$work/files.f
{
  printf "%s\n" "${models[@]}"
  echo tb/macros/fakeregfile_32x46.sv
  echo "$work/netlist.v"
  echo tb/cpe_slice_scan_tb.sv
} > "$file_list"

mapfile -t arguments < <(tr ' ' '\n' < "$work/chains.txt")
log=$work/scan_flush.log
status=0
timeout 1800 tools/simulate_netlist.sh "$file_list" cpe_slice_scan_tb "${arguments[@]}" > "$log" 2>&1 || status=$?
grep -E "^(chain|flops|FAIL|BENCH)" "$log" || true
echo "run time: $((SECONDS - start)) s"

if [ "$status" -ne 0 ] || ! grep -qx "BENCH PASS" "$log"; then
  fail "simulation (exit $status), see $log"
fi
[ "$trace_status" -eq 0 ] || fail "the netlist's chains miss, see $work/trace.log"
echo "scan flush: PASS"
