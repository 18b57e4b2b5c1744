#!/bin/bash
# Build and run the ingress unit testbench

set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD_DIR:-$root/build/unit/ingress}"
seed="${SEED:-1}"
mkdir -p "$build"

# Lint the unit with its clock gates, and read the cell models as a library
echo "ingress: lint"
verilator --lint-only -Wall --top-module fxdm_ingress \
  "$root/rtl/fxdm_ingress.sv" "$root/rtl/fxdm_clock_gate.sv" -v "$root/sim/asap7_cells.sv" \
  > "$build/lint.log" 2>&1 \
  || { cat "$build/lint.log"; echo "FAIL ingress: lint"; exit 1; }

echo "ingress: building in $build"
verilator --binary --timing --assert -O2 -Wno-fatal --top-module ingress_tb \
  --Mdir "$build" -o ingress_tb -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$root/sim/asap7_cells.sv" "$root/rtl/fxdm_clock_gate.sv" \
  "$root/rtl/fxdm_ingress.sv" "$root/tests/unit/ingress_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "FAIL ingress: build"; exit 1; }

echo "ingress: running with seed $seed"
"$build/ingress_tb" +seed="$seed" | tee "$build/run.log"
grep -q "^PASS ingress_tb" "$build/run.log" || { echo "FAIL ingress"; exit 1; }
