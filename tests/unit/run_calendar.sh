#!/bin/sh
# Calendar switch unit test
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/calendar}
seeds=${SEEDS:-"1 2"}
start=$(date +%s)
mkdir -p "$build"

# Cases that the design is known to miss, one name a line. A miss on this list is reported and passes,
# and a pass on it fails, so that the list is kept true. No case is listed at present.
known_misses=""

# Build the widening, calendar and deinterleaver units with their testbench
echo "run_calendar: building in $build"
# The gated calendar parts are written from one block per gate, so the warning on several drivers is off.
verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-MULTIDRIVEN \
  --unroll-count 1 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module calendar_tb --Mdir "$build" -o calendar_tb \
  "$root/sim/asap7_cells.sv" \
  "$root/rtl/fxdm_clock_gate.sv" \
  "$root/rtl/fxdm_widen.sv" \
  "$root/rtl/fxdm_caltab.sv" \
  "$root/rtl/fxdm_deint.sv" \
  "$root/tests/unit/calendar_tb.sv" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "run_calendar: FAIL, the build failed"
  exit 1
}

# Run each seed, keep its log, and judge its failing cases against the known misses
failed=0
for seed in $seeds; do
  echo "run_calendar: running with seed $seed"
  log="$build/run_$seed.log"
  "$build/calendar_tb" +seed="$seed" > "$log" 2>&1 || true
  grep "^calendar_tb:" "$log" || true

  if ! grep -q "^calendar_tb: PASS, [0-9]* checks$" "$log" && ! grep -q "^calendar_tb: FAIL, [0-9]* errors in" "$log"; then
    echo "run_calendar: FAIL with seed $seed, the testbench stopped before the end"
    failed=1
    continue
  fi

  missed=$(sed -n 's/^calendar_tb: [0-9]* errors in case //p' "$log")
  echo "$missed" | while IFS= read -r name; do
    [ -n "$name" ] || continue
    if echo "$known_misses" | grep -qxF "$name"; then
      echo "run_calendar: KNOWN MISS with seed $seed, case $name"
    else
      echo "run_calendar: FAIL with seed $seed, case $name"
    fi
  done
  echo "$known_misses" | while IFS= read -r name; do
    [ -n "$name" ] || continue
    if ! echo "$missed" | grep -qxF "$name"; then
      echo "run_calendar: UNEXPECTED PASS with seed $seed, case $name"
    fi
  done > "$build/unexpected_$seed.log"
  cat "$build/unexpected_$seed.log"

  if [ -s "$build/unexpected_$seed.log" ]; then
    failed=1
  fi
  if [ -n "$missed" ] && echo "$missed" | grep -vxF "$known_misses" | grep -q .; then
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "run_calendar: FAIL in $(( $(date +%s) - start )) s"
  exit 1
fi
echo "run_calendar: PASS in $(( $(date +%s) - start )) s (known misses: ${known_misses:-none})"
