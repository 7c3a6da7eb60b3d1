# Release 1.3 (revision 0x03): a metal-only ECO on the routed database of release 1.2, read by the
# Makefile. The patches of revision 0x02 and then those of 0x03 go into a copy of the RTL, the
# testbench and the unit benches; the new logic is built from release 1.2's spare cells alone.

ECO2 := rumilly_pta_eco2
ECO2_BUILD ?= build/$(ECO2)
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(ECO_PATCHES) eco/rtl_0x03.patch eco/bench_0x03.patch
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

.PHONY: eco2-source eco2-synth eco2-function eco2-released eco2 eco2-equivalence

ifeq ($(abspath $(BUILD)),$(abspath build/$(DESIGN)))

# the patched copy, and a design description that points at it
$(ECO2_BUILD)/stamps/source: $(ECO_COPIED) $(ECO2_PATCHES) design.json FORCE
	$(stamp)

$(ECO2_SRC)/design.json: $(ECO2_BUILD)/stamps/source
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@tar cf - $(ECO_COPIED) | tar xf - -C $(ECO2_SRC)
	@for patch in $(ECO2_PATCHES); do \
	    patch -p1 -s -d $(ECO2_SRC) < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; done
	@sed -e 's#"rtl/#"$(ECO2_SRC)/rtl/#' -e 's#"tb/#"$(ECO2_SRC)/tb/#' design.json > $@
	@echo "eco2: $(ECO2_SRC) holds the sources with $(notdir $(ECO2_PATCHES))"

$(ECO2_RTL): $(ECO2_SRC)/design.json
	@test -f $@

eco2-source: $(ECO2_SRC)/design.json

# synthesis of the patched RTL by release 1.0's script: the netlist that equivalence and the
# sign-off command compare the ECO's layout with
$(ECO2_BUILD)/stamps/synth: $(ECO2_SRC)/design.json $(ECO2_RTL) tools/synth.tcl tools/tools.mk $(SETTINGS) constraints/func.sdc FORCE
	$(stamp)

$(ECO2_BUILD)/synth.v: $(ECO2_BUILD)/stamps/synth
	@mkdir -p $(ECO2_BUILD)/logs
	$(SYNTHESIZE) $(ECO2_BUILD) $(ECO2_RTL) > $(ECO2_BUILD)/logs/synth.log 2>&1 || { tail -20 $(ECO2_BUILD)/logs/synth.log; exit 1; }
	@$(call synthesis_summary,$(ECO2_BUILD)/logs/synth.log) || true

eco2-synth: $(ECO2_BUILD)/synth.v

# sign-off's function checks and mutants on the patched copy, for every landing
eco2-function: eco2-source
	signoff run signoff/$(ECO2).toml --only lock,design,bench,mutants -D eco2=$(ECO2_BUILD) --out build/signoff/$(ECO2).function

# The ECO is made for release 1.2's database as signed off: a rebuild must give its final DEF again.
RESPIN_DEF_SHA := eco/release_1.2_final_def.sha256
eco2-released: $(RESPIN_BUILD)/final.def
	@echo "$$(cat $(RESPIN_DEF_SHA))  $(RESPIN_BUILD)/final.def" | sha256sum --check --quiet \
	    || { echo "eco2: $(RESPIN_BUILD)/final.def is not release 1.2's, whose SHA-256 is $$(cat $(RESPIN_DEF_SHA))"; exit 1; }
	@echo "eco2: $(RESPIN_BUILD)/final.def is release 1.2's ($$(cut -c1-12 $(RESPIN_DEF_SHA)))"

# The ECO in four steps: the edits on release 1.2's database, a copy in which every other net is
# held, the changed nets routed on it, and their wiring spliced back into the patched layout.
ECO2_LAYOUT_ENV = BUILD_DIR=$(abspath $(ECO2_BUILD)) FLOW_VARIANT=respin ECO_START_DB=$(abspath $(RESPIN_BUILD)/final.odb)
ECO2_STAGE_INPUTS = $(SETTINGS) flow/variants/respin.tcl $(BACKEND_SETTINGS) tools/tools.mk tools/eco_tools.mk tools/run_metal_eco_stage.tcl
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

$(ECO2_BUILD)/stamps/metal_eco: flow/metal_eco.tcl $(ECO2_STAGE_INPUTS) $(RESPIN_BUILD)/final.odb FORCE
	$(stamp)

$(ECO2_BUILD)/metal_eco.def: $(ECO2_BUILD)/stamps/metal_eco | eco2-released
	@mkdir -p $(ECO2_BUILD)/logs
	$(ECO2_LAYOUT_ENV) $(call run_metal_eco_stage,metal_eco,$(ECO2_BUILD)/logs/metal_eco.json) > $(ECO2_BUILD)/logs/metal_eco.log 2>&1 || { tail -20 $(ECO2_BUILD)/logs/metal_eco.log; exit 1; }
	@grep -E "^metal_eco: " $(ECO2_BUILD)/logs/metal_eco.log

$(ECO2_BUILD)/metal_eco_held.def: $(ECO2_BUILD)/metal_eco.def scripts/metal_eco_def.py
	python3 scripts/metal_eco_def.py hold --lef $(TECH_LEF) --changed $(ECO2_BUILD)/metal_eco_changed.txt $< $@

$(ECO2_BUILD)/stamps/metal_eco_route: flow/metal_eco_route.tcl $(ECO2_STAGE_INPUTS) $(ECO2_BUILD)/metal_eco_held.def FORCE
	$(stamp)

$(ECO2_BUILD)/metal_eco_routed.def: $(ECO2_BUILD)/stamps/metal_eco_route
	$(ECO2_LAYOUT_ENV) $(call run_metal_eco_stage,metal_eco_route,$(ECO2_BUILD)/logs/metal_eco_route.json) > $(ECO2_BUILD)/logs/metal_eco_route.log 2>&1 || { tail -20 $(ECO2_BUILD)/logs/metal_eco_route.log; exit 1; }

$(ECO2_BUILD)/metal_eco_spliced.def: $(ECO2_BUILD)/metal_eco_routed.def $(ECO2_BUILD)/metal_eco.def scripts/metal_eco_def.py
	python3 scripts/metal_eco_def.py splice --changed $(ECO2_BUILD)/metal_eco_changed.txt --routed $< $(ECO2_BUILD)/metal_eco.def $@

$(ECO2_BUILD)/stamps/metal_eco_finish: flow/metal_eco_finish.tcl $(ECO2_STAGE_INPUTS) $(MODE_SDC) $(ECO2_BUILD)/metal_eco_spliced.def FORCE
	$(stamp)

$(ECO2_BUILD)/final.odb: $(ECO2_BUILD)/stamps/metal_eco_finish
	$(ECO2_LAYOUT_ENV) $(call run_metal_eco_stage,metal_eco_finish,$(ECO2_BUILD)/logs/metal_eco_finish.json) > $(ECO2_BUILD)/logs/metal_eco_finish.log 2>&1 || { tail -20 $(ECO2_BUILD)/logs/metal_eco_finish.log; exit 1; }

$(ECO2_BUILD)/final.def $(ECO2_BUILD)/final.v: $(ECO2_BUILD)/final.odb
	@test -f $@

eco2: $(ECO2_BUILD)/final.def

# The ECO's netlist against the 0x03 RTL; the spares that it left unused leave a copy first, as the
# respin's all do, and those it used stay as logic.
eco2-equivalence: eco2
	@mkdir -p $(ECO2_BUILD)/logs
	python3 scripts/drop_spares.py $(ECO2_BUILD)/final.v $(ECO2_BUILD)/final_no_spares.v --keep $(ECO2_BUILD)/metal_eco_spares.txt
	$(EQUIVALENCE) $(ECO2_BUILD)/equivalence $(ECO2_BUILD)/final_no_spares.v $(ECO2_BUILD)/synth_stages $(ECO2_RTL) \
	    > $(ECO2_BUILD)/logs/equivalence.log 2>&1; status=$$?; grep -E "Verdict" $(ECO2_BUILD)/logs/equivalence.log; test $$status = 0

endif
