#!/bin/bash
# Build and run the overhead lock unit testbench

set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD_DIR:-$root/build/unit/ohlock}"
seed="${SEED:-1}"
mkdir -p "$build"

echo "ohlock: lint"
verilator --lint-only -Wall "$root/rtl/fxdm_ohlock.sv" > "$build/lint.log" 2>&1 \
  || { cat "$build/lint.log"; echo "FAIL ohlock: lint"; exit 1; }

echo "ohlock: building in $build"
verilator --binary --timing --assert -O2 -Wno-fatal --top-module ohlock_tb \
  --Mdir "$build" -o ohlock_tb -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$root/rtl/fxdm_ohlock.sv" "$root/tests/unit/ohlock_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "FAIL ohlock: build"; exit 1; }

echo "ohlock: running with seed $seed"
"$build/ohlock_tb" +seed="$seed" | tee "$build/run.log"
grep -q "^PASS ohlock_tb" "$build/run.log" || { echo "FAIL ohlock"; exit 1; }
