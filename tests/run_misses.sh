#!/usr/bin/env bash
# Listed misses of the testbench

# Each case below is one that the design is known to fail, kept in as a listed
# miss (design review). A case passes this script only while the bench still
# fails it with its listed first error, so a fix or a changed failure stops it.

set -u
if [ $# -ne 2 ]; then
  echo "usage: $0 SOURCE_COPY BUILD_DIR" >&2
  exit 2
fi
source_dir=$1
build=$2
jobs=${BENCH_JOBS:-4}
period_ns=${PERIOD_NS:-0.941}

# Case, plusargs and the first bench error that the miss gives
misses=(
  "swap_short|+test=swap_short +seed=6|lane 0 sends round 1024 slot 0 as client 1, expected client 3"
)

# Build the bench of the copy, unless a bench binary is given
mkdir -p "$build"
bench=${BENCH_BINARY:-}
if [ -z "$bench" ]; then
  echo "building the bench of $source_dir in $build"
  (cd "$source_dir" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module fxdm_tb --build-jobs "$jobs" -Mdir "$build/obj" \
    tb/fxdm_tb_pkg.sv tb/fxdm_tb.sv rtl/*.sv sim/*.sv) > "$build/build.log" 2>&1
  if [ $? -ne 0 ]; then
    grep -m 20 "%Error" "$build/build.log"
    echo "FAIL: the bench does not build, so no listed miss was run"
    exit 1
  fi
  bench=$build/obj/Vfxdm_tb
fi

# Run each case from the copy, where the bench finds its stream file
still=0
changed=0
for miss in "${misses[@]}"; do
  IFS='|' read -r name plusargs expected <<< "$miss"
  log=$build/$name.log
  (cd "$source_dir" && "$bench" $plusargs +period_ns="$period_ns") > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -n 1)
  first=$(grep -m 1 "BENCH ERROR" "$log" | sed 's/^BENCH ERROR \[cycle [0-9]*\] //')
  if [ "$last" = "BENCH FAIL" ] && [ "$first" = "$expected" ]; then
    still=$((still + 1))
    echo "$name: listed miss, fails as listed ($first)"
  elif [ "$last" = "BENCH PASS" ]; then
    changed=$((changed + 1))
    echo "$name: FAIL, the listed miss now passes; take it off the list and into the bench ($log)"
  else
    changed=$((changed + 1))
    echo "$name: FAIL, the run ended otherwise than listed: last line '$last', first error '$first' ($log)"
  fi
done
echo "$still of ${#misses[@]} listed misses fail as listed"
[ "$changed" -eq 0 ]
