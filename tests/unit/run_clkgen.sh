#!/bin/bash
# Build and run the clock and reset unit testbench

set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD_DIR:-$root/build/unit/clkgen}"
seeds="${SEEDS:-1 2 3 4 5 6}"
mkdir -p "$build"

# Compile the simulator's runtime library at -O1, which takes half the time of its default
echo "clkgen: building in $build"
verilator --binary --timing -O2 -Wall -Wno-fatal --x-initial unique -MAKEFLAGS OPT_GLOBAL=-O1 --top-module clkgen_tb \
  --Mdir "$build" -o clkgen_tb -j 2 \
  "$root/sim/asap7_cells.sv" "$root/sim/asap7_clock_register.sv" "$root/rtl/fxdm_clock_mux.sv" \
  "$root/rtl/fxdm_clock_buffer.sv" "$root/rtl/fxdm_clock_register.sv" "$root/rtl/fxdm_sync.sv" \
  "$root/rtl/fxdm_clkgen.sv" "$root/tests/unit/clkgen_tb.sv" \
  > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "FAIL clkgen: build"; exit 1; }

# Each seed starts every register from other random contents
for seed in $seeds; do
  echo "clkgen: running with seed $seed"
  "$build/clkgen_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$build/run_$seed.log"
  grep -q "^PASS clkgen_tb" "$build/run_$seed.log" || { echo "FAIL clkgen: seed $seed"; exit 1; }
done
echo "PASS clkgen: seeds $seeds"
