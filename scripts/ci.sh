#!/bin/bash
# Continuous-integration steps, from the repository root: sign-off's function
# and early checks at both levels, the flow of both levels at full size
# through detailed routing and the ECO, the top's supply trim, the tile's
# power recovery, and the project's own checks. Prints
# 'ci: N passed, M failed'.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed ($((SECONDS - start)) s)"
        grep -E '^(PASS|FAIL|SIGNOFF|flow gate|figures|flat|scan|equivalence|fault)' "build/ci/$name.log" | tail -n 12
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED ($((SECONDS - start)) s); last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log"
    fi
}

# Tools
for tool in signoff make python3 verilator yosys openroad klayout; do
    command -v "$tool" > /dev/null || { echo "ci: missing tool $tool"; echo "ci: 0 passed, 1 failed"; exit 1; }
done

# Result of a command that ran in the background, from its log and exit code
replay() {
    cat "build/ci/$1.out"
    return "$(cat "build/ci/$1.rc" 2> /dev/null || echo 1)"
}

# Sources, benches, coverage and mutants, one level after the other beside
# the layout flow, which they share no file with
step lock signoff lock
(
    signoff run signoff/dmm_tile.toml --only lock,design,bench,coverage,mutants \
        --out build/ci/signoff_tile_function > build/ci/tile_function.out 2>&1
    echo $? > build/ci/tile_function.rc
    signoff run signoff/gorgonea_dmm_trim.toml --only lock,design,bench,coverage,mutants \
        --out build/ci/signoff_top_function > build/ci/top_function.out 2>&1
    echo $? > build/ci/top_function.rc
) &
function_checks=$!

# Tile: synthesis to detailed routing and the ECO on the routed database
step tile_flow make tile-eco tile-timing
step tile_flow_gate python3 scripts/flow_gate.py dmm_tile eco
step tile_early signoff run signoff/dmm_tile.toml --early build/dmm_tile/place.def --out build/ci/signoff_tile_early

# Top: synthesis to detailed routing and the ECO on the routed database
step top_flow make top-eco
step top_flow_gate python3 scripts/flow_gate.py gorgonea_dmm eco
step top_early signoff run signoff/gorgonea_dmm.toml --early build/gorgonea_dmm/place.def --out build/ci/signoff_top_early

# Release 1.1 supply trim on the top's ECO database, and the GDS and views
# of the tile, the 1.0 top and the trimmed top
step top_trim make top-trim trim-views trim-gds tile-gds top-gds top-views

# Release 1.2 power recovery of the tile, with its views and GDS. The top's
# recovery is left to make signoff, since its partial sign-off run and
# recovery would take CI well past its time; the own checks below read the
# recovered tile and the 1.1 top after its supply trim.
step tile_recover make tile-recover
wait "$function_checks"
step tile_function replay tile_function
step top_function replay top_function

# Own checks, and each on its deliberate bad input
step floorplan_check make check-floorplan
step outline_check make check-outline RTOP=build/gorgonea_dmm_trim
step outline_release_1_0 make fault-outline-1.0
step own_checks make checks RTOP=build/gorgonea_dmm_trim
step own_check_faults make check-faults RTOP=build/gorgonea_dmm_trim
step flow_gate_fault bash -c '! python3 scripts/flow_gate.py case place --build tests/cases/flow_gate'

# Flat timing of the routed top with its eight routed tiles
step flat_timing make flat-timing RTOP=build/gorgonea_dmm_trim

# The flow's last netlist of each level against its RTL, and on bad copies
step equivalence make check-equivalence RTOP=build/gorgonea_dmm_trim
step equivalence_fault make fault-equivalence RTOP=build/gorgonea_dmm_trim

echo
echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
