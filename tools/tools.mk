# Team tools and their options

THREADS := 8

# Versions go into every stage's stamp, so a new tool redoes the stages it runs.
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -1) $(shell laypnr -version 2>/dev/null | head -1)

# synthesis: OUTPUT_DIR RTL_FILES..
SYNTHESIZE = THREADS=$(THREADS) gatesyn tools/synth.tcl

# the synthesis log's line with cells, area and slack: LOG
synthesis_summary = grep -h "FLOW-040" $(1)

# a script run to its end on a pinned number of threads
RUN_LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# one layout stage, flow/STAGE.tcl, under the checks of tools/run_stage.tcl: STAGE RECORD
run_stage = STAGE=$(1) laypnr --no-guess --run-record $(2) -exit -no_splash -threads $(THREADS) tools/run_stage.tcl

# four-state simulation: a command that takes files, -f lists, --top and plusargs
SIMULATOR_RUN = poppy sim
# the same with {files} for a file list and {top} for the top module, for scripts that fill them in
SIMULATE = poppy sim -nospecify --seed 1 -f {files} --top {top}
# the unit bench of the transform, whose top is tb
SIMULATE_TB = poppy sim --top tb

# equivalence of a layout netlist with the RTL: WORK_DIR NETLIST STAGES_DIR RTL_FILES..
EQUIVALENCE = tools/equivalence.sh
