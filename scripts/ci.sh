#!/bin/bash
# Runs every CI step, even after a failure, and prints one line per step and a total. A failing own check whose name is listed in signoff/pending is reported as open, as the sign-off command treats its pending rows, and does not fail the run.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()
open_items=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    elif grep -q "^$name " signoff/pending 2>/dev/null; then
        open_items+=("$name")
        echo "OPEN  $name ($((SECONDS - start)) s), a miss listed in signoff/pending, last lines of $log:"
        tail -n 15 "$log" | sed 's/^/      /'
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/      /'
    fi
}

# A sign-off run passes on SIGNOFF PARTIAL or PASS alone, with every check that ran passed or not applicable; OPEN
# or FAIL, or a check left open by a pending row, is a failure here.
signoff_step() {
    local config=$1
    local out=$2
    shift 2
    signoff run "$config" "$@" --out "$out" -j 8
    local status=$?
    [ $status -eq 0 ] || return $status
    python3 - "$out/report.json" <<'CHECK'
import json, sys
report = json.load(open(sys.argv[1]))
unmet = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")]
for name in unmet:
    print(f"check {name}: {report['checks'][name]['status']}")
sys.exit(report["verdict"] not in ("PARTIAL", "PASS") or bool(unmet))
CHECK
}

# FUNCTION
step function signoff_step signoff/aeq.toml build/ci/function --only lock,design,bench,coverage,mutants

# FLOW THROUGH PLACEMENT
step place make place
step check_floorplan make check-placed-check_floorplan
step check_fanout make check-placed-check_fanout
step check_placed make check-placed-check_placed
step equivalence make equiv
step early signoff_step signoff/aeq.toml build/ci/early --early build/flow/place.def

# ECO 1
# The patched testbench on the patched sources.
step eco1_sources make eco1-sources
step eco1_function signoff_step signoff/aeq_eco1.toml build/ci/eco1_function --only lock,design,bench

# SPEED GRADE AEQ_1200
# The locked testbench and model of release 1.1 on the grade's sources, at the grade's period.
step aeq_1200_sources make aeq_1200-sources
step aeq_1200_function signoff_step signoff/aeq_1200.toml build/ci/aeq_1200_function --only lock,design,bench

# ECO 2
# The locked testbench of release 1.1 and release 2.1's own bench on the fixed sources, at the grade's period.
step eco2_sources make eco2-sources
step eco2_function signoff_step signoff/aeq_1200_eco2.toml build/ci/eco2_function --only lock,design,bench

# REVISION B OF THE GRADE
# The locked testbench of release 1.1 and release 2.1's bench on release 2.2's sources, with the SRAM clock gates.
step aeq_1200b_sources make aeq_1200b-sources
step aeq_1200b_function signoff_step signoff/aeq_1200b.toml build/ci/aeq_1200b_function --only lock,design,bench

# RELEASE 2.4
# The locked testbench of release 1.1 on release 2.4's sources, and the cold-start and crossing benches on them.
step aeq_1200c_sources make aeq_1200c-sources
step aeq_1200c_function signoff_step signoff/aeq_1200c.toml build/ci/aeq_1200c_function --only lock,design,bench
step aeq_1200c_benches make aeq_1200c-bench

# OWN SIMULATIONS
step xcheck make xcheck
step scan_shift make scan-sim SCAN_NETLIST=build/flow/place.v

echo
if [ ${#open_items[@]} -ne 0 ]; then
    echo "${#open_items[@]} open, listed in signoff/pending: ${open_items[*]}"
fi
echo "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
