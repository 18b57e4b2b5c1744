#!/bin/bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one named step and keep its log
step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
        tail -n 40 "build/ci/$name.log"
    fi
}

# Check the locked limits, design description and testbench
step signoff-function signoff run signoff/fxdm.toml -j 8 --only lock,design,bench,mutants --out build/signoff/ci-function

# Run the unit testbenches
for script in tests/unit/run_*.sh; do
    step "unit-$(basename "$script" .sh | sed 's/^run_//')" bash "$script"
done

# Run the Python tests
step pytest python3 -m pytest -q tests

# Synthesize and place, then prove the placed netlist and check the floorplan
step flow make ci-flow

# Shift a pattern through every scan chain of the placed netlist
step scan-shift python3 tests/scan/shift_check.py --netlist build/fxdm/place/3_place.v --chains build/fxdm/place/scan_chains.txt --build build/ci/scan_shift

# Hold the constraints and taps to the limits on the placed design
step signoff-early signoff run signoff/fxdm.toml -j 8 --early build/fxdm/place/3_place.def --out build/signoff/ci-early

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
