#!/bin/bash
# Runs a check on a deliberate bad input: scripts/expect_failure.sh NAME PATTERN -- COMMAND
# The fault is caught when the command fails with a line matching PATTERN.
set -u

name=$1
pattern=$2
shift 3
log=$(mktemp)
"$@" > "$log" 2>&1
status=$?
line=$(grep -E -- "$pattern" "$log" | tail -n1)
rm -f "$log"
if [ $status -ne 0 ] && [ -n "$line" ]; then
    echo "fault $name: caught, $line"
    exit 0
fi
if [ $status -eq 0 ]; then
    echo "fault $name: FAIL the check passed on its bad input"
else
    echo "fault $name: FAIL the check failed for another reason (status $status, no line matching '$pattern')"
fi
exit 1
