#!/usr/bin/env bash
# Runs every CI check, logs each one, and ends with a count of passes and failures
set -uo pipefail
build=${1:-build}
logs=$build/check/logs
rm -rf "$logs"
mkdir -p "$logs"
results=$logs/results.txt
: >"$results"

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "PASS $name" >>"$results"
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        echo "FAIL $name" >>"$results"
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -n 15 "$logs/$name.log" | sed 's/^/      /'
    fi
}

# Function checks, beside the layout flow
(
    step model make check-model
    step function-slice make check-function-slice BUILD_DIR="$build"
    step function-top make check-function-top BUILD_DIR="$build"
    step xcheck-top make xcheck-top BUILD_DIR="$build"
) >"$logs/function_lane.out" 2>&1 &
function_lane=$!

# Layout flow, slice first since the top needs its views
step slice-to-gds make eco-slice BUILD_DIR="$build"
step floorplan-slice make check-floorplan-slice BUILD_DIR="$build"
step scan-chains-slice make check-scan-slice BUILD_DIR="$build"
step slvt-slice make check-slvt-slice BUILD_DIR="$build"
step early-slice make check-early-slice BUILD_DIR="$build"
step flow-slice make check-flow-slice BUILD_DIR="$build"
step gaps-slice make check-gaps-slice BUILD_DIR="$build"
step equiv-slice make equiv-slice BUILD_DIR="$build"
step scan-shift-slice make scan-slice BUILD_DIR="$build"
step xcheck-slice make xcheck-slice BUILD_DIR="$build"
step views-slice make views-slice BUILD_DIR="$build"
step place-top make place-top BUILD_DIR="$build"
step early-top make check-early-top BUILD_DIR="$build"
step scan-chains-top make check-scan-top BUILD_DIR="$build"
step global-route-top make global-route-top BUILD_DIR="$build"
step route-top make route-top BUILD_DIR="$build"
step gaps-top make check-gaps-top BUILD_DIR="$build"
step equiv-top make equiv-top BUILD_DIR="$build"
step flow-top make check-flow-top BUILD_DIR="$build"
step scan-shift-top make scan-top BUILD_DIR="$build"
step xcheck-top-netlist make xcheck-top-netlist BUILD_DIR="$build"

wait $function_lane
cat "$logs/function_lane.out"

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
