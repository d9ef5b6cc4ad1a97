# COMPACT DERIVATIVE
# Release 1.2's function (the RTL with the marker patch, on the copy in build/marker/src)
# at release 1.0's clocks in the updated kit, implemented anew in a die of at most
# 24,500 um2. 'make compact-TARGET' runs TARGET of this Makefile with the level's design
# description, kit and settings (flow/compact.tcl): compact-synth, compact-place,
# compact-final, compact-eco and so on. The pins keep the sides and the order along each
# edge of release 1.0's floorplan. The routed database closes in the ECO rounds of
# flow/eco.mk, and build/compact/eco/final is the derivative's.
COMPACT       := $(DESIGN)_compact
COMPACT_BUILD := build/compact
COMPACT_FINAL := $(COMPACT_BUILD)/eco/final/$(DESIGN)
COMPACT_PINS  := build/flow/floorplan/floorplan.def
COMPACT_VARS   = $(MARKER_KIT_VARS) BUILD=$(COMPACT_BUILD) DESIGN_JSON=design_marker.json FLOW_LEVEL=flow/compact.tcl \
  SDC_FUNC=constraints/$(DESIGN)_marker_func.sdc \
  FLOW_PINS_DEF=$(COMPACT_PINS) ECO=$(COMPACT_BUILD)/eco CHECKS=build/checks_compact \
  PARASITICS=build/signoff/$(COMPACT)/parasitics EARLY_CONFIG=$(COMPACT)

.PHONY: signoff-compact checks-compact compact-picture

compact-%: kit marker-src build/flow/floorplan/floorplan.odb
	$(MAKE) --no-print-directory $* $(COMPACT_VARS)

# COMPACT SIGN-OFF
# The sign-off command on the derivative's configuration and, beside it, the project's own
# checks on its final layout with the last round's extraction; both run even if one fails.
# COMPACT_SIGNOFF_FLAGS=--record writes the derivative's figures alone.
COMPACT_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
signoff-compact: compact-eco
	@status=0; \
	$(MAKE) checks-compact > build/checks_compact.log 2>&1 & checks=$$!; \
	$(SIGNOFF) run signoff/$(COMPACT).toml $(COMPACT_SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat build/checks_compact.log; \
	exit $$status

checks-compact: kit marker-src
	@status=0; \
	$(MAKE) --no-print-directory checks $(COMPACT_VARS) FINAL_DEF=$(COMPACT_FINAL).def FINAL_NETLIST=$(COMPACT_FINAL).v \
	  CHECK_DEF=$(COMPACT_FINAL).def CHECK_NETLIST=$(COMPACT_FINAL).v TREE_DEF=$(COMPACT_FINAL).def \
	  CLOCK_SPEF=$(COMPACT_FINAL).spef POWER_SPEF=$(COMPACT_FINAL).spef RESET_RTL=$(MARKER_SRC)/rtl || status=1; \
	$(MAKE) --no-print-directory check-spare-gates $(COMPACT_VARS) CHECK_DEF=$(COMPACT_FINAL).def || status=1; \
	$(MAKE) --no-print-directory check-own-bad CHECKS=build/checks_compact || status=1; \
	tclsh scripts/check_banned_cells.tcl $(COMPACT_FINAL).v || status=1; \
	tclsh scripts/check_banned_cells.tcl $(COMPACT_FINAL).def || status=1; \
	exit $$status

# HAND-OFF VIEWS
COMPACT_SET_DB := $(COMPACT_FINAL).odb
COMPACT_SET_DEF := $(COMPACT_FINAL).def
COMPACT_SET_GDS := $(COMPACT_FINAL).gds
COMPACT_SET_NETLIST := $(COMPACT_FINAL).v
COMPACT_SET_SDC_func := constraints/$(DESIGN)_marker_func.sdc
COMPACT_SET_TECH_LEF := $(ECO_TECH_LEF)
COMPACT_SET_RULES := $(ECO_RULES)
COMPACT_SET_LIBS_slow := $(ECO_LIBS_slow)
COMPACT_SET_LIBS_typical := $(ECO_LIBS_typical)
COMPACT_SET_LIBS_fast := $(ECO_LIBS_fast)
$(eval $(call handoff_views,compact,COMPACT_SET))

handoff: handoff-compact model-check-compact

# Outside the level's own make, its final database comes from its ECO rounds
ifeq ($(FLOW_LEVEL),)
$(COMPACT_SET_DB) $(COMPACT_SET_GDS): kit marker-src build/flow/floorplan/floorplan.odb
	$(MAKE) --no-print-directory eco $(COMPACT_VARS)
endif

# PICTURE
compact-picture: kit marker-src
	$(MAKE) --no-print-directory $(COMPACT_FINAL).png $(COMPACT_VARS)

$(COMPACT_FINAL).png: $(COMPACT_FINAL).def flow/picture_final.tcl
	$(call picture_with,flow/picture_final.tcl,$<,$@)
