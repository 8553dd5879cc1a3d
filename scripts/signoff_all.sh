#!/usr/bin/env bash
# make signoff: both levels to GDS, the sign-off command on each, then the project's own checks
set -uo pipefail
build=${1:-build}
shift || true
record=${SIGNOFF_RECORD:-0}
cores=${SIGNOFF_CORES:-6}
# The slice's sign-off runs beside the top's flow, on cores of its own.
slice_cores=${SIGNOFF_SLICE_CORES:-4}
python=${PYTHON:-python3}
out=$build/signoff_all
logs=$out/logs
# Each level's run goes where the top's levels check looks for the slice's: build/signoff.
runs=$build/signoff
rm -rf "$out"
mkdir -p "$logs"
results=$logs/results.txt
: >"$results"

step() {
    local level=$1 name=$2
    shift 2
    local start=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "$level PASS $name" >>"$results"
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        echo "$level FAIL $name" >>"$results"
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -n 15 "$logs/$name.log" | sed 's/^/      /'
    fi
}

# Sign-off of one level, whole, in its own output folder
# Only SIGNOFF PASS counts: OPEN (misses on the pending list) and PARTIAL fail here.
signoff_level() {
    local level=$1 level_cores=${2:-$cores}
    local arguments=(run "signoff/$level.toml" -j "$level_cores" --out "$runs/$level" -D "build=$build")
    [ "$record" = 1 ] && arguments+=(--record)
    signoff "${arguments[@]}" | tee "$out/$level.verdict"
    tail -n 1 "$out/$level.verdict" | grep -q "^SIGNOFF PASS"
}

signoff_verdict() {
    tail -n 1 "$out/$1.verdict" 2>/dev/null
}

# Layouts and sign-off
# The slice comes first, since the top reads its views and GDS. Its sign-off then runs
# while the top is built, and the top's sign-off starts once both have ended, since a
# whole top run takes most of the machine's memory.
step eru_slice slice-to-gds make eco-slice views-slice BUILD_DIR="$build"
step eru_slice signoff-eru_slice signoff_level eru_slice "$slice_cores" >"$logs/slice_lane.out" 2>&1 &
slice_lane=$!
step eru_top top-to-gds make route-top BUILD_DIR="$build"
wait $slice_lane
cat "$logs/slice_lane.out"
step eru_top signoff-eru_top signoff_level eru_top

# Project checks of the slice
step eru_slice floorplan-slice make check-floorplan-slice BUILD_DIR="$build"
step eru_slice scan-chains-slice make check-scan-slice BUILD_DIR="$build"
step eru_slice gaps-slice make check-gaps-slice BUILD_DIR="$build"
step eru_slice slvt-slice "$python" scripts/check_slvt.py "$build/eru_slice/6_final/6_final.def"
step eru_slice scan-shift-slice make scan-slice BUILD_DIR="$build"
step eru_slice xcheck-slice make xcheck-slice BUILD_DIR="$build"
step eru_slice xcheck-slice-rtl make xcheck-slice-rtl BUILD_DIR="$build"

# Project checks of the top
# Without the pending list: a miss that stands there still fails here.
step eru_top floorplan-top "$python" scripts/check_floorplan_top.py "$build/eru_top/3_place/3_place.def" \
    --slice-lef "$build/eru_slice/views/eru_slice.lef"
step eru_top scan-chains-top make check-scan-top BUILD_DIR="$build"
step eru_top gaps-top make check-gaps-top BUILD_DIR="$build"
step eru_top slvt-top "$python" scripts/check_slvt.py "$build/eru_top/6_final/6_final.def"
step eru_top scan-shift-top make scan-top BUILD_DIR="$build"
step eru_top xcheck-top make xcheck-top BUILD_DIR="$build"
step eru_top xcheck-top-netlist make xcheck-top-netlist BUILD_DIR="$build"
step eru_top port-clocks make handoff-clocks BUILD_DIR="$build"
step eru_top flat-timing make flat-timing BUILD_DIR="$build" FLAT_TOP_DB="$build/eru_top/6_final/6_final.odb" \
    FLAT_TOP_PARASITICS="$(ls "$build"/eru_top/6_final/6_final.spef "$runs"/eru_top/*SS*.spef 2>/dev/null | head -n 1)" \
    FLAT_TOP_CLOCK=propagated
step eru_top flat-segments "$python" scripts/check_flat.py "$build/flat/flat.checks"
step eru_top ir-split "$python" scripts/ir_split.py "$runs/eru_slice/report.json" "$runs/eru_top/report.json"

# One line a level
echo
for level in eru_slice eru_top; do
    verdict=$(signoff_verdict "$level")
    passed=$(grep -c "^$level PASS" "$results")
    failed=$(grep -c "^$level FAIL" "$results")
    echo "$level: ${verdict:-no verdict}; steps $passed passed, $failed failed"
done
! grep -q " FAIL " "$results"
