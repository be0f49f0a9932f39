#!/bin/bash
# Scan shift check of one level, from the repository root:
#   scripts/scan_check.sh DESIGN OUT_FOLDER CELL_MODEL_FOLDER NETLIST... -- SIMULATOR COMMAND
# The simulator command has @SOURCES@ for the source list and @TOP@ for the
# bench module. Prints the chains and one result line; exits 1 unless every
# chain shifted as the netlist trace expects.
set -u

design=$1
out=$2
kit=$3
shift 3
netlists=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    netlists+=("$1")
    shift
done
shift
limit=${SCAN_TIMEOUT:-1800}
label="scan $design"

fail() {
    echo "$label: FAIL $*"
    exit 1
}

mkdir -p "$out"
rm -f "$out"/chains.f "$out"/chains.txt "$out"/sim.log
[ ${#netlists[@]} -gt 0 ] || fail "no netlist given"
for netlist in "${netlists[@]}"; do
    [ -s "$netlist" ] || fail "missing netlist $netlist"
done

# Chains from the netlists
start=$SECONDS
scripts/scan_chains.py --top "$design" --plusargs "$out/chains.f" --table "$out/chains.txt" \
    "${netlists[@]}" > "$out/trace.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$out/chains.f" ]; then
    grep -v '^scan trace' "$out/trace.log"
    errors=$(grep '^scan trace.*: FAIL ' "$out/trace.log")
    [ -n "$errors" ] || fail "the netlist trace stopped with status $status: $(tail -n1 "$out/trace.log")"
    echo "$errors" | head -n -1
    last=$(echo "$errors" | tail -n1)
    fail "${last#*: FAIL }"
fi
trace_time=$((SECONDS - start))
flops=$(sed -nE 's/^scan trace .*: PASS [0-9]+ chains, ([0-9]+) scan flops$/\1/p' "$out/trace.log")
grep -v -e '^scan trace' -e '^chain ' "$out/trace.log"

# Sources: the kit's cells in every flavour, the project's own cells and
# SRAMs, the netlists, the bench and the chain table as plusargs
scripts/cell_models.py "$kit" "$out/cells.v" tb/cells/*.sv > "$out/cells.log" 2>&1 || fail "$(tail -n1 "$out/cells.log")"
case $design in
    dmm_tile)
        sources=("$out/cells.v" tb/cells/*.sv "${netlists[@]}")
        ;;
    gorgonea_dmm)
        sources=("$out/cells.v" tb/cells/*.sv tb/models/*.sv "${netlists[@]}" rtl/dmm_pkg.sv)
        ;;
    *)
        fail "no bench for $design"
        ;;
esac
sources+=(tb/scan/scan_shift.sv "tb/scan/${design}_scan_tb.sv")
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing source $file"
done
{ printf '%s\n' "${sources[@]}"; cat "$out/chains.f"; } > "$out/sources.f"

command=()
for word in "$@"; do
    word=${word//@SOURCES@/$out/sources.f}
    command+=("${word//@TOP@/${design}_scan_tb}")
done
[ ${#command[@]} -gt 0 ] || fail "no simulator command given"
command -v "${command[0]}" > /dev/null || fail "the simulator (${command[0]}) is not installed"

# Run
# The log is cut at 20 MB, as in the reset check.
start=$SECONDS
timeout "$limit" "${command[@]}" 2>&1 | head -c 20000000 > "$out/sim.log"
status=${PIPESTATUS[0]}
sim_time=$((SECONDS - start))
[ $status -eq 124 ] && fail "no result within $limit s ($out/sim.log)"
grep '^scan chain' "$out/sim.log"
passed=$(grep -m1 '^SCAN PASS' "$out/sim.log")
if [ $status -eq 0 ] && [ -n "$passed" ] && ! grep -q '^SCAN FAIL' "$out/sim.log"; then
    passed=${passed#SCAN PASS }
    echo "$label: PASS ${passed/chains,/chains, $flops flops,} (trace ${trace_time} s, simulation ${sim_time} s)"
    exit 0
fi
grep '^SCAN FAIL' "$out/sim.log" | head -n 20
reason=$(grep '^SCAN FAIL' "$out/sim.log" | tail -n1)
reason=${reason#SCAN FAIL }
[ -n "$reason" ] || reason="the simulation stopped with status $status before a result: $(grep -m1 -i error "$out/sim.log" || tail -n1 "$out/sim.log")"
fail "$reason ($out/sim.log)"
