# Rumilly-PTA: clock tree through GDS and the hand-off views, read by the Makefile

include tools/backend_tools.mk

BACKEND_SETTINGS := $(SETTINGS) flow/backend_settings.tcl
MODE_SDC := $(FUNC_SDC) $(SHIFT_SDC)
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
PYTHON_EXE ?= python3
VIEWS := $(BUILD)/views

.PHONY: cts global_route route eco finish gds views layout_image backend

backend: gds views

# back-end stages, each from the checkpoint before it: STAGE CHECKPOINT INPUT
define backend_stage
$(BUILD)/stamps/$(1): flow/$(1).tcl $(BACKEND_SETTINGS) $(FUNC_SDC) tools/tools.mk tools/backend_tools.mk tools/run_backend_stage.tcl $(3) FORCE
	$$(stamp)

$(BUILD)/$(2).odb: $(BUILD)/stamps/$(1)
	@mkdir -p $(BUILD)/logs
	$$(LAYOUT_ENV) $$(call run_backend_stage,$(1),$(BUILD)/logs/$(1).json) > $(BUILD)/logs/$(1).log 2>&1 || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }

$(1): $(BUILD)/$(2).odb
endef

$(eval $(call backend_stage,cts,cts,$(BUILD)/place.odb flow/scan_order.tcl))
$(eval $(call backend_stage,global_route,global_route,$(BUILD)/cts.odb))
$(eval $(call backend_stage,route,route,$(BUILD)/global_route.odb))
$(eval $(call backend_stage,eco,eco,$(BUILD)/route.odb))
$(foreach stage,$(VARIANT_BACKEND_STAGES),$(eval $(call backend_stage,$(stage),$(stage),$(BUILD)/$(VARIANT_INPUT_$(stage)).odb)))
$(eval $(call backend_stage,finish,final,$(BUILD)/$(FINISH_INPUT).odb))

# The finish stage writes the DEF and netlist beside its database.
$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb
	@test -f $@

# GDS: the kit's cell layouts merged into the routed DEF; the SRAM macros have no layout in the kit
$(BUILD)/stamps/gds: scripts/merge_gds.py $(BUILD)/final.def FORCE
	$(stamp)

$(BUILD)/final.gds: $(BUILD)/stamps/gds
	$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/final.def --out $@ --top $(DESIGN) \
	    --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	        $(foreach macro,fakeregfile_128x64 fakeram7_64x256 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
	    --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	    --empty '^fake(ram|regfile)' > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

gds: $(BUILD)/final.gds

# hand-off views: Liberty of each mode at each corner in a session of its own, the LEF abstract and
# SPEF with the functional slow one, the SDC of each mode at each corner, the GDS and the final netlist
$(BUILD)/stamps/views: flow/views.tcl $(BACKEND_SETTINGS) $(MODE_SDC) tools/tools.mk tools/backend_tools.mk tools/run_backend_stage.tcl $(BUILD)/final.odb FORCE
	$(stamp)

$(VIEWS)/$(DESIGN)_slow.lib: $(BUILD)/stamps/views
	@mkdir -p $(VIEWS) $(BUILD)/logs
	$(LAYOUT_ENV) VIEW_CORNER=slow $(call run_backend_stage,views,$(BUILD)/logs/views_slow.json) > $(BUILD)/logs/views_slow.log 2>&1 || { tail -20 $(BUILD)/logs/views_slow.log; exit 1; }
	$(LAYOUT_ENV) VIEW_CORNER=fast $(call run_backend_stage,views,$(BUILD)/logs/views_fast.json) > $(BUILD)/logs/views_fast.log 2>&1 || { tail -20 $(BUILD)/logs/views_fast.log; exit 1; }
	$(LAYOUT_ENV) VIEW_CORNER=slow VIEW_MODE=shift $(call run_backend_stage,views,$(BUILD)/logs/views_shift_slow.json) > $(BUILD)/logs/views_shift_slow.log 2>&1 || { tail -20 $(BUILD)/logs/views_shift_slow.log; exit 1; }
	$(LAYOUT_ENV) VIEW_CORNER=fast VIEW_MODE=shift $(call run_backend_stage,views,$(BUILD)/logs/views_shift_fast.json) > $(BUILD)/logs/views_shift_fast.log 2>&1 || { tail -20 $(BUILD)/logs/views_shift_fast.log; exit 1; }

$(VIEWS)/$(DESIGN)_fast.lib $(VIEWS)/$(DESIGN)_shift_slow.lib $(VIEWS)/$(DESIGN)_shift_fast.lib $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).spef: $(VIEWS)/$(DESIGN)_slow.lib
	@test -f $@

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(BUILD)/final.v
	@mkdir -p $(VIEWS)
	cp $< $@

# The SDC of a mode at a corner, NAME_MODE_CORNER.sdc, resolves the port budgets' clock reference
# in a plain timing session of the final netlist and SPEF, as sign-off resolves it.
VIEW_REPORTS := $(BUILD)/reports/views
PORT_TIMING := scripts/port_timing.tcl flow/settings.tcl
STA = sta -no_splash -exit -threads $(THREADS)
MODELS := $(addprefix $(VIEWS)/$(DESIGN)_,slow.lib fast.lib shift_slow.lib shift_fast.lib)
HANDOFF_SDC := $(foreach mode,func shift,$(foreach corner,slow fast,$(VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))
view_timing = mode=$$(echo $(1) | cut -d_ -f1); name=$$(echo $(1) | cut -d_ -f2); \
    corner=$$(case $$name in slow) echo SS;; fast) echo FF;; esac); \
    model=$(VIEWS)/$(DESIGN)_$$(echo $(1) | sed 's/^func_//').lib; \
    common="CORNER=$$corner NETLIST=$(BUILD)/final.v SPEF=$(VIEWS)/$(DESIGN).spef REPORT_DIR=$(VIEW_REPORTS)"

$(VIEWS)/$(DESIGN)_%.sdc: scripts/handoff_sdc.tcl $(PORT_TIMING) $(MODE_SDC) $(VIEWS)/$(DESIGN).spef $(BUILD)/final.v
	@mkdir -p $(VIEW_REPORTS)
	@$(call view_timing,$*); log=$(VIEW_REPORTS)/handoff_sdc_$*.log; \
	env $$common MODE=$$mode VIEWS_DIR=$(VIEWS) $(STA) scripts/handoff_sdc.tcl > $$log 2>&1; status=$$?; \
	grep -E "^(FAIL|handoff_sdc)" $$log; test $$status = 0

# Each SDC times the netlist as the block's own, and the Liberty model under it keeps every
# boundary check of the block, none looser.
$(VIEW_REPORTS)/compare_%.txt: $(VIEWS)/$(DESIGN)_%.sdc $(MODELS) scripts/port_slacks.tcl scripts/compare_port_slacks.tcl
	@$(call view_timing,$*); slacks=$(VIEW_REPORTS)/port_slacks_$${mode}_$$corner; \
	env $$common SDC=$< SLACKS=$${slacks}_handoff.csv $(STA) scripts/port_slacks.tcl > $(VIEW_REPORTS)/port_slacks_$*.log 2>&1 \
	    || { tail -5 $(VIEW_REPORTS)/port_slacks_$*.log; exit 1; }; \
	env $$common SDC=$< SLACKS=$${slacks}_model.csv MODEL=$$model $(STA) scripts/port_slacks.tcl \
	    > $(VIEW_REPORTS)/model_slacks_$*.log 2>&1 || { tail -5 $(VIEW_REPORTS)/model_slacks_$*.log; exit 1; }; \
	status=0; \
	tclsh scripts/compare_port_slacks.tcl sdc $${slacks}_block.csv $${slacks}_handoff.csv "$$mode at $$corner" > $@.new || status=1; \
	tclsh scripts/compare_port_slacks.tcl model $${slacks}_block.csv $${slacks}_model.csv "$$mode at $$corner" >> $@.new || status=1; \
	grep -E "^(FAIL|pass|note)" $@.new; mv $@.new $@; test $$status = 0

# The lane margin table, from the views' SPEF; LAYOUT_RUN names the run in its first line.
LAYOUT_RUN ?= an unnumbered run in $(BUILD)
$(VIEWS)/lane_margins.rst: scripts/lane_margins.tcl scripts/final_timing.tcl $(VIEWS)/$(DESIGN).spef $(BUILD)/final.def
	@mkdir -p $(VIEW_REPORTS)
	@$(call lane_table,$(VIEWS)/$(DESIGN).spef,$(VIEW_REPORTS),$(VIEWS)/lane_margins)

VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v .spef) $(MODELS) $(HANDOFF_SDC) $(VIEWS)/lane_margins.rst
views: $(VIEW_FILES) $(patsubst $(VIEWS)/$(DESIGN)_%.sdc,$(VIEW_REPORTS)/compare_%.txt,$(HANDOFF_SDC))

# a small picture of the layout for the README
$(BUILD)/layout.png: scripts/layout_image.tcl $(BUILD)/final.def
	LAYOUT_DEF=$(BUILD)/final.def LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) \
	    scripts/layout_image.tcl > $(BUILD)/logs/layout_image.log 2>&1 || { tail -20 $(BUILD)/logs/layout_image.log; exit 1; }

layout_image: $(BUILD)/layout.png

# Hold buffers and hold misses by endpoint class, on one database at each corner and mode: on the
# clock tree stage's checkpoint before repair by default, or HOLD_DB with HOLD_SPEF ({corner} in
# the name stands for SS or FF). HOLD_LIMITS bounds the buffers by class ({class limit ...}).
HOLD_DB ?= $(BUILD)/cts_trees.odb
HOLD_SPEF ?= estimate
HOLD_MODES ?= func shift
HOLD_CORNERS ?= SS FF
HOLD_LIMITS ?=
HOLD_REPORTS ?= $(BUILD)/reports

.PHONY: hold-classes
hold-classes:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@failed=0; for mode in $(HOLD_MODES); do for corner in $(HOLD_CORNERS); do \
	    log=$(BUILD)/logs/hold_classes_$$(basename $(HOLD_DB) .odb)_$${mode}_$$corner.log; \
	    $(LAYOUT_ENV) HOLD_DB=$(HOLD_DB) SPEF='$(HOLD_SPEF)' CORNER=$$corner MODE=$$mode HOLD_LIMITS='$(HOLD_LIMITS)' REPORT_DIR=$(HOLD_REPORTS) \
	        $(RUN_LAYOUT) scripts/hold_classes.tcl > $$log 2>&1; status=$$?; \
	    grep -E "^(\||hold_classes|pass|FAIL)" $$log; \
	    test $$status = 0 || failed=1; \
	done; done; test $$failed = 0
