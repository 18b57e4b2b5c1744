#!/bin/bash
# Build and run the overhead lock unit testbench

set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD_DIR:-$root/build/unit/ohlock}"
seed="${SEED:-1}"
mkdir -p "$build"

# Lint the unit with its clock gates. The gated table slots and held words are
# written from one block per gate, so the warning on several drivers is off.
echo "ohlock: lint"
verilator --lint-only -Wall -Wno-MULTIDRIVEN --top-module fxdm_ohlock \
  "$root/rtl/fxdm_ohlock.sv" "$root/rtl/fxdm_clock_gate.sv" -v "$root/sim/asap7_cells.sv" > "$build/lint.log" 2>&1 \
  || { cat "$build/lint.log"; echo "FAIL ohlock: lint"; exit 1; }

echo "ohlock: building in $build"
verilator --binary --timing --assert -O2 -Wno-fatal --top-module ohlock_tb \
  --Mdir "$build" -o ohlock_tb -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$root/rtl/fxdm_ohlock.sv" "$root/rtl/fxdm_clock_gate.sv" "$root/sim/asap7_cells.sv" \
  "$root/tests/unit/ohlock_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "FAIL ohlock: build"; exit 1; }

echo "ohlock: running with seed $seed"
"$build/ohlock_tb" +seed="$seed" | tee "$build/run.log"
grep -q "^PASS ohlock_tb" "$build/run.log" || { echo "FAIL ohlock"; exit 1; }
