# Release 1.2: the full-layer respin of revision 0x02, read by the Makefile. The patches in eco/ go
# into a copy of the RTL, the testbench and the unit benches in the respin's build folder, which a
# second make lays out by the rules of release 1.0 with the settings and stages of the layout
# variant flow/variants/respin.*: spare islands before placement, the SRAM clocks to their planned
# advance, and power recovery after routing. Releases 1.0 and 1.1 are built as before.

RESPIN := rumilly_pta_respin
RESPIN_BUILD ?= build/$(RESPIN)
RESPIN_SRC := $(RESPIN_BUILD)/src
RESPIN_RTL := $(addprefix $(RESPIN_SRC)/,$(RTL_FILES))
RESPIN_VARIANT ?= respin
RESPIN_MAKE = $(MAKE) --no-print-directory BUILD=$(RESPIN_BUILD) FLOW_VARIANT=$(RESPIN_VARIANT) RTL_FILES='$(RESPIN_RTL)'

.PHONY: respin-source respin-place respin-check-floorplan respin-early respin-ci respin respin-gds \
    respin-views respin-equivalence respin-check-final respin-spares respin-hold respin-compare-views \
    respin-function respin-signoff respin-check-own-bad

# Only the top make, on release 1.0's folder, sees these rules: the makes that lay out the other
# revisions on their own folders must not.
ifeq ($(abspath $(BUILD)),$(abspath build/$(DESIGN)))

$(RESPIN_BUILD)/stamps/source: $(ECO_COPIED) $(ECO_PATCHES) design.json FORCE
	$(stamp)

$(RESPIN_SRC)/design.json: $(RESPIN_BUILD)/stamps/source
	@rm -rf $(RESPIN_SRC) && mkdir -p $(RESPIN_SRC)
	@tar cf - $(ECO_COPIED) | tar xf - -C $(RESPIN_SRC)
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(RESPIN_SRC) < $$patch || { echo "respin: $$patch does not apply"; exit 1; }; done
	@sed -e 's#"rtl/#"$(RESPIN_SRC)/rtl/#' -e 's#"tb/#"$(RESPIN_SRC)/tb/#' design.json > $@
	@echo "respin: $(RESPIN_SRC) holds the sources with $(notdir $(ECO_PATCHES))"

respin-source: $(RESPIN_SRC)/design.json

# synthesis of the patched copy by release 1.0's script, and the layout to detailed placement
respin-place: respin-source
	@$(RESPIN_MAKE) place

respin-check-floorplan: respin-place
	@$(RESPIN_MAKE) check-floorplan

respin-early: respin-place
	signoff run signoff/$(RESPIN).toml --early $(RESPIN_BUILD)/place.def --out build/signoff/$(RESPIN).early

# what every landing runs of the respin: its flow to placement, the floorplan check, early sign-off
respin-ci: respin-check-floorplan respin-early

# the rest of the layout, the GDS and the hand-off views
respin: respin-source
	@$(RESPIN_MAKE) gds

respin-gds: respin

respin-views: respin
	@$(RESPIN_MAKE) views LAYOUT_RUN='$(LAYOUT_RUN)'
	@python3 scripts/spare_table.py $(RESPIN_BUILD)/final.def --run '$(LAYOUT_RUN)' \
	    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef > $(RESPIN_BUILD)/views/spare_islands.rst

views: respin-views

# the patched testbench's sign-off checks on the respin's copy, for every landing
respin-function: respin-source
	signoff run signoff/$(RESPIN).toml --only lock,design,bench --out build/signoff/$(RESPIN).function

# the respin's netlist against the patched RTL; the spare flops are no part of the function and
# leave a copy of the netlist first, as the scan outputs leave the reference
RESPIN_EQUIVALENCE := $(RESPIN_BUILD)/equivalence
respin-equivalence: respin
	@mkdir -p $(RESPIN_BUILD)/logs
	python3 scripts/drop_spares.py $(RESPIN_BUILD)/final.v $(RESPIN_BUILD)/final_no_spares.v
	$(EQUIVALENCE) $(RESPIN_EQUIVALENCE) $(RESPIN_BUILD)/final_no_spares.v $(RESPIN_BUILD)/synth_stages $(RESPIN_RTL) \
	    > $(RESPIN_BUILD)/logs/equivalence.log 2>&1; status=$$?; grep -E "Verdict" $(RESPIN_BUILD)/logs/equivalence.log; test $$status = 0

# floorplan, pin, M7 and scan targets on the respin's final layout
respin-check-final: respin
	@$(RESPIN_MAKE) check-final

# the spares by kind and island, their reach, ties, chains and trees, and release 1.1's change made
# from them, on the final layout
SPARE_SETTINGS = $(shell tclsh scripts/spare_settings.tcl flow/variants/respin.tcl)
SPARE_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(wildcard $(PLATFORM_DIR)/lef/fake*.lef)
SPARE_CHECK = python3 scripts/check_spares.py $(SPARE_SETTINGS) --share-range 0.8:1.5 --lef $(SPARE_LEFS)
respin-spares: respin
	@mkdir -p $(RESPIN_BUILD)/logs
	@$(SPARE_CHECK) --def $(RESPIN_BUILD)/final.def > $(RESPIN_BUILD)/logs/check_spares.log 2>&1; status=$$?; \
	grep -E "^(pass|FAIL|check_spares)" $(RESPIN_BUILD)/logs/check_spares.log; test $$status = 0

# The respin's own checks must each reject their bad input: an island cut out, a spare output
# wired into the logic, a spare flop on a clock tree, a changed register moved away from the islands
# that its change needs (which pooled islands would still serve), views with a pin moved and an arc
# dropped against release 1.1's, release 1.1's layout against the hold buffer
# limits, and a register without a clock, which the clock check must not pass over as it does the
# spare flops.
respin-check-own-bad: BAD_LOGS = $(RESPIN_BUILD)/logs
respin-check-own-bad: respin
	@mkdir -p $(RESPIN_BUILD)/logs $(RESPIN_BUILD)/bad
	@for case in cut_island wired_output clocked_flop pooled_only; do \
	    python3 $(OWN_BAD)/spares_$$case.py $(RESPIN_BUILD)/final.def > $(RESPIN_BUILD)/bad/spares_$$case.def || exit 1; done
	$(call expect_failure,spares_cut_island,$(SPARE_CHECK) --def $(RESPIN_BUILD)/bad/spares_cut_island.def,2,^FAIL  (content|reach):)
	$(call expect_failure,spares_wired_output,$(SPARE_CHECK) --def $(RESPIN_BUILD)/bad/spares_wired_output.def,2,^FAIL  (outputs|shared nets):)
	$(call expect_failure,spares_clocked_flop,$(SPARE_CHECK) --def $(RESPIN_BUILD)/bad/spares_clocked_flop.def,3,^FAIL  (inputs|shared nets|clock nets):)
	$(call expect_failure,spares_pooled_only,$(SPARE_CHECK) --def $(RESPIN_BUILD)/bad/spares_pooled_only.def,1,^FAIL  release 1.1 change at u_registers.u_slave.s_axi_rdata\[9\]:)
	$(call expect_failure,hold_limits,$(MAKE) --no-print-directory BUILD=$(RESPIN_BUILD) FLOW_VARIANT=respin hold-classes HOLD_DB=$(abspath $(ECO_BUILD))/final.odb HOLD_MODES=func HOLD_CORNERS=FF HOLD_SPEF=$(ECO_BUILD)/final.spef HOLD_LIMITS='$(RESPIN_HOLD_LIMITS)' HOLD_REPORTS=$(abspath $(RESPIN_BUILD))/bad,2,^FAIL  [0-9]+ hold buffers)
	@rm -rf $(RESPIN_BUILD)/bad/views_compare && mkdir -p $(RESPIN_BUILD)/bad/views_compare
	@cp $(addprefix $(RESPIN_BUILD)/views/$(DESIGN)_,slow.lib fast.lib shift_slow.lib shift_fast.lib) $(RESPIN_BUILD)/bad/views_compare/
	@awk -f $(OWN_BAD)/misplaced_abstract.awk $(RESPIN_BUILD)/views/$(DESIGN).lef > $(RESPIN_BUILD)/bad/views_compare/$(DESIGN).lef
	@awk -f $(OWN_BAD)/dropped_arc.awk $(RESPIN_BUILD)/views/$(DESIGN)_slow.lib > $(RESPIN_BUILD)/bad/views_compare/$(DESIGN)_slow.lib
	$(call expect_failure,compare_views_new_layout,python3 scripts/compare_views.py --new-layout $(ECO_BUILD)/views $(RESPIN_BUILD)/bad/views_compare,2,^FAIL  (LEF differs: 1 shapes gone, 1 new|$(DESIGN)_slow.lib: 970 arcs against 969, 1 gone))
	@python3 $(OWN_BAD)/unclocked_register.py $(RESPIN_BUILD)/final.def > $(RESPIN_BUILD)/bad/unclocked_register.def
	$(call expect_failure,unclocked_register,CORNER=SS LAYOUT_DEF=$(RESPIN_BUILD)/bad/unclocked_register.def SPEF=build/signoff/$(RESPIN)/parasitics/SS.spef $(RUN_LAYOUT) scripts/measure_clocks.tcl,1,^FAIL  measure_clocks could not run: u_control.unit_flush.*has 0 clocks)
	@rm -f $(RESPIN_BUILD)/bad/*.def

# hold buffers by endpoint class on the final database, against the respin's limits
RESPIN_HOLD_LIMITS := all 500 {fakeram7_64x256 write data} 200
respin-hold: respin
	@$(RESPIN_MAKE) hold-classes HOLD_DB=$(RESPIN_BUILD)/final.odb HOLD_MODES=func HOLD_CORNERS=FF \
	    HOLD_SPEF='build/signoff/$(RESPIN)/parasitics/{corner}.spef' HOLD_LIMITS='$(RESPIN_HOLD_LIMITS)'

# the respin's views against release 1.1's: the LEF's size and pins, every Liberty arc
respin-compare-views: respin-views eco-views
	@mkdir -p $(RESPIN_BUILD)/reports
	@python3 scripts/compare_views.py --new-layout $(ECO_BUILD)/views $(RESPIN_BUILD)/views --arcs-csv $(RESPIN_BUILD)/reports/arc_changes.csv \
	    > $(RESPIN_BUILD)/reports/compare_views.txt; status=$$?; cat $(RESPIN_BUILD)/reports/compare_views.txt; test $$status = 0

# Sign-off of release 1.2: the command on its own configuration, then the own checks on its layout,
# netlist, views and patched RTL
RESPIN_OWN = OWN_SPEF='build/signoff/$(RESPIN)/parasitics/{corner}.spef' RESET_RTL=$(RESPIN_SRC)/rtl

# Release 1.2 has goals on the pending list, which the release bars do not allow, so a release run
# judges it without them and says so.
respin-signoff: respin-views
	@status=0; \
	$(if $(filter --release,$(SIGNOFF_FLAGS)),echo "respin: no release bars for release 1.2 (its goals are pending in signoff/pending)";) \
	signoff run signoff/$(RESPIN).toml -j $(THREADS) $(filter-out --release,$(SIGNOFF_FLAGS)) || status=1; \
	$(RESPIN_MAKE) signoff-own $(RESPIN_OWN) || status=1; \
	$(MAKE) --no-print-directory respin-equivalence || status=1; \
	$(MAKE) --no-print-directory respin-check-final || status=1; \
	$(MAKE) --no-print-directory respin-spares || status=1; \
	$(MAKE) --no-print-directory respin-hold || status=1; \
	$(MAKE) --no-print-directory respin-compare-views || status=1; \
	$(MAKE) --no-print-directory respin-check-own-bad || status=1; \
	exit $$status

# any target of the respin's own make, while working: make respin-make-cts
respin-make-%: respin-source
	@$(RESPIN_MAKE) $*

endif
