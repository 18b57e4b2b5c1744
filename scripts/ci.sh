#!/bin/bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

# Stop at once on a disk that can't hold the run
# A clean run writes about 5 GB under build/. With less room, the compilers and
# the sign-off stop part way with write errors that hide the cause. CI_NEED_GB
# sets the room asked for (10 GB by default). This runs before anything is written.
need_gb=${CI_NEED_GB:-10}
if ! [[ "$need_gb" =~ ^[0-9]+$ ]]; then
    echo "ci: CI_NEED_GB must be a whole number of GB, not '$need_gb'" >&2
    exit 1
fi
need_kb=$((need_gb * 1024 * 1024))
space_dir=.
if [ -e build ]; then
    space_dir=build/
fi
free_kb=$(df -Pk "$space_dir" | awk 'NR == 2 {print $4}')
if ! [[ "$free_kb" =~ ^[0-9]+$ ]]; then
    echo "ci: cannot read the free space under build/" >&2
    exit 1
fi
if [ "$free_kb" -lt "$need_kb" ]; then
    echo "ci: $((free_kb / 1024)) MB free under build/, and a run needs $((need_kb / 1024)) MB" >&2
    exit 1
fi

# Core budget
# Three lanes run side by side within 15 cores: the function checks take 5, the
# flow and the early sign-off 6, and the tests 4, which is what the router and
# equivalence runs of the flow tests ask for. The early sign-off needs 6 to time
# both modes at three corners at once.
function_jobs=5
flow_threads=6

logs=build/ci
done_dir=build/ci/done
mkdir -p "$logs"
rm -rf "$done_dir"
mkdir -p "$done_dir"

# Tests that need the placed design wait for the flow
flow_tests=(tests/test_flow_checks.py tests/test_equiv.py tests/gates tests/scan)
# The scripts of the release 1.2 engineering change stay in the tree, but the
# current layout does not use them, so their tests are not part of CI
eco1_tests=(tests/test_eco_patch.py tests/test_cone_proof.py tests/test_run_misses.py)
other_tests=(tests)
for test in "${flow_tests[@]}" "${eco1_tests[@]}"; do
    other_tests+=("--ignore=$test")
done

unit_scripts=(tests/unit/run_*.sh)
units=()
for script in "${unit_scripts[@]}"; do
    name=$(basename "$script" .sh)
    units+=("unit-${name#run_}")
done

# Steps in the order of the log
order=("${units[@]}" pytest flow scan-shift pytest-flow bench-source signoff-function signoff-early)

# Run one named step, keep its log, and record its status and times
step() {
    local name=$1
    shift
    local start=$SECONDS
    local status=0
    "$@" > "$logs/$name.log" 2>&1 || status=$?
    echo "$status $start $SECONDS" > "$done_dir/$name"
    return 0
}

# Print seconds since the start as minutes and seconds
clock() {
    printf '%d:%02d' $(($1 / 60)) $(($1 % 60))
}

# Wait for a step of another lane to end
wait_for() {
    while [ ! -e "$done_dir/$1" ] && kill -0 "$2" 2> /dev/null; do
        sleep 2
    done
}

# Give each lane a process group of its own, so that an interrupt stops it whole
set -m
lanes=()
trap 'for lane in "${lanes[@]}"; do kill -- -"$lane" 2> /dev/null; done; exit 130' INT TERM HUP

# Apply the bench patch to a copy, then check the locked limits, design
# description, testbench, mutants and coverage
(
    step bench-source make bench-source
    step signoff-function signoff run signoff/fxdm.toml -j "$function_jobs" \
        --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
) &
lanes+=($!)

# Synthesize and place, prove the placed netlist and check the floorplan, then
# hold the constraints and taps to the limits on the placed design
(
    step flow make ci-flow THREADS="$flow_threads"
    step signoff-early signoff run signoff/fxdm.toml -j "$flow_threads" \
        --early build/fxdm/place/3_place.def --out build/signoff/ci-early
) &
flow_lane=$!
lanes+=($flow_lane)

# Run the unit testbenches and the Python tests, then shift a pattern through
# every scan chain of the placed netlist and run the tests on the placed design
(
    export SIM_THREADS=2
    for index in "${!unit_scripts[@]}"; do
        step "${units[index]}" bash "${unit_scripts[index]}"
    done
    step pytest python3 -m pytest -q "${other_tests[@]}"
    wait_for flow "$flow_lane"
    step scan-shift python3 tests/scan/shift_check.py --netlist build/fxdm/place/3_place.v \
        --chains build/fxdm/place/scan_chains.txt --build build/ci/scan_shift
    step pytest-flow python3 -m pytest -q "${flow_tests[@]}"
) &
lanes+=($!)

echo "ci: ${#order[@]} steps in three lanes, logs in $logs"

# Report each step once it and every step before it have ended
passed=0
failed=0
failures=()
for name in "${order[@]}"; do
    while [ ! -e "$done_dir/$name" ]; do
        alive=0
        for lane in "${lanes[@]}"; do
            if kill -0 "$lane" 2> /dev/null; then
                alive=1
            fi
        done
        if [ "$alive" -eq 0 ]; then
            break
        fi
        sleep 2
    done

    echo "=== $name"
    if [ ! -e "$done_dir/$name" ]; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED: its lane stopped without a result"
        continue
    fi
    read -r status start end < "$done_dir/$name" || true
    if ! [[ "${status:-}" =~ ^[0-9]+$ && "${start:-}" =~ ^[0-9]+$ && "${end:-}" =~ ^[0-9]+$ ]]; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED: its result could not be read (is the disk full?)"
        continue
    fi
    timing="in $((end - start)) s, from $(clock "$start") to $(clock "$end")"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "--- $name passed $timing; last lines of $logs/$name.log:"
        tail -n 12 "$logs/$name.log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED (exit $status) $timing; last lines of $logs/$name.log:"
        tail -n 40 "$logs/$name.log"
    fi
done
wait

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: took $(clock "$SECONDS")"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
