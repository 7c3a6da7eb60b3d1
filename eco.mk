# Revision 0x02 (release 1.1): a functional ECO on the routed database of release 1.0, read by the
# Makefile. The patches in eco/ go into a copy of the RTL, the testbench and the unit benches in the
# build folder; release 1.0's own sources and flow stay as they are.

include tools/eco_tools.mk

ECO := rumilly_pta_eco1
ECO_BUILD ?= build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/bench.patch eco/bench_mutants.patch eco/rtl.patch
ECO_COPIED := $(RTL_FILES) $(sort $(wildcard tb/*.sv)) $(sort $(shell find tests/unit -type f))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_LAYOUT_ENV = BUILD_DIR=$(abspath $(ECO_BUILD)) ECO_START_DB=$(abspath $(BUILD)/final.odb) ECO_EDITS=$(abspath $(ECO_BUILD)/eco_edits.tcl)

.PHONY: eco-rebuilt eco-unit eco-released eco-check-floorplan eco-compare-views eco-function eco-source eco-synth eco-edits eco eco-gds eco-views eco-bench eco-equivalence eco-signoff

# The GDS and views are made by a second make on the ECO's folder, which must not see these rules,
# and neither must the respin's.
ifeq ($(abspath $(BUILD)),$(abspath build/$(DESIGN)))

# the patched copy, and a design description that points at it
$(ECO_BUILD)/stamps/source: $(ECO_COPIED) $(ECO_PATCHES) design.json FORCE
	$(stamp)

$(ECO_SRC)/design.json: $(ECO_BUILD)/stamps/source
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; done
	@sed -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' design.json > $@
	@echo "eco: $(ECO_SRC) holds the sources with $(notdir $(ECO_PATCHES))"

$(ECO_RTL): $(ECO_SRC)/design.json
	@test -f $@

eco-source: $(ECO_SRC)/design.json

# synthesis of the patched RTL, by the script and settings of release 1.0
$(ECO_BUILD)/stamps/synth: $(ECO_SRC)/design.json $(ECO_RTL) tools/synth.tcl tools/tools.mk $(SETTINGS) constraints/func.sdc FORCE
	$(stamp)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/stamps/synth
	@mkdir -p $(ECO_BUILD)/logs
	$(SYNTHESIZE) $(ECO_BUILD) $(ECO_RTL) > $(ECO_BUILD)/logs/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/synth.log; exit 1; }
	@$(call synthesis_summary,$(ECO_BUILD)/logs/synth.log) || true

eco-synth: $(ECO_BUILD)/synth.v

# The ECO is made for release 1.0's database as signed off: a rebuild must give its final DEF again.
RELEASED_DEF_SHA := eco/release_1.0_final_def.sha256
eco-released: $(BUILD)/final.def
	@echo "$$(cat $(RELEASED_DEF_SHA))  $(BUILD)/final.def" | sha256sum --check --quiet \
	    || { echo "eco: $(BUILD)/final.def is not release 1.0's, whose SHA-256 is $$(cat $(RELEASED_DEF_SHA))"; exit 1; }
	@echo "eco: $(BUILD)/final.def is release 1.0's ($$(cut -c1-12 $(RELEASED_DEF_SHA)))"

# the changed cones and the edit script for the routed database
$(ECO_BUILD)/eco_edits.tcl: scripts/eco_cones.py scripts/eco_netlist.py $(BUILD)/synth.v $(BUILD)/final.v $(ECO_BUILD)/synth.v | eco-released
	python3 scripts/eco_cones.py --released-synthesis $(BUILD)/synth.v --new-synthesis $(ECO_BUILD)/synth.v \
	    --layout-netlist $(BUILD)/final.v --platform $(PLATFORM_DIR) --prefix eco1 --inserted 'scan_out*' \
	    --edits $@.new --report $(ECO_BUILD)/eco_cones.txt
	@mv $@.new $@

eco-edits: $(ECO_BUILD)/eco_edits.tcl

# the ECO stage: edits, placement among locked cells, routing of the changed nets, fill
$(ECO_BUILD)/stamps/function_eco: flow/function_eco.tcl $(BACKEND_SETTINGS) $(MODE_SDC) tools/tools.mk tools/eco_tools.mk tools/run_eco_stage.tcl $(ECO_BUILD)/eco_edits.tcl $(BUILD)/final.odb FORCE
	$(stamp)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/stamps/function_eco
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_LAYOUT_ENV) $(call run_eco_stage,function_eco,$(ECO_BUILD)/logs/function_eco.json) > $(ECO_BUILD)/logs/function_eco.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/function_eco.log; exit 1; }
	@grep -E "^eco: [0-9]" $(ECO_BUILD)/logs/function_eco.log

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb
	@test -f $@

eco: $(ECO_BUILD)/final.def

# Release 1.1 as signed off: the flow's later changes must give its final DEF again.
REBUILT_ECO_SHA := eco/release_1.1_final_def.sha256
eco-rebuilt: $(ECO_BUILD)/final.def
	@echo "$$(cat $(REBUILT_ECO_SHA))  $(ECO_BUILD)/final.def" | sha256sum --check --quiet \
	    || { echo "eco: $(ECO_BUILD)/final.def is not release 1.1's, whose SHA-256 is $$(cat $(REBUILT_ECO_SHA))"; exit 1; }
	@echo "eco: $(ECO_BUILD)/final.def is release 1.1's ($$(cut -c1-12 $(REBUILT_ECO_SHA)))"

# GDS and views of the ECO by the rules of release 1.0, on its folder; the database is taken as made
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/final.odb -o $(ECO_BUILD)/final.def -o $(ECO_BUILD)/final.v

eco-gds: eco
	@$(ECO_MAKE) gds

eco-views: eco-gds
	@$(ECO_MAKE) views LAYOUT_RUN='$(LAYOUT_RUN)'

# make views writes both revisions' views
views: eco-views

# the patched testbench on the patched RTL, and the ECO's netlist against the patched RTL
eco-bench: eco-source
	BENCH_DESIGN=$(ECO_SRC)/design.json BENCH_TB=$(ECO_SRC)/tb BENCH_DIR=$(ECO_BUILD)/bench tests/run_bench.sh

eco-unit: eco-source
	UNIT_DESIGN=$(ECO_SRC)/design.json UNIT_TB=$(ECO_SRC)/tests/unit/ctrl/ctrl_tb.sv UNIT_WORK=$(ECO_BUILD)/unit/ctrl \
	    SIMULATOR='$(SIMULATOR_RUN)' tests/unit/ctrl/run.sh

eco-equivalence: eco
	@mkdir -p $(ECO_BUILD)/logs
	$(EQUIVALENCE) $(ECO_BUILD)/equivalence $(ECO_BUILD)/final.v $(ECO_BUILD)/synth_stages $(ECO_RTL) \
	    > $(ECO_BUILD)/logs/equivalence.log 2>&1; status=$$?; grep -E "Verdict" $(ECO_BUILD)/logs/equivalence.log; test $$status = 0

# floorplan, pin, M7 and scan targets on the ECO's final layout
eco-check-floorplan: eco
	@$(call check_def,$(ECO_BUILD)/final.def,$(ECO_BUILD)/logs/check_final.log)

# the views of revision 0x02 against release 1.0's: the LEF shape by shape, every Liberty arc
eco-compare-views: eco-views views
	@mkdir -p $(ECO_BUILD)/reports
	@python3 scripts/compare_views.py $(VIEWS) $(ECO_BUILD)/views > $(ECO_BUILD)/reports/compare_views.txt; status=$$?; \
	cat $(ECO_BUILD)/reports/compare_views.txt; test $$status = 0

# sign-off's function checks on the patched copy, for every landing
eco-function: eco-source
	signoff run signoff/$(ECO).toml --only lock,design,bench --out build/signoff/$(ECO).function

# Sign-off of revision 0x02: the command on its own configuration, then the own checks on the ECO's
# layout, netlist, views and patched RTL; the floorplan's utilization is release 1.0's.
ECO_OWN = OWN_SPEF='build/signoff/$(ECO)/parasitics/{corner}.spef' RESET_RTL=$(ECO_SRC)/rtl \
    CELL_MIX_DEFS='$(BUILD)/floorplan.def $(ECO_BUILD)/final.def'

eco-signoff: eco-views
	@status=0; \
	$(MAKE) --no-print-directory eco-rebuilt || status=1; \
	signoff run signoff/$(ECO).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(ECO_MAKE) signoff-own $(ECO_OWN) || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	$(MAKE) --no-print-directory eco-check-floorplan || status=1; \
	$(MAKE) --no-print-directory eco-compare-views || status=1; \
	exit $$status

endif
