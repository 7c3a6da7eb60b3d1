# Sign-off: the sign-off command on the final layout, then the project's own checks of what it does
# not measure, each on the final layout or netlist, and each seen to reject its bad input

.PHONY: signoff
signoff: gds views
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	$(MAKE) --no-print-directory check-own-bad || status=1; \
	exit $$status


# own sign-off scripts, after the sign-off command: what it doesn't measure
OWN_LAYOUT ?= $(BUILD)/final.def
OWN_NETLIST ?= $(BUILD)/final.v
OWN_SPEF ?= build/signoff/$(DESIGN)/parasitics/{corner}.spef
OWN_REPORTS := $(BUILD)/reports
OWN_TIMEOUT := timeout 3600

.PHONY: signoff-own own-clocks own-lanes own-cell-mix own-scan own-reset check-own-bad

signoff-own: own-clocks own-lanes own-cell-mix own-scan own-reset

# timing at one corner, a session each: SCRIPT CORNER SPEF REPORT_DIR
define own_timing
$(LAYOUT_ENV) CORNER=$(2) LAYOUT_DEF=$(OWN_LAYOUT) SPEF='$(3)' REPORT_DIR=$(4) \
    $(OWN_TIMEOUT) $(RUN_LAYOUT) scripts/$(1).tcl
endef

# the script's own lines from a log, and its status, 124 for a time-out: SCRIPT LOG
define own_verdict
grep -E "^(\||pass|FAIL|note|$(1))" $(2); \
if [ $$status = 124 ]; then echo "FAIL  $(1) ran out of time"; fi; \
if [ $$status != 0 ] && ! grep -q "^FAIL" $(2); then echo "FAIL  $(1) ended with $$status, see $(2)"; fi
endef

# timing of the final layout at both corners: SCRIPT
define own_corners
failed=0; for corner in SS FF; do \
    log=$(BUILD)/logs/$(1)_$$corner.log; \
    $(call own_timing,$(1),$$corner,$(OWN_SPEF),$(OWN_REPORTS)) > $$log 2>&1; status=$$?; \
    $(call own_verdict,$(1),$$log); \
    test $$status = 0 || failed=1; \
done
endef

own-clocks:
	@mkdir -p $(BUILD)/logs $(OWN_REPORTS)
	@$(call own_corners,measure_clocks); test $$failed = 0

# The hand-off table joins both corners, also where a lane misses.
own-lanes:
	@mkdir -p $(BUILD)/logs $(OWN_REPORTS)
	@$(call own_corners,lane_margins); \
	{ cat $(OWN_REPORTS)/lane_margins_SS.csv; tail -n +2 $(OWN_REPORTS)/lane_margins_FF.csv; } > $(OWN_REPORTS)/lane_margins.csv; \
	cat $(OWN_REPORTS)/lane_margins_SS.rst $(OWN_REPORTS)/lane_margins_FF.rst > $(OWN_REPORTS)/lane_margins.rst; \
	test $$failed = 0

# SLVT share on the final layout, utilization at the floorplan and at the end
own-cell-mix:
	@mkdir -p $(BUILD)/logs
	@failed=0; for def in $(BUILD)/floorplan.def $(OWN_LAYOUT); do \
	    log=$(BUILD)/logs/cell_mix_$$(basename $$def .def).log; \
	    CHECK_DEF=$$def $(OWN_TIMEOUT) $(RUN_LAYOUT) scripts/cell_mix.tcl > $$log 2>&1; status=$$?; \
	    $(call own_verdict,cell_mix,$$log); \
	    test $$status = 0 || failed=1; \
	done; test $$failed = 0

own-scan:
	SIMULATE='$(SIMULATE)' python3 scripts/scan_shift/run.py --netlist $(OWN_NETLIST) --work $(BUILD)/scan_shift

own-reset:
	SIMULATE='$(SIMULATE)' python3 scripts/reset_x/run.py --work $(BUILD)/reset_x/rtl
	SIMULATE='$(SIMULATE)' python3 scripts/reset_x/run.py --netlist $(BUILD)/synth.v --work $(BUILD)/reset_x/synth
	SIMULATE='$(SIMULATE)' python3 scripts/reset_x/run.py --netlist $(OWN_NETLIST) --work $(BUILD)/reset_x/final

# Each own script must reject its bad input, with the failure that the input was made for:
# NAME COMMAND COUNT PATTERN, where COUNT lines of the output match PATTERN.
define expect_failure
	@if $(2) > $(BUILD)/logs/bad_$(1).log 2>&1; then \
	    echo "FAIL  $(1) passed its bad input, see $(BUILD)/logs/bad_$(1).log"; exit 1; fi
	@if [ $$(grep -c -E '$(4)' $(BUILD)/logs/bad_$(1).log) = $(3) ]; then \
	    echo "pass  $(1) rejects its bad input:"; grep -E '$(4)' $(BUILD)/logs/bad_$(1).log; \
	else echo "FAIL  $(1) failed, but not as its bad input should make it, see $(BUILD)/logs/bad_$(1).log"; exit 1; fi
endef

OWN_BAD = tests/cases/own_checks
check-own-bad:
	@mkdir -p $(BUILD)/logs $(BUILD)/bad
	$(call expect_failure,measure_clocks,$(call own_timing,measure_clocks,SS,$(OWN_SPEF) $(OWN_BAD)/detoured_ports.spef,$(BUILD)/bad),2,^FAIL  (core_clk insertion|lclk_yi data less clock))
	$(call expect_failure,lane_margins,$(call own_timing,lane_margins,SS,$(OWN_SPEF) $(OWN_BAD)/detoured_ports.spef,$(BUILD)/bad),2,^FAIL  lane (xq|yi):)
	$(call expect_failure,cell_mix,CHECK_DEF=$(OWN_BAD)/slvt_heavy.def $(RUN_LAYOUT) scripts/cell_mix.tcl,1,^FAIL  SLVT 50.0%)
	$(call expect_failure,scan_shift_stuck,SIMULATE='$(SIMULATE)' python3 scripts/scan_shift/run.py --netlist $(OWN_BAD)/stuck_chain.v --work $(BUILD)/bad/stuck_chain,3,^FAIL  chain (3|5|7): )
	$(call expect_failure,scan_shift_cut,SIMULATE='$(SIMULATE)' python3 scripts/scan_shift/run.py --netlist $(OWN_BAD)/cut_chain.v --work $(BUILD)/bad/cut_chain,1,^FAIL  chain 9 reaches 0)
	$(call expect_failure,reset_x,SIMULATE='$(SIMULATE)' python3 scripts/reset_x/run.py --replace $(OWN_BAD)/rumilly_record_port.sv --work $(BUILD)/bad/reset_x,1,^FAIL  est_valid is unknown)
