# LATE KIT UPDATE
# The updated kit under build/kit: the flow's Liberty of the three corners without the
# banned cells, with their names in dont_use.txt, and the extraction rules, the layer RC of
# the estimates and the technology LEF with more wire capacitance on the lower metals.
KIT            := build/kit
KIT_CAP_SCALE  := 1.12
KIT_CAP_LAYERS := M1 M2 M3 M4 M5 M6 M7
KIT_UPDATE      = python3 flow/kit_update.py --platform $(PLATFORM_DIR) --scale $(KIT_CAP_SCALE) --layers $(KIT_CAP_LAYERS)
KIT_INPUTS     := $(shell python3 flow/kit_update.py --platform $(PLATFORM_DIR) --list-inputs)
KIT_TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: kit kit-compare check-kit-bad

kit: $(KIT)/check/kit_check.rpt

$(KIT)/inputs.sha: FORCE
	$(call stamp,$(KIT_INPUTS) flow/kit_update.py,$(KIT_CAP_SCALE) $(KIT_CAP_LAYERS))

$(KIT)/kit.rpt: $(KIT)/inputs.sha
	$(KIT_UPDATE) --out $(KIT) --jobs 4

# $(call kit_check,TECH_LEF,LIBS,OUT)
kit_check = mkdir -p $(3) && ( KIT_TECH_LEF=$(1) KIT_LIBS="$(2)" \
  $(LAYOUT_SCRIPT) flow/kit_check.tcl > $(3)/kit_check.log 2>&1; \
  status=$$?; grep -h "^      \|^PASS\|^FAIL\|ERROR" $(3)/kit_check.log; exit $$status )

# Every corner's Liberty read back by the timer, without a banned cell
$(KIT)/check/kit_check.rpt: $(KIT)/kit.rpt flow/kit_check.tcl
	@echo "read-back of $(KIT)/lib, log in $(@D)/kit_check.log"
	@$(call kit_check,$(KIT)/tech.lef,$(wildcard $(KIT)/lib/*.lib),$(@D)) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# CAPACITANCE BEFORE AND AFTER
# Both kits extract the probe wires, and the frozen routed design once its DEF exists.
# The Liberty only gives the layer RC its units. OpenROAD extracts, since its result
# matches the sign-off's extraction net for net, and the router's extraction drops the
# probe's wires, which have no pins.
KIT_COMPARE  := build/kit_compare
FROZEN_DEF   ?= $(BUILD)/final/$(DESIGN).def
KIT_UNITS    := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
KIT_OLD       = KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_LAYER_RC=$(PLATFORM_DIR)/setRC.tcl KIT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
KIT_NEW       = KIT_TECH_LEF=$(KIT)/tech.lef KIT_LAYER_RC=$(KIT)/setRC.tcl KIT_RULES=$(KIT)/rules
KIT_CELL_LEFS = $(filter-out $(KIT_TECH_LEF),$(CELL_LEFS))

# $(call kit_extract,KIT VARIABLES,DEF,OUT)
kit_extract = mkdir -p $(3) && FLOW_OUT=$(3) $(1) KIT_LIBERTY=$(KIT_UNITS) KIT_DEF=$(2) \
  KIT_LEFS="$(if $(2),$(KIT_CELL_LEFS))" KIT_SPEF=$(3)/extracted.spef \
  $(OPENROAD_SCRIPT) flow/kit_extract.tcl > $(3)/extract.log 2>&1 \
  || { tail -20 $(3)/extract.log; exit 1; }

kit-compare: $(KIT)/kit.rpt flow/kit_extract.tcl flow/kit_compare.tcl
	$(call kit_extract,$(KIT_OLD),,$(KIT_COMPARE)/probe_old)
	$(call kit_extract,$(KIT_NEW),,$(KIT_COMPARE)/probe_new)
	tclsh flow/kit_compare.tcl $(KIT_COMPARE)/probe_old/extracted.spef $(KIT_COMPARE)/probe_new/extracted.spef 50 \
	  > $(KIT_COMPARE)/probe.rpt || { cat $(KIT_COMPARE)/probe.rpt; exit 1; }
	cat $(KIT_COMPARE)/probe.rpt
	@if [ -f $(FROZEN_DEF) ]; then \
	  $(call kit_extract,$(KIT_OLD),$(FROZEN_DEF),$(KIT_COMPARE)/frozen_old) && \
	  $(call kit_extract,$(KIT_NEW),$(FROZEN_DEF),$(KIT_COMPARE)/frozen_new) && \
	  { tclsh flow/kit_compare.tcl $(KIT_COMPARE)/frozen_old/extracted.spef $(KIT_COMPARE)/frozen_new/extracted.spef \
	    > $(KIT_COMPARE)/frozen.rpt; status=$$?; cat $(KIT_COMPARE)/frozen.rpt; exit $$status; }; \
	else \
	  echo "not run: the frozen design's extraction, since $(FROZEN_DEF) does not exist"; \
	fi

# BAD INPUTS
# The update must stop on a kit without the Liberty and on rules without M1 tables, and
# the read-back must find the banned cells in the original Liberty. Each must stop with
# its own message; any other failure is no catch.
KIT_BAD := build/kit_bad

# $(call kit_must_reject,NAME,COMMAND,MESSAGE)
define kit_must_reject
@echo "=== $(1)"
@if ( $(2) ) > $(KIT_BAD)/$(1).log 2>&1; then \
  echo "$(1): the bad input was accepted"; exit 1; \
elif ! grep -q "$(strip $(3))" $(KIT_BAD)/$(1).log; then \
  echo "$(1): stopped without its message"; tail -5 $(KIT_BAD)/$(1).log; exit 1; \
else \
  grep -h "$(strip $(3))" $(KIT_BAD)/$(1).log; \
fi
endef

check-kit-bad:
	@mkdir -p $(KIT_BAD)
	$(call kit_must_reject,no_liberty,$(KIT_UPDATE) --lib-dir tests/cases --out $(KIT_BAD)/no_liberty,\
	  ^ERROR: kit update: 45 of 48 inputs not found: tests/cases/asap7sc7p5t_AO_LVT_SS)
	$(call kit_must_reject,rules_without_m1,$(KIT_UPDATE) --rules tests/cases/kit_rules_no_m1.rules \
	  --out $(KIT_BAD)/rules_without_m1,^ERROR: kit update: .*no capacitance values for M1)
	$(call kit_must_reject,original_liberty,$(call kit_check,$(KIT_TECH_LEF),$(filter %.lib %.lib.gz,$(KIT_INPUTS)),\
	  $(KIT_BAD)/original_liberty),^FAIL .*kit: banned cells are still in the Liberty)
	@echo "the kit update and its read-back rejected every bad input"
