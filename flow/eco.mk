# LATE KIT ECO
# Rounds of repair on a copy of the frozen routed database in the updated kit. Round 0 is
# the frozen database timed at the new capacitance; each later round repairs the one
# before it from that round's extraction, and is itself extracted and timed in both modes.
# Rounds go on while misses remain and each round leaves fewer than the last.
ECO            := build/eco
ECO_MAX_ROUNDS ?= 3
ECO_FINAL      := $(ECO)/final/$(DESIGN)
ECO_SESSION    := flow/settings.tcl flow/eco_setup.tcl $(FLOW_LEVEL)
ECO_KIT_FILES   = $(KIT)/kit.rpt $(KIT)/lib/*.lib $(KIT)/rules $(KIT)/setRC.tcl $(KIT)/dont_use.txt $(KIT)/tech.lef

.PHONY: eco eco-round eco-final signoff-eco checks-eco

# Database and extraction that round N starts from
eco_start_db    = $(if $(filter 1,$(1)),$(FINAL).odb,$(ECO)/round_$(shell expr $(1) - 1)/eco.odb)
eco_start_spef  = $(ECO)/round_$(shell expr $(1) - 1)/func/$(DESIGN).spef

# Misses of a round's reports in both modes (KEY misses), or ends that meet but are short
# of the margins (KEY short)
eco_count = $$(cat $(ECO)/round_$(1)/func/eco_func.rpt $(ECO)/round_$(1)/shift/eco_shift.rpt \
  | awk '$$1 == "$(2)" { total += $$2; found++ } END { if (found != 2) exit 1; print total }')

# TIMING AT THE UPDATED KIT
# Both modes of one database: the functional session extracts and writes the SPEF that
# the shift session and the next round read.
# $(eval $(call eco_report,FOLDER,DATABASE))
define eco_report
$(1)/report.sha: $(2) $(KIT)/check/kit_check.rpt FORCE
	$$(call stamp,$(2) $(ECO_KIT_FILES) $(SDC_FUNC) $(SDC_SHIFT) $(ECO_SESSION) flow/eco_report.tcl)

$(1)/func/eco_func.rpt: $(1)/report.sha
	@mkdir -p $$(@D)
	$$(call layout,flow/eco_report.tcl,$$(@D),FLOW_DB=$(2) ECO_KIT=$(KIT))

$(1)/shift/eco_shift.rpt: $(1)/func/eco_func.rpt
	@mkdir -p $$(@D)
	$$(call layout,flow/eco_report.tcl,$$(@D),FLOW_DB=$(2) ECO_KIT=$(KIT) FLOW_SDC=$(SDC_SHIFT) \
	  FLOW_SPEF=$(1)/func/$(DESIGN).spef)
endef

# REPAIR ROUNDS
# $(eval $(call eco_round,N))
define eco_round
$(ECO)/round_$(1)/inputs.sha: $(call eco_start_db,$(1)) $(call eco_start_spef,$(1)) FORCE
	$$(call stamp,$(call eco_start_db,$(1)) $(call eco_start_spef,$(1)) $(ECO_KIT_FILES) $(SDC_FUNC) \
	  $(ECO_SESSION) flow/eco.tcl)

$(ECO)/round_$(1)/eco.odb: $(ECO)/round_$(1)/inputs.sha
	$$(call timed_layout,flow/eco.tcl,$$(@D),FLOW_DB=$(call eco_start_db,$(1)) \
	  FLOW_SPEF=$(call eco_start_spef,$(1)) ECO_KIT=$(KIT))
	cat $$(@D)/eco.rpt

$(eval $(call eco_report,$(ECO)/round_$(1),$(ECO)/round_$(1)/eco.odb))
endef

$(eval $(call eco_report,$(ECO)/round_0,$(FINAL).odb))
$(foreach round,$(shell seq 1 $(ECO_MAX_ROUNDS)),$(eval $(call eco_round,$(round))))

eco-round:
	@test -n "$(ECO_ROUND)" || { echo "eco-round: ECO_ROUND is not set"; exit 1; }
	@$(MAKE) --no-print-directory $(ECO)/round_$(ECO_ROUND)/shift/eco_shift.rpt
	@cat $(ECO)/round_$(ECO_ROUND)/func/eco_func.rpt

# A round that leaves no miss and no end short of the margins ends the ECO. So does one
# that gains nothing on the round before, or the last round, if it leaves no miss.
eco: kit $(FINAL).odb
	@$(MAKE) --no-print-directory $(ECO)/round_0/shift/eco_shift.rpt
	@last=$$(( $(call eco_count,0,misses) + $(call eco_count,0,short) )) || exit 1; \
	echo "eco: round 0 (the routed database at the updated kit): $(call eco_count,0,misses) misses, $(call eco_count,0,short) short of the margins"; \
	round=1; \
	while :; do \
	  $(MAKE) --no-print-directory eco-round ECO_ROUND=$$round || exit 1; \
	  misses=$(call eco_count,$$round,misses) && short=$(call eco_count,$$round,short) \
	    || { echo "eco: round $$round reports no count"; exit 1; }; \
	  echo "eco: round $$round: $$misses misses, $$short short of the margins"; \
	  if [ $$((misses + short)) -eq 0 ]; then break; fi; \
	  if [ $$((misses + short)) -ge $$last ] || [ $$round -ge $(ECO_MAX_ROUNDS) ]; then \
	    if [ $$misses -gt 0 ]; then echo "eco: $$misses misses left after round $$round"; exit 1; fi; \
	    echo "eco: round $$round ends the ECO with $$short ends short of the margins"; break; \
	  fi; \
	  last=$$((misses + short)); round=$$((round + 1)); \
	done; \
	$(MAKE) --no-print-directory eco-final ECO_ROUND=$$round

# FINAL ECO DATABASE
# The last round's database, DEF and netlist without fill and taps, its reports and a GDS.
# Outside the eco target the round is the one that the final database was taken from.
ECO_ROUND ?= $(word 2,$(shell cat $(ECO)/final/round.txt 2>/dev/null))
eco-final: $(ECO_FINAL).gds

$(ECO)/final/inputs.sha: FORCE
	@test -n "$(ECO_ROUND)" || { echo "eco-final: ECO_ROUND is not set"; exit 1; }
	$(call stamp,$(addprefix $(ECO)/round_$(ECO_ROUND)/,eco.odb eco.def eco.v func/eco_func.rpt shift/eco_shift.rpt),round $(ECO_ROUND))

$(ECO_FINAL).odb: $(ECO)/final/inputs.sha
	cp $(ECO)/round_$(ECO_ROUND)/eco.odb $@.new
	cp $(ECO)/round_$(ECO_ROUND)/eco.def $(ECO_FINAL).def
	cp $(ECO)/round_$(ECO_ROUND)/eco.v $(ECO_FINAL).v
	cp $(ECO)/round_$(ECO_ROUND)/func/eco_func.rpt $(ECO)/round_$(ECO_ROUND)/shift/eco_shift.rpt $(ECO)/final/
	cp $(ECO)/round_$(ECO_ROUND)/func/$(DESIGN).spef $(ECO_FINAL).spef
	echo "round $(ECO_ROUND)" > $(ECO)/final/round.txt
	mv $@.new $@

$(ECO_FINAL).gds: $(ECO_FINAL).odb scripts/gds_merge.py
	$(call gds_merge,$(ECO_FINAL).def,$@)

# ECO SIGN-OFF
# The sign-off command on the ECO configuration and, beside it, the project's own checks
# on the ECO layout with the last round's extraction at the updated kit (the same rules
# that sign-off extracts with); both run even if one fails.
signoff-eco: eco
	@status=0; \
	$(MAKE) checks-eco > build/checks_eco.log 2>&1 & checks=$$!; \
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat build/checks_eco.log; \
	exit $$status

checks-eco:
	@status=0; \
	$(MAKE) --no-print-directory checks CHECKS=build/checks_eco FINAL_DEF=$(ECO_FINAL).def FINAL_NETLIST=$(ECO_FINAL).v \
	  CHECK_DEF=$(ECO_FINAL).def CHECK_NETLIST=$(ECO_FINAL).v TREE_DEF=$(ECO_FINAL).def \
	  CLOCK_SPEF=$(ECO_FINAL).spef POWER_SPEF=$(ECO_FINAL).spef || status=1; \
	tclsh scripts/check_banned_cells.tcl $(ECO_FINAL).v || status=1; \
	tclsh scripts/check_banned_cells.tcl $(ECO_FINAL).def || status=1; \
	exit $$status
