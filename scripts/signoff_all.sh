#!/bin/bash
# Rebuilds every level from an empty build folder to GDS, runs the sign-off
# command on each level and then the project's own checks. Every step runs
# even when an earlier one fails; the summary lists the failures, which are
# the next work. Prints 'signoff-all: N passed, M failed'.
set -u
cd "$(dirname "$0")/.."

log_dir=build/signoff_all
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED ($((SECONDS - start)) s); last lines of $log_dir/$name.log:"
        tail -n 20 "$log_dir/$name.log"
    fi
    grep -E '^SIGNOFF' "$log_dir/$name.log" | tail -n 1
}

# Clean build
make clean
rm -rf build/signoff build/checks
mkdir -p "$log_dir"

# Layout of every level to GDS
# Both levels are built as released in 1.1, the top with its supply trim on
# the 1.0 layout. The release 1.2 recovery on each gives the final layouts.
step tile make tile tile-timing
step top make top-eco top-gds top-views
step top_trim make top-trim trim-gds trim-views
step tile_recover make tile-recover
step top_recover make top-recover

# Sign-off, one level at a time, the tile first
# With RECORD=1 each run also writes its figures into runs/signoff.csv, and
# with RELEASE=1 it judges the release bars, where nothing may be open. A
# release compares its figures with the committed record, so the two are
# never asked of one run.
if [ "${RECORD:-0}" = 1 ] && [ "${RELEASE:-0}" = 1 ]; then
    echo "signoff-all: RECORD=1 and RELEASE=1 exclude each other; record first, commit runs/signoff.csv, then release"
    exit 2
fi
options=()
if [ "${RECORD:-0}" = 1 ]; then
    options+=(--record)
fi
if [ "${RELEASE:-0}" = 1 ]; then
    options+=(--release)
fi
step signoff_tile signoff run signoff/dmm_tile_recover.toml "${options[@]}" --out build/signoff/dmm_tile_recover
step signoff_top signoff run signoff/gorgonea_dmm_recover.toml -j 8 "${options[@]}" --out build/signoff/gorgonea_dmm_recover

# Own checks
step flow_gate_tile python3 scripts/flow_gate.py dmm_tile eco
step flow_gate_top python3 scripts/flow_gate.py gorgonea_dmm eco
step floorplan make check-floorplan
step outline make check-outline
step outline_release_1_0 make fault-outline-1.0
step checks make checks
step check_faults make check-faults
step flat_timing make flat-timing
step scan_shift make check-scan
step equivalence make check-equivalence
step equivalence_fault make fault-equivalence

echo
echo "failed steps: ${failures[*]:-none}"
echo "signoff-all: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
