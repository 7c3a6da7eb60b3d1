# FFT unit tests: make -C tests/unit/fft [simulator] (every target fails when a run fails or prints no PASS)

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
BUILD ?= $(ROOT)/build/fft-unit
SEED ?= 1
VECTORS := $(BUILD)/vectors

-include $(ROOT)/tools/tools.mk

.PHONY: all twiddle vectors verilator simulator
.DELETE_ON_ERROR:

all: twiddle verilator

# the committed table must match its generator
twiddle:
	mkdir -p $(BUILD)
	python3 $(ROOT)/scripts/generate_twiddle_rom.py --out $(BUILD)/rumilly_twiddle_rom.sv
	diff -q $(BUILD)/rumilly_twiddle_rom.sv $(ROOT)/rtl/rumilly_twiddle_rom.sv

vectors:
	python3 $(HERE)/fft_golden.py --out $(VECTORS) --seed $(SEED)

verilator: vectors
	for b in 2 1; do \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb -GBUTTERFLIES=$$b \
	    -Mdir $(BUILD)/verilator$$b -o sim -F $(HERE)/fft_files.f > $(BUILD)/verilator$$b.build.log 2>&1 \
	    || { tail -20 $(BUILD)/verilator$$b.build.log; exit 1; }; \
	  $(BUILD)/verilator$$b/sim +vectors=$(VECTORS) > $(BUILD)/verilator$$b.log 2>&1; \
	  status=$$?; grep -E '^(ERROR|FIGURE|PASS)' $(BUILD)/verilator$$b.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS' $(BUILD)/verilator$$b.log || exit 1; \
	done

# the team simulator, through the command that the tools include gives for a testbench named tb
simulator: vectors
	@if [ -z "$(SIMULATE_TB)" ]; then echo "FAIL: tools/tools.mk gives no SIMULATE_TB"; exit 1; fi
	for b in 2 1; do \
	  (cd $(BUILD) && $(SIMULATE_TB) -F $(HERE)/fft_files.f -G BUTTERFLIES=$$b +vectors=$(VECTORS)) \
	    > $(BUILD)/simulator$$b.log 2>&1; \
	  status=$$?; grep -E '^(ERROR|FIGURE|PASS)' $(BUILD)/simulator$$b.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS' $(BUILD)/simulator$$b.log || exit 1; \
	done
