#!/bin/bash
# Unit tests of peak search, estimator and record port in Verilator and in the team simulator.
# Usage: SIMULATOR="<run command of the team simulator, as tools/ gives it>" tests/unit/peak/run.sh [work folder]
set -euo pipefail

if [ -z "${SIMULATOR:-}" ]; then
    echo "FAIL SIMULATOR is not set, so the simulator runs cannot be made" >&2
    exit 1
fi

here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../../rtl" && pwd)
work=${1:-$here/../../../build/unit-peak}
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$work"

python3 "$here/make_vectors.py" --out vectors

peak_sources="$rtl/rumilly_peak_list.sv $rtl/rumilly_peak_search.sv $here/tb_peak_search.sv"
estimator_sources="$rtl/rumilly_estimator.sv $rtl/rumilly_record_port.sv $here/tb_estimator.sv"
failed=0

check() {
    local name=$1
    shift
    if "$@" > "$name.log" 2>&1 && grep -q '^PASS' "$name.log"; then
        echo "pass  $name"
    else
        echo "FAIL  $name (see $work/$name.log)"
        failed=1
    fi
}

# lint of the units
for butterflies in 1 2; do
    check "lint_peak_b$butterflies" sh -c "verilator --lint-only -Wall -GBUTTERFLIES=$butterflies \
        --top-module rumilly_peak_search $rtl/rumilly_peak_list.sv $rtl/rumilly_peak_search.sv && echo PASS"
done
# the estimator does not use clear
check lint_estimator sh -c "verilator --lint-only -Wall -Wno-UNUSEDSIGNAL $rtl/rumilly_estimator.sv && \
    verilator --lint-only -Wall $rtl/rumilly_record_port.sv && echo PASS"

# Verilator
for butterflies in 1 2; do
    for polarization in 0 1; do
        name=peak_b${butterflies}_p${polarization}
        verilator --binary --timing -j 4 --top-module tb_peak_search \
            -GBUTTERFLIES=$butterflies -GPOLARIZATION=$polarization \
            --Mdir "obj_$name" -o tb $peak_sources > "build_$name.log" 2>&1 || true
        check "verilator_$name" "./obj_$name/tb" +vectors=vectors/$name
    done
done
verilator --binary --timing -j 4 --top-module tb_estimator \
    --Mdir obj_estimator -o tb $estimator_sources > build_estimator.log 2>&1 || true
check verilator_estimator ./obj_estimator/tb +vectors=vectors/estimator

# team simulator
for butterflies in 1 2; do
    for polarization in 0 1; do
        name=peak_b${butterflies}_p${polarization}
        check "simulator_$name" $SIMULATOR $peak_sources --top tb_peak_search \
            -GBUTTERFLIES=$butterflies -GPOLARIZATION=$polarization +vectors=vectors/$name
    done
done
check simulator_estimator $SIMULATOR $estimator_sources --top tb_estimator +vectors=vectors/estimator

if [ $failed -ne 0 ]; then
    echo "FAIL unit tests of peak search and estimator"
    exit 1
fi
echo "PASS unit tests of peak search and estimator"
