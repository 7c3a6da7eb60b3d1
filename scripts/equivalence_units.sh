#!/usr/bin/env bash
# Revision 0x03's RTL against the gated RTL, register by register, each clock gate taken as the
# enable of its registers: every unit whose source differs on its own, at every parameter set that
# the top gives it, then the top with those units as boxes.
# equivalence_units.sh GOLDEN_SRC GATED_SRC WORK_DIR
set -uo pipefail
golden=$(realpath "$1")
gated=$(realpath "$2")
work=$(mkdir -p "$3" && realpath "$3")
here=$(cd "$(dirname "$0")" && pwd)
repository=$(dirname "$here")
top=rumilly_pta
limit=${UNIT_TIMEOUT:-3600}
jobs=${UNIT_JOBS:-4}

# Parameter sets that the top gives each unit, every parameter that the unit declares; a unit left
# out declares none.
declare -A parameter_sets=(
    [rumilly_peak_search]="BUTTERFLIES=2,POLARIZATION=0 BUTTERFLIES=2,POLARIZATION=1"
    [rumilly_fft_engine]="BUTTERFLIES=2"
    [rumilly_axi_regs]="BUTTERFLIES=2"
)
macros=(fakeregfile_128x64 fakeram7_64x256 fakeram_256x64 fakeram7_128x64)

sources() {
    python3 -c 'import json, sys; [print(sys.argv[2] + "/rtl/" + f.split("/rtl/")[-1]) for f in json.load(open(sys.argv[1]))["files"]]' \
        "$1/design.json" "$1"
}
mapfile -t golden_files < <(sources "$golden")
mapfile -t gated_files < <(sources "$gated")
if [ ${#golden_files[@]} -eq 0 ] || [ ${#gated_files[@]} -eq 0 ]; then
    echo "FAIL  equivalence_units: no RTL files in $golden or $gated"
    exit 1
fi

# units whose source differs
units=()
for file in "${gated_files[@]}"; do
    name=$(basename "$file" .sv)
    if ! cmp -s "$file" "$golden/rtl/$name.sv"; then
        [ "$name" = "$top" ] || units+=("$name")
    fi
done
rm -rf "${work:?}"/*

# read_unit SIDE SOURCE_DIR MODULE PARAMETERS BOXES.. : flattened JSON of one unit
read_unit() {
    local side=$1 source=$2 module=$3 parameters=$4 folder=$5
    shift 5
    local options=() files=()
    for box in "${macros[@]}" "$@"; do options+=(--blackboxed-module "$box"); done
    for setting in ${parameters//,/ }; do options+=(-G "$setting"); done
    if [ "$side" = gold ]; then files=("${golden_files[@]}"); else files=("${gated_files[@]}"); fi
    yosys -q -l "$folder/read_$side.log" -p "read_slang --top $module ${options[*]} ${files[*]} \
        $repository/macros/*.sv $here/equivalence_cells.sv; hierarchy -top $module; proc; flatten; opt_clean; \
        write_json $folder/$side.json" > /dev/null 2>&1
}

# prove NAME MODULE PARAMETERS [BOXES..]: one proof, one verdict line
prove() {
    local name=$1 module=$2 parameters=$3
    shift 3
    local folder=$work/$name
    mkdir -p "$folder"
    for side in gold gate; do
        local source=$golden
        [ "$side" = gate ] && source=$gated
        if ! read_unit "$side" "$source" "$module" "$parameters" "$folder" "$@"; then
            echo "FAIL  $name: the $side RTL did not read, see $folder/read_$side.log"
            return 1
        fi
        if ! python3 "$here/gates_as_enables.py" "$folder/$side.json" "$folder/${side}_enables.json" --top "$module" \
            --hold scan_en=0 --hold scan_mode=0 --hold test_enable=0 --drop test_enable --held-pin test_enable \
            --registers "$folder/registers_$side.txt" --boxes "$folder/boxes_$side.json" > "$folder/enables_$side.log"; then
            cat "$folder/enables_$side.log"
            return 1
        fi
    done
    if ! diff -q "$folder/registers_gold.txt" "$folder/registers_gate.txt" > /dev/null; then
        echo "FAIL  $name: the registers differ by name, $(diff "$folder/registers_gold.txt" "$folder/registers_gate.txt" | grep -c '^[<>]') bits"
        return 1
    fi
    cat > "$folder/prove.ys" <<PROOF
read_json $folder/gold_enables.json
opt_clean
rename $module gold
read_json $folder/gate_enables.json
opt_clean
rename $module gate
memory_collect
memory_map
opt_expr -mux_undef -undriven
opt_clean
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
opt_clean
equiv_struct
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
PROOF
    timeout "$limit" yosys -q -l "$folder/prove.log" "$folder/prove.ys" > /dev/null 2>&1
    local status=$?
    local summary
    summary=$(grep -a "Of those cells" "$folder/prove.log" | tail -1 | sed -E 's/^ *Of those cells //; s/\.$//')
    if [ $status = 124 ]; then
        echo "FAIL  $name: no verdict in $limit s"
        return 1
    fi
    if [ $status != 0 ] || ! grep -a -q "Equivalence successfully proven" "$folder/prove.log"; then
        echo "FAIL  $name: ${summary:-the proof did not run}, see $folder/prove.log"
        return 1
    fi
    echo "pass  $name: $(wc -l < "$folder/registers_gate.txt") register bits paired by name, $summary; $(sed -E 's/^[^:]*: //' "$folder/enables_gate.log")"
}
folder_name() { echo "$1" | tr -c 'A-Za-z0-9_=,\n' '_' | sed 's/_*$//'; }
export -f prove read_unit folder_name
export golden gated work here repository limit top
export golden_files_list="${golden_files[*]}" gated_files_list="${gated_files[*]}"

# every unit at each of its parameter sets, side by side
jobs_file=$work/jobs.txt
: > "$jobs_file"
for unit in "${units[@]}"; do
    for parameters in ${parameter_sets[$unit]:-default}; do
        [ "$parameters" = default ] && parameters=""
        echo "$unit${parameters:+ ($parameters)}|$unit|$parameters" >> "$jobs_file"
    done
done
status=0
run_job() {
    IFS='|' read -r name module parameters <<< "$1"
    golden_files=($golden_files_list)
    gated_files=($gated_files_list)
    macros=(fakeregfile_128x64 fakeram7_64x256 fakeram_256x64 fakeram7_128x64)
    prove "$(folder_name "$name")" "$module" "$parameters" > "$work/$(folder_name "$name").verdict" 2>&1
}
export -f run_job
export golden_files_list gated_files_list
xargs -a "$jobs_file" -d '\n' -P "$jobs" -I{} bash -c 'run_job "$@"' _ {}
while IFS='|' read -r name module parameters; do
    verdict=$work/$(folder_name "$name").verdict
    if [ -s "$verdict" ]; then cat "$verdict"; else echo "FAIL  $name: no verdict"; fi
    grep -q '^pass' "$verdict" 2>/dev/null || status=1
done < "$jobs_file"

# the top, with every differing unit as a box
if prove top "$top" "" "${units[@]}"; then :; else status=1; fi
if [ -f "$work/top/boxes_gate.json" ]; then
    python3 - "$work/top/boxes_gate.json" "$jobs_file" <<'CHECK' || status=1
import json, sys
instances = json.load(open(sys.argv[1]))
proved = {}
for line in open(sys.argv[2]):
    name, module, parameters = line.rstrip("\n").split("|")
    proved.setdefault(module, []).append(
        {key: int(value) for key, value in (setting.split("=") for setting in parameters.split(",") if setting)})
missing = []
for instance in instances:
    if instance["module"] not in proved:
        continue
    if not any(all(instance["parameters"].get(key) == value for key, value in found.items())
               for found in proved[instance["module"]]):
        missing.append(f"{instance['instance']} ({instance['module']} {instance['parameters']})")
if missing:
    print("FAIL  boxes at the top without a proof at their parameters: " + ", ".join(missing))
    sys.exit(1)
units = [instance for instance in instances if instance["module"] in proved]
print(f"pass  all {len(units)} unit instances at the top are proved at their parameters")
CHECK
fi
if [ ${#units[@]} -eq 0 ]; then
    echo "FAIL  equivalence_units: no unit differs, so nothing was compared"
    status=1
fi
if [ $status = 0 ]; then
    echo "equivalence_units: EQUIVALENT, ${#units[@]} units and the top, every clock gate taken as an enable"
else
    echo "equivalence_units: FAILED"
fi
exit $status
