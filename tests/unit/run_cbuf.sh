#!/usr/bin/env bash
# Client buffer unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/cbuf}
seed=${SEED:-1}
mkdir -p "$build"

echo "run_cbuf: building in $build"
verilator --binary --timing --assert -j 2 --unroll-count 4 \
  -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME \
  --top-module cbuf_tb -Mdir "$build" -o cbuf_tb \
  "$root/tests/unit/cbuf_tb.sv" \
  "$root/rtl/fxdm_cbuf.sv" \
  "$root/rtl/fxdm_cbuf_bank.sv" \
  "$root/rtl/fxdm_clock_gate.sv" \
  "$root/rtl/fxdm_sram_256x34.sv" \
  "$root/sim/asap7_cells.sv" \
  "$root/sim/fakeram7_256x34.sv" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "run_cbuf: FAIL (build)"
  exit 1
}

echo "run_cbuf: running with seed $seed"
if "$build/cbuf_tb" "+seed=$seed" | tee "$build/run.log" && grep -q "cbuf_tb: PASS" "$build/run.log"; then
  echo "run_cbuf: PASS"
else
  echo "run_cbuf: FAIL"
  exit 1
fi
