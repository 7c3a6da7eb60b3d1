# Release 1.3 (revision 0x03): a metal-only ECO on the routed database of release 1.2, read by the
# Makefile. The patches of revision 0x02 and then those of 0x03 go into a copy of the RTL, the
# testbench and the unit benches; the new logic is built from release 1.2's spare cells alone.

ECO2 := rumilly_pta_eco2
ECO2_BUILD ?= build/$(ECO2)
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(ECO_PATCHES) eco/rtl_0x03.patch eco/bench_0x03.patch
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

.PHONY: eco2-source eco2-synth eco2-function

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

endif
