# Rumilly-PTA: synthesis through detailed placement

DESIGN := rumilly_pta
BUILD ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# A layout variant (FLOW_VARIANT) has settings of its own in flow/variants/NAME.tcl, and may add
# stages between these, which flow/variants/NAME.mk names with the stage that each one reads.
FLOW_VARIANT ?=
GLOBAL_PLACE_INPUT := scan_swap
FINISH_INPUT := eco
VARIANT_LAYOUT_STAGES :=
VARIANT_BACKEND_STAGES :=
VARIANT_SETTINGS :=
ifneq ($(FLOW_VARIANT),)
include flow/variants/$(FLOW_VARIANT).mk
endif

# the functional and shift constraints, which a variant at another speed grade replaces
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc

SETTINGS := flow/settings.tcl $(VARIANT_SETTINGS) $(if $(FLOW_VARIANT),flow/variants/$(FLOW_VARIANT).tcl)
LAYOUT_ENV = BUILD_DIR=$(abspath $(BUILD)) FLOW_VARIANT=$(FLOW_VARIANT)

include tools/tools.mk
include backend.mk
include signoff.mk

.PHONY: all synth floorplan pdn scan_swap global_place scan_stitch place check-floorplan check-final check-floorplan-bad clean FORCE
.DELETE_ON_ERROR:

all: place

# A stamp holds the content hash of its stage's inputs and is rewritten only when that changes,
# so a stage is redone for new content, never for a new date.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS) $(THREADS)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# synthesis
$(BUILD)/stamps/synth: $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SETTINGS) $(FUNC_SDC) FORCE
	$(stamp)

$(BUILD)/synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/logs
	$(SYNTHESIZE) $(BUILD) $(RTL_FILES) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@$(call synthesis_summary,$(BUILD)/logs/synth.log) || true

synth: $(BUILD)/synth.v

# layout stages, each from the checkpoint before it
define layout_stage
$(BUILD)/stamps/$(1): flow/$(1).tcl $(SETTINGS) $(FUNC_SDC) tools/tools.mk tools/run_stage.tcl $(2) FORCE
	$$(stamp)

$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1)
	@mkdir -p $(BUILD)/logs
	$$(LAYOUT_ENV) $$(call run_stage,$(1),$(BUILD)/logs/$(1).json) > $(BUILD)/logs/$(1).log 2>&1 || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }

$(1): $(BUILD)/$(1).odb
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth.v))
$(eval $(call layout_stage,pdn,$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,scan_swap,$(BUILD)/pdn.odb))
$(foreach stage,$(VARIANT_LAYOUT_STAGES),$(eval $(call layout_stage,$(stage),$(BUILD)/$(VARIANT_INPUT_$(stage)).odb)))
$(eval $(call layout_stage,global_place,$(BUILD)/$(GLOBAL_PLACE_INPUT).odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/global_place.odb))
$(eval $(call layout_stage,place,$(BUILD)/scan_stitch.odb))

# floorplan and scan targets, at the floorplan and on the placed design
check_def = $(LAYOUT_ENV) CHECK_DEF=$(1) $(RUN_LAYOUT) scripts/check_floorplan.tcl > $(2) 2>&1; status=$$?; \
    grep -E "^(pass|FAIL|note|check_floorplan)" $(2) || tail -5 $(2); exit $$status

check-floorplan: $(BUILD)/place.odb
	@$(call check_def,$(BUILD)/floorplan.def,$(BUILD)/logs/check_floorplan.log)
	@$(call check_def,$(BUILD)/place.def,$(BUILD)/logs/check_place.log)

check-final: $(BUILD)/final.def
	@$(call check_def,$(BUILD)/final.def,$(BUILD)/logs/check_final.log)

# The same check must reject a layout whose macros, pins and M7 metal break the plan, and one
# whose scan chains break the scan rules for those two reasons alone.
check-floorplan-bad:
	@mkdir -p $(BUILD)/logs
	@if ($(call check_def,tests/cases/check_floorplan/bad_floorplan.def,$(BUILD)/logs/check_bad.log)); then \
	    echo "check_floorplan passed a bad layout"; exit 1; \
	else echo "check_floorplan rejected the bad layout, as it should"; fi
	@if ($(call check_def,tests/cases/check_floorplan/bad_chains.def,$(BUILD)/logs/check_bad_chains.log)); then \
	    echo "check_floorplan passed bad scan chains"; exit 1; fi
	@if [ $$(grep -c '^FAIL' $(BUILD)/logs/check_bad_chains.log) = 2 ] \
	    && grep -q '^FAIL  16 chains.*chain 1 goes from lclk_xi to core_clk .* without a lock-up latch' $(BUILD)/logs/check_bad_chains.log \
	    && grep -q '^FAIL  longest chain 12 flops' $(BUILD)/logs/check_bad_chains.log; then \
	    echo "check_floorplan rejected the bad scan chains, as it should"; \
	else echo "check_floorplan failed the bad scan chains, but not as it should"; exit 1; fi

clean:
	rm -rf $(BUILD)

# reference model, unit benches and the top-level bench
.PHONY: model-test unit bench bench-simulator equivalence early function ci

model-test:
	python3 model/test_model.py

unit:
	SIMULATOR='$(SIMULATOR_RUN)' tests/unit/peak/run.sh build/unit/peak
	SIMULATOR='$(SIMULATOR_RUN)' tests/unit/ctrl/run.sh build/unit/ctrl
	$(MAKE) -C tests/unit/fft all simulator BUILD=$(abspath build/unit/fft) SIMULATE_TB='$(SIMULATE_TB)'

bench:
	tests/run_bench.sh

bench-simulator: bench
	tools/run_bench_simulator.sh

# the placed netlist against the RTL
equivalence: $(BUILD)/place.odb
	$(EQUIVALENCE) $(BUILD)/equivalence $(BUILD)/place.v $(BUILD)/synth_stages $(RTL_FILES) \
	    > $(BUILD)/logs/equivalence.log 2>&1; status=$$?; grep -E "Verdict" $(BUILD)/logs/equivalence.log; test $$status = 0

# sign-off's constraint and tap checks on the placed design, and its function checks
early: $(BUILD)/place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.def --out build/signoff/$(DESIGN).early

function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN).function

# What every landing must pass, in four streams side by side, each in order on folders of its own;
# release 1.4's checks stay in one stream, since its function checks and its layout share the gated
# copy's sources. Release 1.4's gated copy takes the whole function set, the enable check and its
# flow to placement. Of the older copies, whose sources are locked, CI runs the bench and release
# 1.0's flow to placement; the coverage and mutants of revisions 0x01 and 0x03, revision 0x02's copy,
# release 1.2's flow to placement (whose stages and settings release 1.4's layout takes) and every
# layout past placement are left to make signoff.
CI_STREAMS := ci-function ci-gated ci-layout ci-fast
ci:
	@$(MAKE) --no-print-directory -j $(words $(CI_STREAMS)) $(CI_STREAMS)

.PHONY: ci-function ci-gated ci-layout ci-fast released-bench
released-bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff/$(DESIGN).function

ci-function:
	@$(MAKE) --no-print-directory -j 1 model-test released-bench eco2-bench

ci-gated:
	@$(MAKE) --no-print-directory -j 1 gated-function gated-enables gated-enables-bad gated-ci

ci-layout:
	@$(MAKE) --no-print-directory -j 1 place check-floorplan check-floorplan-bad equivalence early

# release 1.5's copy at 800 ps: the function set, the enable check, the strobe window test and its
# flow to placement
ci-fast:
	@$(MAKE) --no-print-directory -j 1 fast-function fast-enables fast-window fast-ci
include eco.mk
include respin.mk
include eco2.mk
include gated.mk
include fast.mk
