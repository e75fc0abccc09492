#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

# Run one step into its log, and count it
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "ci: $name"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        tail -n 30 "$log_dir/$name.log"
        echo "ci: $name FAILED in $((SECONDS - started)) s (log $log_dir/$name.log)"
    fi
}


step constraints make constraints
step signoff-function signoff run signoff/schedar_hje.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

step place make ci-place
step equivalence make equivalence EQ_NETLIST=build/layout/2_place.v EQ_NAME=layout EQ_REMOVE_PORTS=scan_out EQ_CONSTANTS=scan_en=0
step signoff-early signoff run signoff/schedar_hje.toml --early build/layout/2_place.def --out build/signoff/ci-early
step scan-shift make scan-sim SCAN_NETLIST=build/layout/2_place.v
step reset-x make xcheck
step crossing make crossing-sim
step bad-cases make check-floorplan-bad clock-report-bad slvt-share-bad xcheck-bad scan-sim-bad handoff-lef-bad gate-copies-bad \
    spares-list-bad SCAN_NETLIST=build/layout/2_place.v

# The 1.1 GHz grade: its function where its RTL differs from the project's, its flow through placement with the
# floorplan check, its early sign-off, which compares the lock too, and its bad cases

grade_function() {
    make grade-1g1-src || return 1
    if diff -rq rtl build/1g1/src/rtl; then
        echo "grade-function: the grade's RTL equals the project's, whose design, bench, coverage and mutants ran above"
    else
        signoff run signoff/schedar_hje_1g1.toml --only design,bench,coverage,mutants --out build/signoff/ci-1g1
    fi
}
step grade-function grade_function

step grade-place make grade-1g1-ci-place
step grade-early signoff run signoff/schedar_hje_1g1.toml --early build/1g1/layout/2_place.def --out build/signoff/ci-1g1-early
step grade-bad-cases make grade-1g1-check-floorplan-outline-bad grade-1g1-grade-views-check-bad

# The 2:1 derivative: its function where its RTL differs from the project's, its flow through placement with the
# floorplan check, its early sign-off, which compares the lock too, and the bad case of its held aspect ratio

derivative_function() {
    make grade-2to1-src || return 1
    if diff -rq rtl build/2to1/src/rtl; then
        echo "derivative-function: the derivative's RTL equals the project's, whose design, bench, coverage and mutants ran above"
    else
        signoff run signoff/schedar_hje_2to1.toml --only design,bench,coverage,mutants --out build/signoff/ci-2to1
    fi
}
step derivative-function derivative_function

step derivative-place make grade-2to1-ci-place
step derivative-early signoff run signoff/schedar_hje_2to1.toml --early build/2to1/layout/2_place.def --out build/signoff/ci-2to1-early
step derivative-bad-cases make grade-2to1-check-floorplan-aspect-bad

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
