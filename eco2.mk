# Release 1.3 (revision 0x03): a metal-only ECO on the routed database of release 1.2, read by the
# Makefile. The patches of revision 0x02 and then those of 0x03 go into a copy of the RTL, the
# testbench and the unit benches; the new logic is built from release 1.2's spare cells alone.

ECO2 := rumilly_pta_eco2
ECO2_BUILD ?= build/$(ECO2)
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(ECO_PATCHES) eco/rtl_0x03.patch eco/bench_0x03.patch
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

.PHONY: eco2-source eco2-synth eco2-function eco2-bench eco2-released eco2-rebuilt eco2 eco2-equivalence eco2-gds eco2-views \
    eco2-check-final eco2-spares eco2-compare-views eco2-layers eco2-port-slacks eco2-check-own-bad eco2-changed-slacks eco2-signoff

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

# sign-off's function checks and mutants on the patched copy
eco2-function: eco2-source
	signoff run signoff/$(ECO2).toml --only lock,design,bench,mutants -D eco2=$(ECO2_BUILD) --out build/signoff/$(ECO2).function

# its bench alone, for every landing
eco2-bench: eco2-source
	signoff run signoff/$(ECO2).toml --only design,bench -D eco2=$(ECO2_BUILD) --out build/signoff/$(ECO2).bench

# The ECO is made for release 1.2's database as signed off: a rebuild must give its final DEF again.
RESPIN_DEF_SHA := eco/release_1.2_final_def.sha256
eco2-released: $(RESPIN_BUILD)/final.def
	@echo "$$(cat $(RESPIN_DEF_SHA))  $(RESPIN_BUILD)/final.def" | sha256sum --check --quiet \
	    || { echo "eco2: $(RESPIN_BUILD)/final.def is not release 1.2's, whose SHA-256 is $$(cat $(RESPIN_DEF_SHA))"; exit 1; }
	@echo "eco2: $(RESPIN_BUILD)/final.def is release 1.2's ($$(cut -c1-12 $(RESPIN_DEF_SHA)))"

# A rebuild must give release 1.3's signed-off layout again.
REBUILT_ECO2_SHA := eco/release_1.3_final_def.sha256
eco2-rebuilt: $(ECO2_BUILD)/final.def
	@echo "$$(cat $(REBUILT_ECO2_SHA))  $(ECO2_BUILD)/final.def" | sha256sum --check --quiet \
	    || { echo "eco2: $(ECO2_BUILD)/final.def is not release 1.3's, whose SHA-256 is $$(cat $(REBUILT_ECO2_SHA))"; exit 1; }
	@echo "eco2: $(ECO2_BUILD)/final.def is release 1.3's ($$(cut -c1-12 $(REBUILT_ECO2_SHA)))"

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
eco2-equivalence: eco2 $(ECO2_BUILD)/synth.v
	@mkdir -p $(ECO2_BUILD)/logs
	python3 scripts/drop_spares.py $(ECO2_BUILD)/final.v $(ECO2_BUILD)/final_no_spares.v --keep $(ECO2_BUILD)/metal_eco_spares.txt
	$(EQUIVALENCE) $(ECO2_BUILD)/equivalence $(ECO2_BUILD)/final_no_spares.v $(ECO2_BUILD)/synth_stages $(ECO2_RTL) \
	    > $(ECO2_BUILD)/logs/equivalence.log 2>&1; status=$$?; grep -E "Verdict" $(ECO2_BUILD)/logs/equivalence.log; test $$status = 0


# GDS and views by the rules of release 1.2 on the ECO's folder; the database is taken as made
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) FLOW_VARIANT=respin RTL_FILES='$(ECO2_RTL)' \
    -o $(ECO2_BUILD)/final.odb -o $(ECO2_BUILD)/final.def -o $(ECO2_BUILD)/final.v

eco2-gds: eco2
	@$(ECO2_MAKE) gds

# the views, and the spare table with each spare free or used
eco2-views: eco2-gds
	@$(ECO2_MAKE) views LAYOUT_RUN='$(LAYOUT_RUN)'
	@python3 scripts/spare_table.py $(ECO2_BUILD)/final.def --run '$(LAYOUT_RUN)' --used $(ECO2_BUILD)/metal_eco_spares.txt \
	    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef > $(ECO2_BUILD)/views/spare_islands.rst

views: eco2-views

# floorplan, pin, M7 and scan targets on the ECO's final layout
eco2-check-final: eco2
	@$(ECO2_MAKE) check-final

# the spares left, by the respin's check, with the used ones listed
eco2-spares: eco2
	@mkdir -p $(ECO2_BUILD)/logs
	@$(SPARE_CHECK) --def $(ECO2_BUILD)/final.def --used $(ECO2_BUILD)/metal_eco_spares.txt > $(ECO2_BUILD)/logs/check_spares.log 2>&1; status=$$?; \
	grep -E "^(pass|FAIL|check_spares|note  used)" $(ECO2_BUILD)/logs/check_spares.log; test $$status = 0

# the views against release 1.2's: the LEF shape by shape, every Liberty arc listed
eco2-compare-views: eco2-views respin-views
	@mkdir -p $(ECO2_BUILD)/reports
	@python3 scripts/compare_views.py $(RESPIN_BUILD)/views $(ECO2_BUILD)/views --arcs-csv $(ECO2_BUILD)/reports/arc_changes.csv \
	    > $(ECO2_BUILD)/reports/compare_views.txt; status=$$?; cat $(ECO2_BUILD)/reports/compare_views.txt; test $$status = 0

# the masks that the ECO changed, layer by layer against release 1.2's final DEF
eco2-layers: eco2
	@mkdir -p $(ECO2_BUILD)/reports
	python3 scripts/def_layer_changes.py $(RESPIN_BUILD)/final.def $(ECO2_BUILD)/final.def > $(ECO2_BUILD)/reports/layer_changes.txt
	@cat $(ECO2_BUILD)/reports/layer_changes.txt

# the port slacks of the views' checks against release 1.2's
eco2-port-slacks: eco2-views respin-views
	@mkdir -p $(ECO2_BUILD)/reports
	python3 scripts/port_slack_changes.py $(RESPIN_BUILD)/reports/views $(ECO2_BUILD)/reports/views \
	    --title "the view checks' port slack tables of release 1.2 and release 1.3" > $(ECO2_BUILD)/reports/port_slacks.rst

# Release 1.2's parasitics for the table below, extracted by the sign-off command on their own, so
# that the table never waits on release 1.2's whole sign-off run
RESPIN_PARASITICS := build/signoff/$(RESPIN).parasitics
$(ECO2_BUILD)/stamps/respin_parasitics: $(RESPIN_BUILD)/final.def signoff/$(RESPIN).toml FORCE
	$(stamp)

$(RESPIN_PARASITICS)/parasitics/SS.spef: $(ECO2_BUILD)/stamps/respin_parasitics | eco2-released
	@mkdir -p $(ECO2_BUILD)/logs
	signoff run signoff/$(RESPIN).toml --only parasitics --out $(RESPIN_PARASITICS) > $(ECO2_BUILD)/logs/respin_parasitics.log 2>&1 \
	    || { tail -5 $(ECO2_BUILD)/logs/respin_parasitics.log; exit 1; }
	@test -s $(RESPIN_PARASITICS)/parasitics/FF.spef && test -s $@

# Worst slack through each changed net, before on release 1.2 and after on release 1.3, with each
# layout's sign-off parasitics: setup at SS and hold at FF are in the run record.
eco2-changed-slacks: eco2 $(RESPIN_PARASITICS)/parasitics/SS.spef
	@mkdir -p $(ECO2_BUILD)/reports
	@{ cat $(ECO2_BUILD)/metal_eco_changed.txt; grep -v -x -F -f $(ECO2_BUILD)/metal_eco_changed.txt $(ECO2_BUILD)/metal_eco_removed.txt || true; } \
	    > $(ECO2_BUILD)/reports/changed_nets.txt
	@for corner in SS FF; do \
	    for side in before after; do \
	        if [ $$side = before ]; then build=$(RESPIN_BUILD); spef=$(RESPIN_PARASITICS)/parasitics; else build=$(ECO2_BUILD); spef=build/signoff/$(ECO2)/parasitics; fi; \
	        BUILD_DIR=$(abspath $(ECO2_BUILD)) FLOW_VARIANT=respin CORNER=$$corner LAYOUT_DEF=$$build/final.def \
	            SPEF=$$spef/$$corner.spef NETS=$(ECO2_BUILD)/reports/changed_nets.txt \
	            SLACKS=$(ECO2_BUILD)/reports/changed_slacks_$${side}_$$corner.csv \
	            $(OWN_TIMEOUT) $(RUN_LAYOUT) scripts/changed_net_slacks.tcl > $(ECO2_BUILD)/logs/changed_slacks_$${side}_$$corner.log 2>&1 \
	            || { grep -E "^FAIL" $(ECO2_BUILD)/logs/changed_slacks_$${side}_$$corner.log; echo "FAIL  changed_net_slacks $$side $$corner"; exit 1; }; \
	    done; done
	@paste -d, $(ECO2_BUILD)/reports/changed_slacks_before_SS.csv $(ECO2_BUILD)/reports/changed_slacks_after_SS.csv \
	    $(ECO2_BUILD)/reports/changed_slacks_before_FF.csv $(ECO2_BUILD)/reports/changed_slacks_after_FF.csv \
	    | awk -F, 'NR == 1 { print "net,setup_SS_before,setup_SS_after,hold_FF_before,hold_FF_after"; next } \
	        { print $$1 "," $$2 "," $$5 "," $$9 "," $$12 }' > $(ECO2_BUILD)/reports/changed_slacks.csv
	@cat $(ECO2_BUILD)/reports/changed_slacks.csv

# The ECO's new and changed own checks must each reject a bad input: the spare check with a free
# spare listed as used and with a free spare's output wired into the logic, the equivalence copy
# told to keep a spare that is not there, views with a pin moved and an arc dropped against
# release 1.2's, and release 1.1's DEF where release 1.2's is expected.
eco2-check-own-bad: BAD_LOGS = $(ECO2_BUILD)/logs
eco2-check-own-bad: eco2-views
	@mkdir -p $(ECO2_BUILD)/logs $(ECO2_BUILD)/bad
	@{ cat $(ECO2_BUILD)/metal_eco_spares.txt; echo spare_25_NOR2x1_0; } > $(ECO2_BUILD)/bad/used_free.txt
	$(call expect_failure,spares_used_free,$(SPARE_CHECK) --def $(ECO2_BUILD)/final.def --used $(ECO2_BUILD)/bad/used_free.txt,1,^FAIL  used:)
	@python3 $(OWN_BAD)/spares_wired_output.py $(ECO2_BUILD)/final.def > $(ECO2_BUILD)/bad/spares_wired_output.def
	$(call expect_failure,spares_wired_output_after_eco,$(SPARE_CHECK) --def $(ECO2_BUILD)/bad/spares_wired_output.def --used $(ECO2_BUILD)/metal_eco_spares.txt,2,^FAIL  (outputs|shared nets):)
	@{ cat $(ECO2_BUILD)/metal_eco_spares.txt; echo spare_99_AO32x1_0; } > $(ECO2_BUILD)/bad/keep_missing.txt
	$(call expect_failure,drop_spares_keep,python3 scripts/drop_spares.py $(ECO2_BUILD)/final.v $(ECO2_BUILD)/bad/no_spares.v --keep $(ECO2_BUILD)/bad/keep_missing.txt,1,^drop_spares: the spares to keep are not in the netlist)
	@rm -rf $(ECO2_BUILD)/bad/views_compare && mkdir -p $(ECO2_BUILD)/bad/views_compare
	@cp $(addprefix $(ECO2_BUILD)/views/$(DESIGN)_,slow.lib fast.lib shift_slow.lib shift_fast.lib) $(ECO2_BUILD)/bad/views_compare/
	@awk -f $(OWN_BAD)/misplaced_abstract.awk $(ECO2_BUILD)/views/$(DESIGN).lef > $(ECO2_BUILD)/bad/views_compare/$(DESIGN).lef
	@awk -f $(OWN_BAD)/dropped_arc.awk $(ECO2_BUILD)/views/$(DESIGN)_slow.lib > $(ECO2_BUILD)/bad/views_compare/$(DESIGN)_slow.lib
	$(call expect_failure,compare_views_after_eco,python3 scripts/compare_views.py $(RESPIN_BUILD)/views $(ECO2_BUILD)/bad/views_compare,2,^FAIL  )
	$(call expect_failure,released_1_2,$(MAKE) --no-print-directory eco2-released RESPIN_BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/final.def,1,is not release 1\.2)
	@rm -f $(ECO2_BUILD)/bad/*.def $(ECO2_BUILD)/bad/*.v

# Sign-off of release 1.3: the command on its own configuration, then the own checks on its layout,
# netlist, views and patched RTL; the floorplan's utilization is release 1.2's.
ECO2_OWN = OWN_SPEF='build/signoff/$(ECO2)/parasitics/{corner}.spef' RESET_RTL=$(ECO2_SRC)/rtl \
    CELL_MIX_DEFS='$(RESPIN_BUILD)/floorplan.def $(ECO2_BUILD)/final.def'

eco2-signoff: eco2-views $(ECO2_BUILD)/synth.v
	@status=0; \
	$(MAKE) --no-print-directory eco2-released || status=1; \
	$(MAKE) --no-print-directory eco2-rebuilt || status=1; \
	signoff run signoff/$(ECO2).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(ECO2_MAKE) signoff-own $(ECO2_OWN) || status=1; \
	$(MAKE) --no-print-directory eco2-equivalence || status=1; \
	$(MAKE) --no-print-directory eco2-check-final || status=1; \
	$(MAKE) --no-print-directory eco2-spares || status=1; \
	$(MAKE) --no-print-directory eco2-compare-views || status=1; \
	$(MAKE) --no-print-directory eco2-layers || status=1; \
	$(MAKE) --no-print-directory eco2-port-slacks || status=1; \
	$(MAKE) --no-print-directory eco2-changed-slacks || status=1; \
	$(MAKE) --no-print-directory eco2-check-own-bad || status=1; \
	exit $$status

# any target of the ECO's own make, while working: make eco2-make-check-final
eco2-make-%: eco2
	@$(ECO2_MAKE) $*

endif
