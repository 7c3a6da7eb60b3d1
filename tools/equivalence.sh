#!/bin/sh
# Equivalence of a layout netlist with the RTL, by the equivalence checker in functional mode
# equivalence.sh WORK_DIR NETLIST STAGES_DIR RTL_FILES..
set -eu
work=$(mkdir -p "$1" && realpath "$1")
netlist=$2
stages=$(realpath "$3")
shift 3

libs=$(echo 'source flow/settings.tcl; puts [join $slow_libs " "]' | tclsh)
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"

# The scan outputs are tied low in the RTL and rewired by the layout, so both sides lose them.
gatesyn ref --top rumilly_pta --threads 8 --remove-port scan_out --findings "$work/findings.txt" \
    $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }
python3 scripts/drop_output_port.py scan_out "$netlist" "$work/in/net.v"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rumilly_pta'
verilog_design2_top: 'rumilly_pta'
liberty_files: [$(echo $libs | sed 's/ /, /g')]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, axi_clk, lclk_xi, lclk_xq, lclk_yi, lclk_yq]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['$stages']
threads: 8
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
