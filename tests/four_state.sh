#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/four_state
mkdir -p "$work"

seed=${1:-1}
cell_models=()
for model in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
  cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_$model.v
  if [ ! -f "$cell_model" ]; then
    echo "four-state reset test: FAIL, missing cell model $cell_model"
    exit 1
  fi
  cell_models+=("$cell_model")
done

file_list=$work/files.f
{
  echo "+incdir+rtl"
  ls rtl/*.sv
  echo tb/macros/fakeregfile_32x46.sv
  printf "%s\n" "${cell_models[@]}"
  echo tb/cpe_slice_reset_tb.sv
} > "$file_list"

# The bench has its own watchdog, so the limit here only catches a compile or simulator that hangs.
log=$work/four_state.log
status=0
timeout 900 tools/simulate.sh "$file_list" cpe_slice_reset_tb "+seed=$seed" > "$log" 2>&1 || status=$?
if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
  echo "four-state reset test: BENCH PASS"
  exit 0
fi
echo "four-state reset test: FAIL (exit $status), see $log"
tail -n 20 "$log"
exit 1
