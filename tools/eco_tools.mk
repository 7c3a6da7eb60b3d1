# The functional ECO stage on the layout tool

# one ECO stage, flow/STAGE.tcl, under the checks of tools/run_eco_stage.tcl: STAGE RECORD
run_eco_stage = STAGE=$(1) laypnr --no-guess --run-record $(2) -exit -no_splash -threads $(THREADS) tools/run_eco_stage.tcl

# one step of the metal-only ECO, flow/STAGE.tcl, under the checks of tools/run_metal_eco_stage.tcl
run_metal_eco_stage = STAGE=$(1) laypnr --no-guess --run-record $(2) -exit -no_splash -threads $(THREADS) tools/run_metal_eco_stage.tcl
