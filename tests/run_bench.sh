#!/usr/bin/env bash
# Khunjerab-FXDM testbench runs

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
jobs=${BENCH_JOBS:-3}
period_ns=${PERIOD_NS:-0.941}

runs=(
  "+test=workload +seed=1"
  "+test=relock +seed=2"
  "+test=one_client,backlog,client_rewrite +seed=3,15,21"
  "+test=full_queue +valid=quarter +seed=4"
  "+test=all_withheld,entry_update,entry_update_fixed +valid=random +seed=5,22,23"
  "+test=swap,swap_short,equal_short +seed=6,16,17"
  "+test=skew,swap_short_skew,equal_short_skew +seed=7,18,19"
  "+test=calendar_switch,client_switch +seed=8,20"
  "+test=lock_loss,order_realign +seed=9,24"
  "+test=resets +seed=10"
  "+test=registers +seed=11"
  "+test=credit,ties +seed=12,14"
)

# Build the bench with the design and the macro models
mkdir -p "$build"
echo "building the bench in $build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module fxdm_tb --build-jobs "$jobs" -Mdir "$build/obj" \
  tb/fxdm_tb_pkg.sv tb/fxdm_tb.sv rtl/*.sv sim/*.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 "%Error" "$build/build.log"
  echo "0 passed, ${#runs[@]} failed (the bench does not build)"
  exit 1
fi

# Run each in turn
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  "$build/obj/Vfxdm_tb" $run +period_ns="$period_ns" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    passed=$((passed + 1))
    printf "%-40s PASS %6.1f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "%-40s FAIL %6.1f s  (%s)\n" "$name" "$seconds" "$log"
    grep -m 5 "BENCH ERROR\|%Error" "$log" | sed 's/^/    /'
  fi
  grep "^FIGURE" "$log" | sed 's/^/    /'
done
printf "all runs took %.1f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
