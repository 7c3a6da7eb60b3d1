#!/usr/bin/env bash
# Runs every bench run in the four-state simulator, on the files that tests/run_bench.sh listed.
set -euo pipefail
cd "$(dirname "$0")/.."

bench=${BENCH_DIR:-build/bench}
work=$bench/verilator
[ -f "$work/files.f" ] || { echo "run tests/run_bench.sh first, it writes $work/files.f" >&2; exit 1; }
mkdir -p "$bench/poppy"
failed=0
index=0
while IFS= read -r plusargs; do
    log=$bench/poppy/run$index.log
    seed=$(grep -oE '\+seed=[0-9]+' <<< "$plusargs" | cut -d= -f2 || true)
    # shellcheck disable=SC2086
    poppy sim -f "$work/files.f" --top rumilly_pta_tb --timescale 1ns/1ps --threads 4 --seed "${seed:-1}" \
        $plusargs "+period_ns=$(cat "$work/period_ns")" > "$log" 2>&1 || true
    if [ "$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        echo "pass  $plusargs"
    else
        echo "FAIL  $plusargs  ($log)"
        failed=$((failed + 1))
    fi
    index=$((index + 1))
done < "$work/runs.txt"
[ "$failed" -eq 0 ]
