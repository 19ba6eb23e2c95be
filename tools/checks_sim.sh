#!/bin/sh
simulator=$1
top=$2
log=$3
shift 3
threads=${CHECK_THREADS:-4}
mkdir -p "$(dirname "$log")"
$simulator sim --top "$top" -nospecify --threads "$threads" --build-threads "$threads" --timescale 1ns/1ps \
    "$@" > "$log" 2>&1
status=$?

# items as the bench printed them; a run passes only with code 0 and a last count without failures
grep -E '^(pass|FAIL|note|FIGURE)[: ]' "$log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
if [ $status -ne 0 ] || ! echo "$summary" | grep -qE '^[1-9][0-9]* passed, 0 failed$'; then
    [ -n "$summary" ] || echo "FAIL: the simulation ended with code $status and no count, see $log"
    echo "${summary:-0 passed, 1 failed}"
    exit 1
fi
echo "$summary"
