#!/bin/bash
# Build and run the deskew and realignment unit testbench

set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD_DIR:-$root/build/unit/align}"
seeds="${SEEDS:-1 2}"
mkdir -p "$build"

# Build the realignment unit, its deskew buffers, clock gates and the cell models
echo "run_align: building in $build"
if ! verilator --binary --timing -j 2 --assert -Wno-fatal \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module align_tb --Mdir "$build" -o align_tb \
    "$root/sim/asap7_cells.sv" \
    "$root/sim/fakeram7_64x256.sv" \
    "$root/rtl/fxdm_clock_gate.sv" \
    "$root/rtl/fxdm_sram_64x256.sv" \
    "$root/rtl/fxdm_deskew.sv" \
    "$root/rtl/fxdm_align.sv" \
    "$root/tests/unit/align_tb.sv" > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "run_align: FAIL, the build failed"
  exit 1
fi

# Run each seed and keep its log
passed=0
failed=0
for seed in $seeds; do
  echo "run_align: running with seed $seed"
  status=0
  "$build/align_tb" +seed="$seed" 2>&1 | tee "$build/run_$seed.log" || status=$?
  if [ "$status" -eq 0 ] && grep -q "^align_tb: PASS" "$build/run_$seed.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "run_align: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "run_align: FAIL"
  exit 1
fi
echo "run_align: PASS"
