#!/bin/bash
# Stream latency check, one run of the top bench from the repository root:
#   scripts/stream_check.sh RTL_FOLDER OUT_FOLDER TEST -- SIMULATOR COMMAND
# The simulator command has @SOURCES@ for the source list and @TEST@ for the
# bench's test. Prints one result line; exits 1 unless the bench passed and
# counted its triangles.
set -u

rtl=$1
out=$2
test=$3
shift 4
limit=${STREAM_TIMEOUT:-600}
label="stream $test"

fail() {
    echo "$label: FAIL $*"
    exit 1
}

mkdir -p "$out"
log=$out/sim.log

# Sources: package, wrappers, both levels, reference model, memory and cell models, bench
sources=("$rtl"/dmm_pkg.sv "$rtl"/common/*.sv "$rtl"/tile/*.sv "$rtl"/top/*.sv "$rtl"/gorgonea_dmm.sv
         tb/dmm_ref_pkg.sv tb/models/*.sv tb/cells/*.sv tb/gorgonea_dmm_tb.sv)
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing source $file"
done
printf '%s\n' "${sources[@]}" > "$out/sources.f"

command=()
for word in "$@"; do
    word=${word//@SOURCES@/$out/sources.f}
    command+=("${word//@TEST@/$test}")
done
[ ${#command[@]} -gt 0 ] || fail "no simulator command given"
command -v "${command[0]}" > /dev/null || fail "the simulator (${command[0]}) is not installed"

# Run
timeout "$limit" "${command[@]}" > "$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "no result within $limit s ($log)"
counted=$(grep -m1 -E '^stream: [0-9]+ triangles reached tile 7' "$log")
if [ $status -eq 0 ] && [ -n "$counted" ] && [ "$(grep -c '^BENCH PASS' "$log")" -eq 1 ] \
        && ! grep -q -E '^stream: 0 triangles' "$log"; then
    echo "$label: PASS ${counted#stream: }"
    exit 0
fi
reason=$(grep -v -E '^stream: [0-9]+ triangles' "$log" | grep -m1 -E 'stream: ')
[ -n "$reason" ] || reason=$(grep -m1 -E 'ERROR|BENCH FAIL|error' "$log")
[ -n "$reason" ] || reason="the simulation stopped with status $status before a result: $(tail -n1 "$log")"
fail "$reason ($log)"
