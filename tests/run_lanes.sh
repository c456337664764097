#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/lanes
mkdir -p "$work"

python3 tests/gen_cases.py lanes30 lanes36

status=0
for lanes in 30 36; do
  # The bench may not override the block's parameter, so a wrapper sets both for this check alone.
  wrapper=$work/cpe_slice_lanes$lanes.sv
  cat > "$wrapper" <<VERILOG
module cpe_slice_lanes;
  cpe_slice_tb #(.LANES($lanes)) bench ();
  defparam bench.dut.LANES = $lanes;
endmodule
VERILOG

  file_list=$work/files$lanes.f
  {
    echo "+incdir+rtl"
    ls rtl/*.sv
    echo tb/macros/fakeregfile_32x46.sv
    for model in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
      echo "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_$model.v"
    done
    echo tb/cpe_slice_tb.sv
    echo "$wrapper"
  } > "$file_list"

  log=$work/lanes$lanes.log
  tools/simulate.sh "$file_list" cpe_slice_lanes +test=lanes$lanes > "$log" 2>&1 || true
  if [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    echo "lanes $lanes: BENCH PASS"
  else
    echo "lanes $lanes: failed, see $log"
    tail -n 20 "$log"
    status=1
  fi
done
exit $status
