#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs every bench run; exits 1 if one fails.
set -euo pipefail
cd "$(dirname "$0")/.."

# BENCH_DIR moves the build; BENCH_RTL runs the bench on a patched copy of rtl/; BENCH_DESIGN and
# BENCH_TB name another design description and testbench folder, such as a revision's patched copy
design=${BENCH_DESIGN:-design.json}
tb_dir=${BENCH_TB:-tb}
work=${BENCH_DIR:-build/bench}/verilator
jobs=4
mkdir -p "$work/cells" "$work/logs"

# runs and clock period, from design.json when it names them
default_runs=(
    "+test=workload"
    "+test=align +seed=1"
    "+test=align +seed=2"
    "+test=lanestop +seed=3"
    "+test=phases +seed=4"
    "+test=pilot +seed=5"
    "+test=registers +seed=6"
    "+test=errors +seed=7"
    "+test=core_reset +seed=8"
    "+test=axi_reset +seed=9"
    "+test=random_reset +seed=10 +verilator+rand+reset+2 +verilator+seed+10"
)
runs=()
period_ns=0.94118
rtl_files=()
if [ -f "$design" ]; then
    mapfile -t runs < <(python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")
    period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
    mapfile -t rtl_files < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design")
elif [ -n "${BENCH_DESIGN:-}" ]; then
    echo "no design description $design" >&2
    exit 1
fi
[ ${#runs[@]} -gt 0 ] || runs=("${default_runs[@]}")
if [ -n "${BENCH_ONLY:-}" ]; then
    mapfile -t runs < <(printf '%s\n' "${runs[@]}" | grep -E -- "$BENCH_ONLY")
fi
[ ${#rtl_files[@]} -gt 0 ] || rtl_files=(rtl/*.sv)
if [ -n "${BENCH_RTL:-}" ]; then
    rtl_files=("${rtl_files[@]/#rtl\//$BENCH_RTL/}")
fi

# Kit cells that the RTL instantiates: the kit's combinational models renamed to the LVT flavour,
# and a latch model of the clock gate, whose kit model needs the timing checks' delayed pins.
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
cells="$work/cells/kit_cells.sv"
: > "$cells"
for cell in $(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_L\b' "${rtl_files[@]}" | sort -u); do
    base=${cell%_ASAP7_75t_L}
    case "$base" in
    ICG*)
        cat >> "$cells" <<EOF
module ${cell} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
    logic enable_latch;
    always_latch
        if (!CLK)
            enable_latch = ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
EOF
        ;;
    *)
        model=$(awk -v name="${base}_ASAP7_75t_R" '$1 == "module" && $2 == name {print FILENAME; exit}' \
            "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
        if [ -z "$model" ]; then
            echo "no kit model for $cell" >&2
            exit 1
        fi
        awk -v name="${base}_ASAP7_75t_R" '$1 == "module" && $2 == name {keep = 1} keep {print} keep && /^endmodule/ {keep = 0}' \
            "$model" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_L/" >> "$cells"
        ;;
    esac
done

printf '%s\n' "${runs[@]}" > "$work/runs.txt"
echo "$period_ns" > "$work/period_ns"
# The RTL checks are bound here only, since the sign-off command runs the bench on netlists and
# mutated designs without internal names. BENCH_RTL_CHECKS=0 leaves them out as it does.
define=()
checks=()
if [ "${BENCH_RTL_CHECKS:-1}" != 0 ]; then
    define=("+define+RUMILLY_RTL_CHECKS")
    checks=("$tb_dir/rumilly_rtl_checks.sv")
fi
printf '%s\n' "${define[@]}" "$cells" "${rtl_files[@]}" macros/*.sv "${checks[@]}" \
    "$tb_dir/rumilly_lane_driver.sv" "$tb_dir/rumilly_pta_tb.sv" | awk '!seen[$0]++' > "$work/files.f"

# build
verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --output-split-cfuncs 1000 -CFLAGS -O1 \
    --top-module rumilly_pta_tb -Mdir "$work/obj" -o bench -f "$work/files.f" > "$work/logs/build.log" 2>&1 \
    || { tail -20 "$work/logs/build.log"; exit 1; }

# run, at most $jobs at a time
run_one() {
    local index=$1
    shift
    local log="$work/logs/run$index.log"
    local start end
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 300 "$work/obj/bench" $* "+period_ns=$period_ns" > "$log" 2>&1 || true
    end=$(date +%s.%N)
    echo "$start $end" > "$log.time"
}

index=0
for plusargs in "${runs[@]}"; do
    run_one "$index" "$plusargs" &
    index=$((index + 1))
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n || true
    done
done
wait

failed=0
total=0
index=0
for plusargs in "${runs[@]}"; do
    log="$work/logs/run$index.log"
    read -r start end < "$log.time"
    seconds=$(echo "$end - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -1 || true)
    if grep -q '^BENCH PASS' <<< "$last" && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        verdict=pass
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf '%-4s %6.2f s  %s  (%s)\n' "$verdict" "$seconds" "$plusargs" "$log"
    grep -E '^FIGURE' "$log" | tail -1 | sed 's/^/     /' || true
    index=$((index + 1))
done
printf 'bench: %d runs, %d failed, %.1f s of run time in all\n' "${#runs[@]}" "$failed" "$total"
[ "$failed" -eq 0 ]
