#!/bin/bash
# Runs every run of the testbench at several clk periods, pclk staying near 100 MHz, on the sources of one design.json.
# Usage: bench_periods.sh DESIGN_JSON OUT "PERIODS" CELL_MODELS [KEY], with the simulation command in BENCH_SIM.
# A failing run whose row "KEY:period=P/test=T" stands in signoff/pending is reported as open; any other failure fails
# the script. KEY is bench_periods unless given.
set -u
design=$1
out=$2
periods=$3
cells=$4
key=${5:-bench_periods}
mkdir -p "$out"

read -r -a files < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
read -r -a bench < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
read -r -a tests < <(python3 -c 'import json, sys; print(" ".join(a.split("=", 1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
include=$(dirname "${bench[-1]}")

passed=0
open_runs=0
failed=0
for period in $periods; do
    for test in "${tests[@]}"; do
        log=$out/${period}_$test.log
        $BENCH_SIM -I "$include" "$cells" "${bench[@]:0:${#bench[@]}-1}" "${files[@]}" "${bench[-1]}" \
            +test="$test" +period_ns="$period" > "$log" 2>&1
        if [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
            passed=$((passed + 1))
            echo "PASS  $period ns  $test"
        elif grep -q "^$key:period=$period/test=$test " signoff/pending; then
            open_runs=$((open_runs + 1))
            echo "OPEN  $period ns  $test, listed in signoff/pending: $(grep -m 1 -E 'MISMATCH|CHECK FAILED|WATCHDOG' "$log")"
        else
            failed=$((failed + 1))
            echo "FAIL  $period ns  $test: $(grep -m 1 -E 'MISMATCH|CHECK FAILED|WATCHDOG|error' "$log")"
        fi
    done
done
echo "$passed passed, $open_runs open, $failed failed"
[ $failed -eq 0 ]
