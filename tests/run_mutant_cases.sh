#!/usr/bin/env bash
# Runs the bench on a patched copy of rtl/ for each case in tests/cases/mutants; exits 1 on a surprise.
set -euo pipefail
cd "$(dirname "$0")/.."

work=${BENCH_DIR:-build/bench}/mutants
surprises=0
for case_file in tests/cases/mutants/*.patch; do
    name=$(basename "$case_file" .patch)
    expect=$(sed -n 's/^expect: *//p' "$case_file")
    runs=$(sed -n 's/^runs: *//p' "$case_file")
    checks=$(sed -n 's/^rtl checks: *//p' "$case_file")
    copy=$work/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/"
    patch -s -p1 -d "$copy" < "$case_file"

    # A build that breaks is no catch, so the verdict comes from the summary line alone.
    BENCH_DIR=$copy/bench BENCH_RTL=$copy/rtl BENCH_ONLY="$runs" BENCH_RTL_CHECKS=$([ "$checks" = on ] && echo 1 || echo 0) \
        tests/run_bench.sh > "$copy/bench.log" 2>&1 || true
    summary=$(grep -E '^bench: [0-9]+ runs, [0-9]+ failed' "$copy/bench.log" || true)
    if [ -z "$summary" ]; then
        echo "ERROR $name: the bench did not run ($copy/bench.log)"
        surprises=$((surprises + 1))
        continue
    fi
    failed=$(sed -E 's/^bench: [0-9]+ runs, ([0-9]+) failed.*/\1/' <<< "$summary")
    verdict=pass
    [ "$failed" -eq 0 ] || verdict=fail
    caught_by=$(grep -E '^FAIL' "$copy/bench.log" | sed -E 's/.*s  (\+.*[^ ]) +\(.*/\1/' | paste -sd, - || true)
    if [ "$verdict" = "$expect" ]; then
        echo "as expected  $name: bench run $verdict${caught_by:+, failing $caught_by}"
    else
        echo "SURPRISE     $name: bench run $verdict, the case expects $expect${caught_by:+, failing $caught_by}"
        surprises=$((surprises + 1))
    fi
done
[ "$surprises" -eq 0 ]
