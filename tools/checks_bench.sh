#!/bin/sh
simulator=$1
tops=$(echo "$2" | sed 's/^/--top /; s/,/ --top /g')
log=$3
shift 3
threads=${CHECK_THREADS:-4}
mkdir -p "$(dirname "$log")"

# Every file is taken at a precision of 1 ps, so the dump's time steps do not depend on the cell models.
$simulator sim $tops -nospecify --threads "$threads" --build-threads "$threads" --timescale-override 1ns/1ps \
    "$@" > "$log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -qx 'BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    echo "FAIL: the testbench run ended with code $status, see $log"
    echo "0 passed, 1 failed"
    exit 1
fi
