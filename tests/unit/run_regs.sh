#!/bin/bash
# Build and run the register port unit testbench

set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD_DIR:-$root/build/unit/regs}"
seeds="${SEEDS:-1 2}"
mkdir -p "$build"

# Compile the simulator's runtime library at -O1, which takes half the time of its default
echo "regs: building in $build"
verilator --binary --timing -O2 -Wall -Wno-fatal --x-initial unique -MAKEFLAGS OPT_GLOBAL=-O1 --top-module regs_tb \
  --Mdir "$build" -o regs_tb -j 2 \
  "$root/sim/asap7_cells.sv" "$root/rtl/fxdm_clock_mux.sv" "$root/rtl/fxdm_clock_buffer.sv" \
  "$root/rtl/fxdm_sync.sv" "$root/rtl/fxdm_clock_register.sv" "$root/sim/asap7_clock_register.sv" \
  "$root/rtl/fxdm_clkgen.sv" "$root/rtl/fxdm_clock_gate.sv" "$root/rtl/fxdm_regs.sv" \
  "$root/tests/unit/regs_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "FAIL regs: build"; exit 1; }

# Each seed starts every register from other random contents
for seed in $seeds; do
  echo "regs: running with seed $seed"
  "$build/regs_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$build/run_$seed.log"
  grep -q "^PASS regs_tb" "$build/run_$seed.log" || { echo "FAIL regs: seed $seed"; exit 1; }
done
echo "PASS regs: seeds $seeds"
