# Release 1.4: the full-layer respin of revision 0x03 with clock gates in the RTL, read by the
# Makefile. The patches of revision 0x03, then the gating patch and its checks, go into a copy of
# the RTL, the testbench and the unit benches, which a second make lays out by the rules of release
# 1.0 with the layout variant flow/variants/gated.*: release 1.2's stages and settings, with the
# gated clock trees.

GATED := rumilly_pta_gated
GATED_BUILD ?= build/$(GATED)
GATED_SRC := $(GATED_BUILD)/src
GATED_PATCHES := $(ECO2_PATCHES) eco/rtl_gated.patch eco/bench_gated.patch eco/bench_level.patch
GATED_RTL := $(addprefix $(GATED_SRC)/,$(RTL_FILES))
GATED_VARIANT ?= gated
GATED_MAKE = $(MAKE) --no-print-directory BUILD=$(GATED_BUILD) FLOW_VARIANT=$(GATED_VARIANT) RTL_FILES='$(GATED_RTL)'

.PHONY: gated-source gated-place gated-check-floorplan gated-early gated-ci gated gated-gds gated-views \
    gated-function gated-enables gated-enables-bad gated-same-0x03 gated-same-0x03-rtl gated-same-0x03-rtl-bad gated-equivalence gated-check-final \
    gated-spares gated-hold gated-released gated-compare-views gated-port-slacks gated-activity \
    gated-check-own-bad gated-signoff

ifeq ($(abspath $(BUILD)),$(abspath build/$(DESIGN)))

# The patched copy, and a design description that points at it. The release's own bench runs go
# after the locked ones, so that the workload stays the first run, and read their cases from
# eco/cases.
GATED_BENCH_RUNS := +test=levels +seed=11
$(GATED_BUILD)/stamps/source: $(ECO_COPIED) $(GATED_PATCHES) design.json FORCE
	$(stamp)

$(GATED_SRC)/design.json: $(GATED_BUILD)/stamps/source
	@rm -rf $(GATED_SRC) && mkdir -p $(GATED_SRC)
	@tar cf - $(ECO_COPIED) | tar xf - -C $(GATED_SRC)
	@for patch in $(GATED_PATCHES); do \
	    patch -p1 -s -d $(GATED_SRC) < $$patch || { echo "gated: $$patch does not apply"; exit 1; }; done
	@sed -e 's#"rtl/#"$(GATED_SRC)/rtl/#' -e 's#"tb/#"$(GATED_SRC)/tb/#' \
	    -e 's#^\( *\)"tests/cases"$$#&,\n\1"eco/cases"#' \
	    -e '/"plusargs": \[/,/\]/{s#"$$#",#;s#^\( *\)\]#\1  "$(GATED_BENCH_RUNS)"\n&#}' design.json > $@
	@echo "gated: $(GATED_SRC) holds the sources with $(notdir $(GATED_PATCHES))"

$(GATED_RTL): $(GATED_SRC)/design.json
	@test -f $@

gated-source: $(GATED_SRC)/design.json

# synthesis of the gated copy by release 1.0's script, and the layout to detailed placement
gated-place: gated-source
	@$(GATED_MAKE) place

gated-check-floorplan: gated-place
	@$(GATED_MAKE) check-floorplan

gated-early: gated-place
	signoff run signoff/$(GATED).toml --early $(GATED_BUILD)/place.def --out build/signoff/$(GATED).early

# what every landing runs of release 1.4's layout: its flow to placement, the floorplan check and
# early sign-off
gated-ci: gated-check-floorplan gated-early

# the rest of the layout, the GDS and the hand-off views with the spare table
gated: gated-source
	@$(GATED_MAKE) gds

gated-gds: gated

gated-views: gated
	@$(GATED_MAKE) views LAYOUT_RUN='$(LAYOUT_RUN)'
	@python3 scripts/spare_table.py $(GATED_BUILD)/final.def --run '$(LAYOUT_RUN)' \
	    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef > $(GATED_BUILD)/views/spare_islands.rst

views: gated-views

# sign-off's function checks, coverage and mutants on the gated copy, for every landing
gated-function: gated-source
	signoff run signoff/$(GATED).toml --only lock,design,bench,coverage,mutants --out build/signoff/$(GATED).function

# Every clock gate's enable against its group's write condition, in every run of the bench on the
# gated RTL, with each gate's share of open cycles in the workload
gated-enables: gated-source
	BENCH_DESIGN=$(GATED_SRC)/design.json BENCH_TB=$(GATED_SRC)/tb BENCH_DIR=$(GATED_BUILD)/bench tests/run_bench.sh

# The same bench must fail on copies whose gate opens where revision 0x03 writes nothing: the
# control counters' gate held open, and the response data gate with the mutant of its enable that
# the sign-off command's mutants leave alive. Both keep the copy's function, so only the enable check
# can see them; the peak list gates carry their registers' hold, and the function bench fails too.
GATED_BAD := $(GATED_BUILD)/bad
define open_gate_case
	@rm -rf $(GATED_BAD)/$(1) && mkdir -p $(GATED_BAD) && cp -r $(GATED_SRC) $(GATED_BAD)/$(1)
	@python3 $(OWN_BAD)/open_gate.py $(GATED_BAD)/$(1)/rtl $(1)
	@sed -e 's#$(GATED_SRC)/#$(GATED_BAD)/$(1)/#g' $(GATED_SRC)/design.json > $(GATED_BAD)/$(1)/design.json
	@if BENCH_DESIGN=$(GATED_BAD)/$(1)/design.json BENCH_TB=$(GATED_BAD)/$(1)/tb BENCH_DIR=$(GATED_BAD)/bench_$(1) BENCH_ONLY=workload \
	    tests/run_bench.sh > $(GATED_BUILD)/logs/bad_enables_$(1).log 2>&1; then \
	    echo "FAIL  enables_$(1) passed its bad input, see $(GATED_BUILD)/logs/bad_enables_$(1).log"; exit 1; fi
	@if grep -q "$(2) open while" $(GATED_BAD)/bench_$(1)/verilator/logs/run0.log; then \
	    echo "pass  enables_$(1) rejects its bad input:"; grep -m1 "$(2) open while" $(GATED_BAD)/bench_$(1)/verilator/logs/run0.log; \
	else echo "FAIL  enables_$(1) failed, but not as its bad input should make it"; exit 1; fi
endef

gated-enables-bad: gated-source
	@mkdir -p $(GATED_BUILD)/logs
	$(call open_gate_case,running,u_control.u_running_gate)
	$(call open_gate_case,response,u_registers.u_response_gate)

# The gated design against revision 0x03, register by register: the sign-off command's rtl check
# of release 1.4's final netlist against the 0x03 RTL, each clock gate taken as an enable
gated-same-0x03: gated $(ECO2_SRC)/design.json
	signoff run signoff/$(GATED)_0x03.toml --only rtl -D gated=$(GATED_BUILD) -D eco2=$(ECO2_BUILD) --out build/signoff/$(GATED).same_0x03

# The gated RTL against the 0x03 RTL, register by register, unit by unit and then the top with
# the units as boxes, each clock gate taken as the enable of its registers. The equivalence checker
# gives no verdict on this comparison, and the rtl check leaves the FFT products to random cycles,
# so Yosys's equivalence passes make it. With gated-equivalence it covers the final netlist.
gated-same-0x03-rtl: gated-source $(ECO2_SRC)/design.json
	@mkdir -p $(GATED_BUILD)/logs
	@scripts/equivalence_units.sh $(ECO2_SRC) $(GATED_SRC) $(GATED_BUILD)/same_0x03_rtl \
	    > $(GATED_BUILD)/logs/same_0x03_rtl.log 2>&1; status=$$?; \
	grep -E "^(pass|FAIL|equivalence_units)" $(GATED_BUILD)/logs/same_0x03_rtl.log; test $$status = 0

# the final netlist against the gated RTL, with the spares taken out of a copy
gated-equivalence: gated
	@mkdir -p $(GATED_BUILD)/logs
	python3 scripts/drop_spares.py $(GATED_BUILD)/final.v $(GATED_BUILD)/final_no_spares.v
	$(EQUIVALENCE) $(GATED_BUILD)/equivalence $(GATED_BUILD)/final_no_spares.v $(GATED_BUILD)/synth_stages $(GATED_RTL) \
	    > $(GATED_BUILD)/logs/equivalence.log 2>&1; status=$$?; grep -E "Verdict" $(GATED_BUILD)/logs/equivalence.log; test $$status = 0

# floorplan, pin, M7 and scan targets on the final layout
gated-check-final: gated
	@$(GATED_MAKE) check-final

# the spare islands, by release 1.2's check
gated-spares: gated
	@mkdir -p $(GATED_BUILD)/logs
	@$(SPARE_CHECK) --def $(GATED_BUILD)/final.def > $(GATED_BUILD)/logs/check_spares.log 2>&1; status=$$?; \
	grep -E "^(pass|FAIL|check_spares)" $(GATED_BUILD)/logs/check_spares.log; test $$status = 0

# hold buffers by endpoint class, against release 1.2's limits
# A miss that signoff/pending lists under gated_hold_buffers is reported as open, as the sign-off
# command reports its pending goals; any other miss fails.
PENDING ?= signoff/pending
gated-hold: gated
	@if $(GATED_MAKE) hold-classes HOLD_DB=$(GATED_BUILD)/final.odb HOLD_MODES=func HOLD_CORNERS=FF \
	    HOLD_SPEF='build/signoff/$(GATED)/parasitics/{corner}.spef' HOLD_LIMITS='$(RESPIN_HOLD_LIMITS)'; then :; \
	elif grep -q '^gated_hold_buffers ' $(PENDING) \
	    && ! grep -E '^FAIL' $(GATED_BUILD)/logs/hold_classes_final_func_FF.log | grep -v -q 'hold buffers'; then \
	    echo "OPEN  hold buffer limits missed, listed in signoff/pending as gated_hold_buffers"; \
	else exit 1; fi

# A rebuild must give the signed-off layout again.
GATED_DEF_SHA := eco/release_1.4_final_def.sha256
gated-released: gated
	@echo "$$(cat $(GATED_DEF_SHA))  $(GATED_BUILD)/final.def" | sha256sum --check --quiet \
	    || { echo "gated: $(GATED_BUILD)/final.def is not release 1.4's, whose SHA-256 is $$(cat $(GATED_DEF_SHA))"; exit 1; }
	@echo "gated: $(GATED_BUILD)/final.def is release 1.4's ($$(cut -c1-12 $(GATED_DEF_SHA)))"

# the views against release 1.3's: the LEF's size and pins, every Liberty arc
gated-compare-views: gated-views eco2-views
	@mkdir -p $(GATED_BUILD)/reports
	@python3 scripts/compare_views.py --new-layout $(ECO2_BUILD)/views $(GATED_BUILD)/views --arcs-csv $(GATED_BUILD)/reports/arc_changes.csv \
	    > $(GATED_BUILD)/reports/compare_views.txt; status=$$?; cat $(GATED_BUILD)/reports/compare_views.txt; test $$status = 0

# the port slacks of the views' checks against release 1.3's
gated-port-slacks: gated-views eco2-views
	@mkdir -p $(GATED_BUILD)/reports
	python3 scripts/port_slack_changes.py $(ECO2_BUILD)/reports/views $(GATED_BUILD)/reports/views \
	    --title "the view checks' port slack tables of release 1.3 and release 1.4" > $(GATED_BUILD)/reports/port_slacks.rst

# Each gate's open share in the sign-off power run's activity against its enable duty in the RTL
# workload run (the first run of the bench)
GATED_DUTIES := $(GATED_BUILD)/bench/verilator/logs/run0.log
GATED_ACTIVITY := build/signoff/$(GATED)/activity/activity.tcl
gated-activity:
	@mkdir -p $(GATED_BUILD)/reports
	@python3 scripts/gate_activity.py --activity $(GATED_ACTIVITY) --duties $(GATED_DUTIES) --table $(GATED_BUILD)/reports/gate_activity.csv

# The RTL comparison must fail on a gated copy whose key gate of rank 3 is held open: those
# registers have no hold path, so they load in every cycle.
gated-same-0x03-rtl-bad: BAD_LOGS = $(GATED_BUILD)/logs
gated-same-0x03-rtl-bad: gated-source $(ECO2_SRC)/design.json
	@mkdir -p $(GATED_BUILD)/logs $(GATED_BAD)
	@rm -rf $(GATED_BAD)/open_key && mkdir -p $(GATED_BAD)/open_key
	@cp -r $(GATED_SRC)/rtl $(GATED_SRC)/design.json $(GATED_BAD)/open_key/
	@python3 $(OWN_BAD)/open_gate.py $(GATED_BAD)/open_key key
	$(call expect_failure,same_0x03_rtl,scripts/equivalence_units.sh $(ECO2_SRC) $(GATED_BAD)/open_key $(GATED_BAD)/same_0x03_rtl,3,^FAIL  rumilly_peak_(list|search))

# Release 1.4's new and changed own checks must each reject a bad input: the clock check's 70 ps
# bound on release 1.3's layout, the activity comparison with one gate's duty changed, the views
# with a pin moved and an arc dropped against release 1.3's, and release 1.3's DEF where release
# 1.4's is expected, the hold buffer limits' miss with no pending row for it, and the floorplan
# check on release 1.4's layout with two banks' names swapped.
gated-check-own-bad: BAD_LOGS = $(GATED_BUILD)/logs
gated-check-own-bad: gated-views eco2-views
	@mkdir -p $(GATED_BUILD)/logs $(GATED_BAD)
	$(call expect_failure,skew_limit,BUILD_DIR=$(abspath $(ECO2_BUILD)) FLOW_VARIANT=respin CORNER=SS LAYOUT_DEF=$(ECO2_BUILD)/final.def SPEF=build/signoff/$(ECO2)/parasitics/SS.spef SKEW_LIMIT=70 $(OWN_TIMEOUT) $(RUN_LAYOUT) scripts/measure_clocks.tcl,1,^FAIL  core_clk skew 7[0-9.]+ ps.*limit 70)
	@awk '/^gate duty / && !done { $$4 = $$5; done = 1 } { print }' $(GATED_DUTIES) > $(GATED_BAD)/duties.log
	$(call expect_failure,gate_activity,python3 scripts/gate_activity.py --activity $(GATED_ACTIVITY) --duties $(GATED_BAD)/duties.log,1,^FAIL  .* against enable duty 1.0000)
	@rm -rf $(GATED_BAD)/views_compare && mkdir -p $(GATED_BAD)/views_compare
	@cp $(addprefix $(GATED_BUILD)/views/$(DESIGN)_,slow.lib fast.lib shift_slow.lib shift_fast.lib) $(GATED_BAD)/views_compare/
	@awk -f $(OWN_BAD)/misplaced_abstract.awk $(GATED_BUILD)/views/$(DESIGN).lef > $(GATED_BAD)/views_compare/$(DESIGN).lef
	@awk -f $(OWN_BAD)/dropped_arc.awk $(GATED_BUILD)/views/$(DESIGN)_slow.lib > $(GATED_BAD)/views_compare/$(DESIGN)_slow.lib
	$(call expect_failure,compare_views_new_layout,python3 scripts/compare_views.py --new-layout $(ECO2_BUILD)/views $(GATED_BAD)/views_compare,2,^FAIL  (LEF differs: 1 shapes gone, 1 new|$(DESIGN)_slow.lib: 970 arcs against 969, 1 gone))
	$(call expect_failure,hold_not_pending,$(MAKE) --no-print-directory gated-hold PENDING=/dev/null,1,^FAIL  [0-9]+ hold buffers in all)
	@python3 $(OWN_BAD)/swap_banks.py $(GATED_BUILD)/final.def $(GATED_BAD)/swapped_banks.def
	$(call expect_failure,check_final_banks,$(LAYOUT_ENV) CHECK_DEF=$(GATED_BAD)/swapped_banks.def $(RUN_LAYOUT) scripts/check_floorplan.tcl,1,^FAIL  macros face .*bank g_polarization.* out of its half)
	$(call expect_failure,released_1_4,$(MAKE) --no-print-directory gated-released GATED_DEF_SHA=eco/release_1.3_final_def.sha256,1,is not release 1\.4)

# Sign-off of release 1.4: the command on its own configuration, then the own checks on its layout,
# netlist, views and gated RTL. The clock check holds core_clk skew to the release's 70 ps.
GATED_OWN = OWN_SPEF='build/signoff/$(GATED)/parasitics/{corner}.spef' RESET_RTL=$(GATED_SRC)/rtl SKEW_LIMIT=70

gated-signoff: gated-views
	@status=0; \
	$(MAKE) --no-print-directory gated-released || status=1; \
	signoff run signoff/$(GATED).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(GATED_MAKE) signoff-own $(GATED_OWN) || status=1; \
	$(MAKE) --no-print-directory gated-enables || status=1; \
	$(MAKE) --no-print-directory gated-activity || status=1; \
	$(MAKE) --no-print-directory gated-enables-bad || status=1; \
	$(MAKE) --no-print-directory gated-same-0x03 || status=1; \
	$(MAKE) --no-print-directory gated-same-0x03-rtl || status=1; \
	$(MAKE) --no-print-directory gated-same-0x03-rtl-bad || status=1; \
	$(MAKE) --no-print-directory gated-equivalence || status=1; \
	$(MAKE) --no-print-directory gated-check-final || status=1; \
	$(MAKE) --no-print-directory gated-spares || status=1; \
	$(MAKE) --no-print-directory gated-hold || status=1; \
	$(MAKE) --no-print-directory gated-compare-views || status=1; \
	$(MAKE) --no-print-directory gated-port-slacks || status=1; \
	$(MAKE) --no-print-directory gated-check-own-bad || status=1; \
	exit $$status

# any target of the gated copy's own make, while working: make gated-make-cts
gated-make-%: gated-source
	@$(GATED_MAKE) $*

endif
