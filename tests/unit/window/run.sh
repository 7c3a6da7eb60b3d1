#!/usr/bin/env bash
# Unit run of control's coincidence window and start check, in Verilator at one core period
set -uo pipefail
cd "$(dirname "$0")/../../.."

# UNIT_RTL is a folder of the RTL (a release's patched copy), UNIT_PERIOD_PS the core period
rtl=${UNIT_RTL:-}
period=${UNIT_PERIOD_PS:-}
work=${UNIT_WORK:-build/unit/window}
[ -n "$rtl" ] && [[ "$period" =~ ^[0-9]+(\.[0-9]+)?$ ]] \
    || { echo "window: UNIT_RTL and UNIT_PERIOD_PS (in ps) must be set" >&2; exit 2; }
mkdir -p "$work" || exit 2

files="$work/files.f"
{
    ls tb/cells/*.sv
    for module in rumilly_sync rumilly_clock_gate rumilly_acq_ctrl; do
        echo "$rtl/$module.sv"
    done
    echo tests/unit/window/window_tb.sv
} > "$files"
while read -r file; do
    [ -f "$file" ] || { echo "window: missing source $file" >&2; exit 2; }
done < "$files"

rm -rf "$work/verilator"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module window_tb \
    -f "$files" -Mdir "$work/verilator" -o window_tb > "$work/verilator.log" 2>&1 \
    || { echo "window: verilator build failed, see $work/verilator.log" >&2; exit 2; }

log="$work/window_$period.log"
timeout 300 "$work/verilator/window_tb" "+period_ps=$period" > "$log" 2>&1
cat "$log"
if grep -q "^UNIT PASS window" "$log"; then
    exit 0
elif grep -q "^UNIT FAIL window" "$log"; then
    exit 1
fi
echo "window: the bench ended without a result, see $log" >&2
exit 2
