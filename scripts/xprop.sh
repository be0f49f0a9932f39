#!/bin/bash
# Four-state reset check of one level, from the repository root:
#   scripts/xprop.sh DESIGN PACKAGE RTL_FOLDER OUT_FOLDER -- SIMULATOR COMMAND
# The simulator command has @SOURCES@ for the source list and @TOP@ for the
# bench module. Prints one result line; exits 1 unless the bench passed.
set -u

design=$1
package=$2
rtl=$3
out=$4
shift 5
limit=${XPROP_TIMEOUT:-900}
lanes=$(sed -nE 's/.*LANES_PER_TILE *= *([0-9]+).*/\1/p' "$package")
label="xprop $design (LANES_PER_TILE=${lanes:-?})"

fail() {
    echo "$label: FAIL $*"
    exit 1
}

mkdir -p "$out"
log=$out/sim.log
bench=tests/xprop/${design}_xprop_tb.sv

# Sources: package, wrappers, level, simulation models of the kit's cells
case $design in
    dmm_tile)
        sources=("$package" "$rtl"/tile/*.sv "$bench")
        ;;
    gorgonea_dmm)
        sources=("$package" "$rtl"/common/*.sv "$rtl"/tile/*.sv "$rtl"/top/*.sv "$rtl"/gorgonea_dmm.sv
                 tb/models/*.sv tb/cells/*.sv "$bench")
        ;;
    *)
        fail "no bench for $design"
        ;;
esac
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing source $file"
done
printf '%s\n' "${sources[@]}" > "$out/sources.f"

command=()
for word in "$@"; do
    word=${word//@SOURCES@/$out/sources.f}
    command+=("${word//@TOP@/${design}_xprop_tb}")
done
[ ${#command[@]} -gt 0 ] || fail "no simulator command given"
command -v "${command[0]}" > /dev/null || fail "the simulator (${command[0]}) is not installed"

# Run
# The log is cut at 20 MB: one stuck run once printed 58 GB and filled the disk.
timeout "$limit" "${command[@]}" 2>&1 | head -c 20000000 > "$log"
status=${PIPESTATUS[0]}
[ $status -eq 124 ] && fail "no result within $limit s ($log)"
passed=$(grep -m1 '^XPROP PASS' "$log")
if [ $status -eq 0 ] && [ -n "$passed" ]; then
    echo "$label: PASS ${passed#*: }"
    exit 0
fi
reason=$(grep -m1 '^XPROP FAIL' "$log")
reason=${reason#*: }
[ -n "$reason" ] || reason="the simulation stopped with status $status before a result: $(grep -m1 -i error "$log" || tail -n1 "$log")"
fail "$reason ($log)"
