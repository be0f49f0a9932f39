#!/bin/bash
# Proofs that the surviving mutants are equivalent, each beside a bad input
# that must not pass: the fp32 carry stuck at 1 (a counterexample), and the
# result unit without its overflow assumption (the induction step fails).
# Prints one line a proof and exits 1 on any other end.
set -u
here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../rtl
work=${1:-$here/../../build/model/mutants}
rm -rf "$work"
python3 "$here/copies.py" "$rtl" "$work" || exit 1

status=0
prove() {
    local folder=$1 sby=$2 task=$3 expected=$4
    local dir=$work/$folder
    cp "$here/$sby.sby" "$here"/${sby}_*.sv "$dir/"
    cp "$rtl/dmm_pkg.sv" "$rtl/tile/dmm_bary_divider.sv" "$dir/"
    (cd "$dir" && timeout 600 sby -f "$sby.sby" $task > "sby_${task:-prove}.log" 2>&1)
    local result
    result=$(grep -ho 'DONE (\(PASS\|FAIL\|UNKNOWN\|ERROR\)' "$dir"/${sby}*/status "$dir"/sby_*.log 2>/dev/null | tail -1 | cut -d'(' -f2)
    [ -n "$result" ] || result="NO ANSWER"
    if [ "$result" = "$expected" ]; then
        echo "mutant proof $folder ${task:-prove}: $result as expected"
    else
        echo "mutant proof $folder ${task:-prove}: $result, expected $expected ($dir)"
        status=1
    fi
}

prove fp32_sub fp32_sub induction PASS
prove fp32_sub fp32_sub pdr PASS
prove fp32_sub_bad fp32_sub induction FAIL
prove result_unit result_unit "" PASS
prove result_unit_free result_unit "" UNKNOWN
exit $status
