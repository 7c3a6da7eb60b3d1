# Back-end stages on the layout tool, from the clock tree to the views

# one back-end stage, flow/STAGE.tcl, under the checks of tools/run_backend_stage.tcl: STAGE RECORD
run_backend_stage = STAGE=$(1) laypnr --no-guess --run-record $(2) -exit -no_splash -threads $(THREADS) tools/run_backend_stage.tcl
