#!/usr/bin/env bash
# Unit runs of lane capture, acquisition control and the AXI registers, in Verilator and in the
# four-state simulator whose command SIMULATOR gives (it takes -f FILES --top TOP +PLUSARGS)
set -euo pipefail
cd "$(dirname "$0")/../../.."

# UNIT_DESIGN, UNIT_TB and UNIT_WORK name another design description, bench and build folder, such
# as a revision's patched copy
work=${UNIT_WORK:-build/unit/ctrl}
design=${UNIT_DESIGN:-design.json}
bench=${UNIT_TB:-tests/unit/ctrl/ctrl_tb.sv}
tests=(map pilot phases align record restart errors interrupt)
mkdir -p "$work"

files="$work/files.f"
{
    ls macros/*.sv tb/cells/*.sv
    python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design"
    echo "$bench"
} > "$files"
while read -r file; do
    [ -f "$file" ] || { echo "missing source $file" >&2; exit 1; }
done < "$files"

failed=0

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module ctrl_tb \
    -f "$files" -Mdir "$work/verilator" -o ctrl_tb > "$work/verilator.log" 2>&1 \
    || { echo "verilator build failed, see $work/verilator.log" >&2; exit 1; }
for test in "${tests[@]}"; do
    log="$work/verilator_$test.log"
    "$work/verilator/ctrl_tb" "+test=$test" > "$log" 2>&1 || true
    if grep -q "^UNIT PASS $test" "$log"; then
        echo "verilator $test: pass"
    else
        echo "verilator $test: FAIL, see $log"
        failed=1
    fi
done

if [ -z "${SIMULATOR:-}" ]; then
    echo "four-state runs: FAIL, SIMULATOR is not set"
    failed=1
else
    for test in "${tests[@]}"; do
        log="$work/four_state_$test.log"
        $SIMULATOR -f "$files" --top ctrl_tb "+test=$test" > "$log" 2>&1 || true
        if grep -q "^UNIT PASS $test" "$log"; then
            echo "four-state $test: pass"
        else
            echo "four-state $test: FAIL, see $log"
            failed=1
        fi
    done
fi

exit $failed
