# Release 1.5: the 20 GBd grade of revision 0x03 with release 1.4's clock gating, read by the
# Makefile. The copy takes release 1.4's patches and, where the grade needs RTL changes, those of
# eco/rtl_fast.patch; a second make lays it out with the variant flow/variants/fast.*: release 1.4's
# stages and settings at the grade's constraints (constraints/fast).

FAST := rumilly_pta_fast
FAST_BUILD ?= build/$(FAST)
FAST_SRC := $(FAST_BUILD)/src
FAST_PERIOD_NS := 0.8
FAST_RTL_PATCH := $(wildcard eco/rtl_fast.patch)
FAST_PATCHES := $(GATED_PATCHES) $(FAST_RTL_PATCH)
FAST_RTL := $(addprefix $(FAST_SRC)/,$(RTL_FILES))
FAST_VARIANT ?= fast
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) FLOW_VARIANT=$(FAST_VARIANT) RTL_FILES='$(FAST_RTL)'

.PHONY: fast-source fast-place fast-check-floorplan fast-early fast-ci fast fast-gds fast-views \
    fast-function fast-enables fast-enables-bad fast-equivalence fast-check-final fast-spares fast-hold \
    fast-released fast-compare-views fast-port-slacks fast-activity fast-classes fast-same-1.4 \
    fast-window fast-check-own-bad fast-signoff

ifeq ($(abspath $(BUILD)),$(abspath build/$(DESIGN)))

# The patched copy, and a design description that points at it, with the grade's clocks: the
# locked runs and release 1.4's levels run, each at the grade's core period.
$(FAST_BUILD)/stamps/source: $(ECO_COPIED) $(FAST_PATCHES) design.json scripts/grade_design.py FORCE
	$(stamp)

$(FAST_SRC)/design.json: $(FAST_BUILD)/stamps/source
	@rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC)
	@tar cf - $(ECO_COPIED) | tar xf - -C $(FAST_SRC)
	@for patch in $(FAST_PATCHES); do \
	    patch -p1 -s -d $(FAST_SRC) < $$patch || { echo "fast: $$patch does not apply"; exit 1; }; done
	@sed -e 's#"rtl/#"$(FAST_SRC)/rtl/#' -e 's#"tb/#"$(FAST_SRC)/tb/#' \
	    -e 's#^\( *\)"tests/cases"$$#&,\n\1"eco/cases"#' \
	    -e '/"plusargs": \[/,/\]/{s#"$$#",#;s#^\( *\)\]#\1  "$(GATED_BENCH_RUNS)"\n&#}' design.json > $(FAST_SRC)/design_17gbd.json
	@python3 scripts/grade_design.py $(FAST_SRC)/design_17gbd.json $(FAST_SRC) $(FAST_SRC) $(FAST_PERIOD_NS) $(FUNC_SDC_FAST) > $@.new
	@mv $@.new $@
	@echo "fast: $(FAST_SRC) holds the sources with $(notdir $(FAST_PATCHES)), clocked at $(FAST_PERIOD_NS) ns"

FUNC_SDC_FAST := constraints/fast/func.sdc

$(FAST_RTL): $(FAST_SRC)/design.json
	@test -f $@

fast-source: $(FAST_SRC)/design.json

# synthesis of the copy by release 1.0's script at the grade's constraints, and the layout to
# detailed placement
fast-place: fast-source
	@$(FAST_MAKE) place

fast-check-floorplan: fast-place
	@$(FAST_MAKE) check-floorplan

fast-early: fast-place
	signoff run signoff/$(FAST).toml --early $(FAST_BUILD)/place.def --out build/signoff/$(FAST).early

# what every landing runs of release 1.5's layout: its flow to placement, the floorplan check and
# early sign-off
fast-ci: fast-check-floorplan fast-early

# the rest of the layout, the GDS and the hand-off views with the spare table
fast: fast-source
	@$(FAST_MAKE) gds

fast-gds: fast

fast-views: fast
	@$(FAST_MAKE) views LAYOUT_RUN='$(LAYOUT_RUN)'
	@python3 scripts/spare_table.py $(FAST_BUILD)/final.def --run '$(LAYOUT_RUN)' \
	    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef > $(FAST_BUILD)/views/spare_islands.rst

views: fast-views

# sign-off's function checks, coverage and mutants on the copy at the grade's clocks
fast-function: fast-source
	signoff run signoff/$(FAST).toml --only lock,design,bench,coverage,mutants --out build/signoff/$(FAST).function

# release 1.4's enable check on the copy, at the grade's core period
fast-enables: fast-source
	BENCH_DESIGN=$(FAST_SRC)/design.json BENCH_TB=$(FAST_SRC)/tb BENCH_DIR=$(FAST_BUILD)/bench tests/run_bench.sh

# the final netlist against the copy's RTL, with the spares taken out of a copy
fast-equivalence: fast
	@mkdir -p $(FAST_BUILD)/logs
	python3 scripts/drop_spares.py $(FAST_BUILD)/final.v $(FAST_BUILD)/final_no_spares.v
	$(EQUIVALENCE) $(FAST_BUILD)/equivalence $(FAST_BUILD)/final_no_spares.v $(FAST_BUILD)/synth_stages $(FAST_RTL) \
	    > $(FAST_BUILD)/logs/equivalence.log 2>&1; status=$$?; grep -E "Verdict" $(FAST_BUILD)/logs/equivalence.log; test $$status = 0

# Control's strobe window against the specification's S and W at each grade: release 1.4's copy
# at 941.18 ps and release 1.5's at 800 ps pass, and release 1.4's window at 800 ps must fail.
FAST_BAD := $(FAST_BUILD)/bad
fast-window: BAD_LOGS = $(FAST_BUILD)/logs
fast-window: fast-source gated-source
	@mkdir -p $(FAST_BUILD)/logs $(FAST_BAD)
	UNIT_RTL=$(GATED_SRC)/rtl UNIT_PERIOD_PS=941.18 UNIT_WORK=$(FAST_BUILD)/unit/window_1.4 tests/unit/window/run.sh
	UNIT_RTL=$(FAST_SRC)/rtl UNIT_PERIOD_PS=800 UNIT_WORK=$(FAST_BUILD)/unit/window tests/unit/window/run.sh
	$(call expect_failure,window_1_4_at_800,UNIT_RTL=$(GATED_SRC)/rtl UNIT_PERIOD_PS=800 UNIT_WORK=$(FAST_BAD)/window tests/unit/window/run.sh,2,^(strobe|start) +gap 11 cycles: .*FAIL$$)

# The copy's RTL against release 1.4's, unit by unit: every unit but control, the top included, is
# the same text, which no proof needs to pair, and control's one change, the strobe window, is
# what the window test judges.
FAST_SAME_UNITS = --proved "rumilly_acq_ctrl=the strobe window test (make fast-window)" \
    --only "rumilly_acq_ctrl=LIVE_CYCLES = 12=>LIVE_CYCLES = 10"
fast-same-1.4: fast-source gated-source fast-window
	@python3 scripts/same_units.py $(GATED_SRC)/rtl $(FAST_SRC)/rtl $(FAST_SAME_UNITS)

# floorplan, pin, M7 and scan targets on the final layout
fast-check-final: fast
	@$(FAST_MAKE) check-final

# the spare islands, by release 1.2's check; a miss of release 1.1's change alone that signoff/pending
# lists under fast_spares_release_1_1 is reported as open
fast-spares: fast
	@mkdir -p $(FAST_BUILD)/logs
	@$(SPARE_CHECK) --def $(FAST_BUILD)/final.def > $(FAST_BUILD)/logs/check_spares.log 2>&1; status=$$?; \
	grep -E "^(pass|FAIL|check_spares)" $(FAST_BUILD)/logs/check_spares.log; \
	if [ $$status != 0 ] && grep -q '^fast_spares_release_1_1 ' $(PENDING) \
	    && grep -q '^FAIL' $(FAST_BUILD)/logs/check_spares.log \
	    && ! grep '^FAIL' $(FAST_BUILD)/logs/check_spares.log | grep -v -q '^FAIL  release 1.1 change at '; then \
	    echo "OPEN  release 1.1's change does not fit the islands at every end, listed in signoff/pending as fast_spares_release_1_1"; \
	    status=0; fi; \
	test $$status = 0

# hold buffers by endpoint class at the final database, at most release 1.4's in all and on the
# FFT bank write data; a miss listed in signoff/pending under fast_hold_buffers is reported as open
FAST_HOLD_LIMITS := all 2366 {fakeram7_64x256 write data} 1120
fast-hold: fast
	@if $(FAST_MAKE) hold-classes HOLD_DB=$(FAST_BUILD)/final.odb HOLD_MODES=func HOLD_CORNERS=FF \
	    HOLD_SPEF='build/signoff/$(FAST)/parasitics/{corner}.spef' HOLD_LIMITS='$(FAST_HOLD_LIMITS)'; then :; \
	elif grep -q '^fast_hold_buffers ' $(PENDING) \
	    && ! grep -E '^FAIL' $(FAST_BUILD)/logs/hold_classes_final_func_FF.log | grep -v -q 'hold buffers'; then \
	    echo "OPEN  hold buffer limits missed, listed in signoff/pending as fast_hold_buffers"; \
	else exit 1; fi

# A rebuild must give the signed-off layout again.
FAST_DEF_SHA := eco/release_1.5_final_def.sha256
fast-released: fast
	@test -f $(FAST_DEF_SHA) || { echo "fast: no checksum $(FAST_DEF_SHA) is recorded yet"; exit 1; }
	@echo "$$(cat $(FAST_DEF_SHA))  $(FAST_BUILD)/final.def" | sha256sum --check --quiet \
	    || { echo "fast: $(FAST_BUILD)/final.def is not release 1.5's, whose SHA-256 is $$(cat $(FAST_DEF_SHA))"; exit 1; }
	@echo "fast: $(FAST_BUILD)/final.def is release 1.5's ($$(cut -c1-12 $(FAST_DEF_SHA)))"

# the views against release 1.4's: the LEF's size and pins, every Liberty arc
fast-compare-views: fast-views gated-views
	@mkdir -p $(FAST_BUILD)/reports
	@python3 scripts/compare_views.py --new-layout $(GATED_BUILD)/views $(FAST_BUILD)/views --arcs-csv $(FAST_BUILD)/reports/arc_changes.csv \
	    > $(FAST_BUILD)/reports/compare_views.txt; status=$$?; cat $(FAST_BUILD)/reports/compare_views.txt; test $$status = 0

# the port slacks of the views' checks against release 1.4's
fast-port-slacks: fast-views gated-views
	@mkdir -p $(FAST_BUILD)/reports
	python3 scripts/port_slack_changes.py $(GATED_BUILD)/reports/views $(FAST_BUILD)/reports/views \
	    --title "the view checks' port slack tables of release 1.4 and release 1.5" > $(FAST_BUILD)/reports/port_slacks.rst

# Each gate's open share in the sign-off power run's activity against its enable duty in the RTL
# workload run at the grade
FAST_DUTIES := $(FAST_BUILD)/bench/verilator/logs/run0.log
FAST_ACTIVITY := build/signoff/$(FAST)/activity/activity.tcl
fast-activity:
	@mkdir -p $(FAST_BUILD)/reports
	@python3 scripts/gate_activity.py --activity $(FAST_ACTIVITY) --duties $(FAST_DUTIES) --table $(FAST_BUILD)/reports/gate_activity.csv

# A layout's path classes and port budgets at the grade, both modes, setup at SS under CLASS_BELOW ps
# (0: the failing ones) and hold at FF under 0 ps: CLASS_DB, CLASS_SPEF ({corner} for the corner),
# CLASS_DIR, CLASS_TITLE
CLASS_DB ?= $(GATED_BUILD)/final.odb
CLASS_SPEF ?= build/signoff/$(GATED)/parasitics/{corner}.spef
CLASS_DIR ?= $(FAST_BUILD)/classes/release_1.4
CLASS_TITLE ?= release 1.4's final layout under the 20 GBd grade's constraints
CLASS_BELOW ?= 0
fast-classes:
	@mkdir -p $(CLASS_DIR)
	@failed=0; for mode in func shift; do for corner in SS FF; do \
	    TIMING_DB=$(CLASS_DB) SPEF='$(CLASS_SPEF)' CORNER=$$corner MODE=$$mode GRADE_SDC=constraints/fast/$$mode.sdc BELOW_PS=$$([ $$corner = SS ] && echo $(CLASS_BELOW) || echo 0) \
	    REPORT=$(CLASS_DIR)/$${mode}_$$corner.csv $(OWN_TIMEOUT) $(RUN_LAYOUT) scripts/grade_timing.tcl \
	        > $(CLASS_DIR)/$${mode}_$$corner.log 2>&1 || { failed=1; tail -3 $(CLASS_DIR)/$${mode}_$$corner.log; }; \
	    grep -E "^grade_timing: .* endpoints" $(CLASS_DIR)/$${mode}_$$corner.log; \
	done; done; test $$failed = 0
	@python3 scripts/path_classes.py --title "$(CLASS_TITLE)" --below $(CLASS_BELOW) \
	    $(addprefix $(CLASS_DIR)/,func_SS.csv func_FF.csv shift_SS.csv shift_FF.csv) > $(CLASS_DIR)/classes.rst
	@echo "fast: path classes in $(CLASS_DIR)/classes.rst"

# Release 1.5's new and changed own checks must each reject a bad input: the clock check's 68 ps
# bound on release 1.4's layout, the lane table at the grade with two lanes' ports detoured, the
# class table from a malformed endpoint table and from a layout without its parasitics, the unit
# comparison with one unit changed and with control changed beyond its window, the spare check's
# miss with no pending row, the grade's design description from one already at a grade,
# the hold buffer limits below the layout's count with no pending row, the views with a pin moved
# and an arc dropped against release 1.4's, the activity comparison with one gate's duty changed,
# and release 1.4's DEF where release 1.5's is expected.
fast-check-own-bad: BAD_LOGS = $(FAST_BUILD)/logs
fast-check-own-bad: fast-views gated-views
	@mkdir -p $(FAST_BUILD)/logs $(FAST_BAD)
	$(call expect_failure,skew_limit_68,BUILD_DIR=$(abspath $(GATED_BUILD)) FLOW_VARIANT=fast CORNER=SS LAYOUT_DEF=$(GATED_BUILD)/final.def SPEF=build/signoff/$(GATED)/parasitics/SS.spef SKEW_LIMIT=68 $(OWN_TIMEOUT) $(RUN_LAYOUT) scripts/measure_clocks.tcl,1,^FAIL  core_clk skew [0-9.]+ ps.*limit 68)
	$(call expect_failure,lane_margins_127,BUILD_DIR=$(abspath $(FAST_BUILD)) FLOW_VARIANT=fast CORNER=SS LAYOUT_DEF=$(FAST_BUILD)/final.def SPEF='build/signoff/$(FAST)/parasitics/SS.spef $(OWN_BAD)/detoured_ports.spef' REPORT_DIR=$(FAST_BAD) LANE_WINDOW_PS=127 $(OWN_TIMEOUT) $(RUN_LAYOUT) scripts/lane_margins.tcl,2,^FAIL  lane (xq|yi):)
	@printf 'kind,mode\nmax,func\n' > $(FAST_BAD)/classes.csv
	$(call expect_failure,path_classes,python3 scripts/path_classes.py --title bad $(FAST_BAD)/classes.csv,1,^FAIL  path_classes could not run: .*columns)
	$(call expect_failure,grade_timing,TIMING_DB=$(FAST_BUILD)/final.odb SPEF=$(FAST_BAD)/none_{corner}.spef CORNER=SS MODE=func GRADE_SDC=constraints/fast/func.sdc REPORT=$(FAST_BAD)/timing.csv $(OWN_TIMEOUT) $(RUN_LAYOUT) scripts/grade_timing.tcl,1,^FAIL  grade_timing could not run: no parasitics)
	@rm -rf $(FAST_BAD)/rtl && cp -r $(FAST_SRC)/rtl $(FAST_BAD)/rtl && echo "// changed" >> $(FAST_BAD)/rtl/rumilly_estimator.sv
	$(call expect_failure,same_units,python3 scripts/same_units.py $(GATED_SRC)/rtl $(FAST_BAD)/rtl $(FAST_SAME_UNITS),1,^FAIL  rumilly_estimator: changed)
	@sed -i 's/ARM_DELAY = 10;/ARM_DELAY = 11;/' $(FAST_BAD)/rtl/rumilly_acq_ctrl.sv
	$(call expect_failure,same_units_control,python3 scripts/same_units.py $(GATED_SRC)/rtl $(FAST_BAD)/rtl $(FAST_SAME_UNITS),1,^FAIL  rumilly_acq_ctrl: changed beyond)
	$(call expect_failure,grade_design,python3 scripts/grade_design.py $(FAST_SRC)/design.json $(FAST_SRC) $(FAST_SRC) 0.8 constraints/fast/func.sdc,1,^FAIL  grade_design could not run: the bench runs)
	$(call expect_failure,spares_not_pending,$(MAKE) --no-print-directory fast-spares PENDING=/dev/null,1,^FAIL  release 1.1 change at )
	$(call expect_failure,hold_limits_not_pending,$(MAKE) --no-print-directory fast-hold PENDING=/dev/null FAST_HOLD_LIMITS='all 1 {fakeram7_64x256 write data} 0',1,^FAIL  [0-9]+ hold buffers in all)
	@rm -rf $(FAST_BAD)/views_compare && mkdir -p $(FAST_BAD)/views_compare
	@cp $(addprefix $(FAST_BUILD)/views/$(DESIGN)_,slow.lib fast.lib shift_slow.lib shift_fast.lib) $(FAST_BAD)/views_compare/
	@awk -f $(OWN_BAD)/misplaced_abstract.awk $(FAST_BUILD)/views/$(DESIGN).lef > $(FAST_BAD)/views_compare/$(DESIGN).lef
	@awk -f $(OWN_BAD)/dropped_arc.awk $(FAST_BUILD)/views/$(DESIGN)_slow.lib > $(FAST_BAD)/views_compare/$(DESIGN)_slow.lib
	$(call expect_failure,compare_views_1_4,python3 scripts/compare_views.py --new-layout $(GATED_BUILD)/views $(FAST_BAD)/views_compare,2,^FAIL  (LEF differs: 1 shapes gone, 1 new|$(DESIGN)_slow.lib: [0-9]+ arcs against [0-9]+, 1 gone))
	@awk '/^gate duty / && !done { $$4 = $$5; done = 1 } { print }' $(FAST_DUTIES) > $(FAST_BAD)/duties.log
	$(call expect_failure,gate_activity,python3 scripts/gate_activity.py --activity $(FAST_ACTIVITY) --duties $(FAST_BAD)/duties.log,1,^FAIL  .* against enable duty 1.0000)
	$(call expect_failure,released_1_5,$(MAKE) --no-print-directory fast-released FAST_DEF_SHA=eco/release_1.4_final_def.sha256,1,is not release 1\.5)

# Sign-off of release 1.5: the command on its own configuration, then the own checks on its
# layout, netlist, views and RTL. The clock check holds core_clk skew to the grade's 68 ps, and the
# lane table counts against the grade's 127 ps window.
FAST_OWN = OWN_SPEF='build/signoff/$(FAST)/parasitics/{corner}.spef' RESET_RTL=$(FAST_SRC)/rtl SKEW_LIMIT=68 LANE_WINDOW_PS=127

fast-signoff: fast-views
	@status=0; \
	$(MAKE) --no-print-directory fast-released || status=1; \
	signoff run signoff/$(FAST).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(FAST_MAKE) signoff-own $(FAST_OWN) || status=1; \
	$(MAKE) --no-print-directory fast-enables || status=1; \
	$(MAKE) --no-print-directory fast-activity || status=1; \
	$(MAKE) --no-print-directory fast-same-1.4 || status=1; \
	$(MAKE) --no-print-directory fast-equivalence || status=1; \
	$(MAKE) --no-print-directory fast-check-final || status=1; \
	$(MAKE) --no-print-directory fast-spares || status=1; \
	$(MAKE) --no-print-directory fast-hold || status=1; \
	$(MAKE) --no-print-directory fast-compare-views || status=1; \
	$(MAKE) --no-print-directory fast-port-slacks || status=1; \
	$(MAKE) --no-print-directory fast-check-own-bad || status=1; \
	exit $$status

# any target of the copy's own make, while working: make fast-make-cts
fast-make-%: fast-source
	@$(FAST_MAKE) $*

endif
