#!/usr/bin/env bash
# Client buffer allocation cases
set -euo pipefail
start=$SECONDS

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/cbuf_cases}
seed=${SEED:-1}
mkdir -p "$build"

# Cases that the design is known to miss, by case or by case and name. A miss
# on this list is reported and passes, and a pass on it fails, so that the
# list is kept true.
known_misses=""

echo "run_cbuf_cases: building in $build"
verilator --binary --timing --assert -j 2 --unroll-count 4 \
  -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME \
  --top-module cbuf_cases_tb -Mdir "$build" -o cbuf_cases_tb \
  "$root/tests/unit/cbuf_cases_tb.sv" \
  "$root/rtl/fxdm_cbuf.sv" \
  "$root/rtl/fxdm_cbuf_bank.sv" \
  "$root/rtl/fxdm_clock_gate.sv" \
  "$root/rtl/fxdm_sram_256x34.sv" \
  "$root/sim/asap7_cells.sv" \
  "$root/sim/fakeram7_256x34.sv" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "run_cbuf_cases: FAIL (build)"
  exit 1
}

echo "run_cbuf_cases: running with seed $seed"
status=0
"$build/cbuf_cases_tb" "+seed=$seed" | tee "$build/run.log" || status=1
if ! grep -q "cbuf_cases_tb: DONE" "$build/run.log"; then
  echo "run_cbuf_cases: the testbench stopped before the end"
  status=1
fi
if ! grep -q "^RESULT " "$build/run.log"; then
  echo "run_cbuf_cases: no result was printed"
  status=1
fi

# Judge each result against the list of known misses
while read -r _ case name verdict figure; do
  known=0
  for miss in $known_misses; do
    if [ "$miss" = "$case" ] || [ "$miss" = "$case/$name" ]; then
      known=1
    fi
  done
  if [ "$verdict" = "PASS:" ] && [ "$known" -eq 1 ]; then
    echo "UNEXPECTED PASS $case $name $figure"
    status=1
  elif [ "$verdict" = "PASS:" ]; then
    echo "PASS $case $name $figure"
  elif [ "$known" -eq 1 ]; then
    echo "KNOWN MISS $case $name $figure"
  else
    echo "FAIL $case $name $figure"
    status=1
  fi
done < <(grep "^RESULT " "$build/run.log")

if [ "$status" -eq 0 ]; then
  echo "run_cbuf_cases: PASS in $((SECONDS - start)) s (known misses: ${known_misses:-none})"
else
  echo "run_cbuf_cases: FAIL in $((SECONDS - start)) s"
fi
exit "$status"
