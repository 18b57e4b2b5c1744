#!/bin/sh
# Deinterleaver unit test
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/deint}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"

# Build the widening, calendar, deinterleaver and crossbar units with their testbench
echo "run_deint: building in $build"
# Loops stay rolled and the C++ is lightly optimized, since compiling takes far longer than the run.
# The gated calendar parts are written from one block per gate, so the warning on several drivers is off.
verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-MULTIDRIVEN \
  --unroll-count 1 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module deint_tb --Mdir "$build" -o deint_tb \
  "$root/sim/asap7_cells.sv" \
  "$root/rtl/fxdm_clock_gate.sv" \
  "$root/rtl/fxdm_widen.sv" \
  "$root/rtl/fxdm_caltab.sv" \
  "$root/rtl/fxdm_deint.sv" \
  "$root/rtl/fxdm_xbar.sv" \
  "$root/tests/unit/deint_tb.sv" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "run_deint: FAIL, the build failed"
  exit 1
}

# Run each seed and keep its log
for seed in $seeds; do
  echo "run_deint: running with seed $seed"
  status=0
  "$build/deint_tb" +seed="$seed" > "$build/run_$seed.log" 2>&1 || status=$?
  grep "^deint_tb:" "$build/run_$seed.log"
  if [ "$status" -ne 0 ] || ! grep -q "^deint_tb: PASS" "$build/run_$seed.log"; then
    echo "run_deint: FAIL with seed $seed"
    exit 1
  fi
done
echo "run_deint: PASS"
