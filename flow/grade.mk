# SPEED GRADE 1.2 GHZ
# The released flow and RTL at 0.833 ns in the updated kit, in a build folder of its own:
# 'make grade-TARGET' runs TARGET of this Makefile with the grade's design description,
# constraints and kit (grade-synth, grade-place, grade-final, grade-checks and so on).
# The die and macro places are release 1.0's, since settings.tcl fixes them, and the pins
# are copied from release 1.0's floorplan. The routed database closes in the ECO rounds of
# flow/eco.mk (make grade-eco), which repair what the extraction leaves under the margins,
# and build/grade/eco/final is the grade's.
GRADE       := $(DESIGN)_1200
GRADE_BUILD := build/grade
GRADE_FINAL := $(GRADE_BUILD)/eco/final/$(DESIGN)
GRADE_PINS  := $(BUILD)/floorplan/floorplan.def
GRADE_VARS   = BUILD=$(GRADE_BUILD) DESIGN_JSON=design_1200.json FLOW_KIT=$(KIT) FLOW_PINS_DEF=$(GRADE_PINS) \
  SDC_FUNC=constraints/$(GRADE)_func.sdc SDC_SHIFT=constraints/$(GRADE)_shift.sdc \
  SYNTH_LIBS="$(addprefix $(KIT)/lib/,$(KIT_LIB_NAMES)) $(MACRO_LIBS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE) $$(tr -s "\n" " " < $(KIT)/dont_use.txt)" \
  ECO=$(GRADE_BUILD)/eco CHECKS=build/checks_1200 PARASITICS=build/signoff/$(GRADE)/parasitics

.PHONY: signoff-grade checks-grade grade-picture grade-end-groups

grade-%: kit $(BUILD)/floorplan/floorplan.odb
	$(MAKE) --no-print-directory $* $(GRADE_VARS)

# The grade's final database by end group; GRADE_END_DB times another one with the grade's
# constraints
GRADE_END_DB ?= $(GRADE_FINAL).odb
grade-end-groups: kit
	$(MAKE) --no-print-directory end-groups $(GRADE_VARS) END_DB=$(GRADE_END_DB)

# GRADE SIGN-OFF
# The sign-off command on the grade's configuration and, beside it, the project's own checks
# on the grade's final layout with its last round's extraction at the updated kit; both run
# even if one fails. GRADE_SIGNOFF_FLAGS=--record writes the grade's figures alone.
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
signoff-grade: grade-eco
	@status=0; \
	$(MAKE) checks-grade > build/checks_1200.log 2>&1 & checks=$$!; \
	$(SIGNOFF) run signoff/$(GRADE).toml $(GRADE_SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat build/checks_1200.log; \
	exit $$status

checks-grade: kit
	@status=0; \
	$(MAKE) --no-print-directory checks $(GRADE_VARS) FINAL_DEF=$(GRADE_FINAL).def FINAL_NETLIST=$(GRADE_FINAL).v \
	  CHECK_DEF=$(GRADE_FINAL).def CHECK_NETLIST=$(GRADE_FINAL).v TREE_DEF=$(GRADE_FINAL).def \
	  CLOCK_SPEF=$(GRADE_FINAL).spef POWER_SPEF=$(GRADE_FINAL).spef || status=1; \
	tclsh scripts/check_banned_cells.tcl $(GRADE_FINAL).v || status=1; \
	tclsh scripts/check_banned_cells.tcl $(GRADE_FINAL).def || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The grade's view set, from its final database in the updated kit
GRADE_SET_DB := $(GRADE_FINAL).odb
GRADE_SET_DEF := $(GRADE_FINAL).def
GRADE_SET_GDS := $(GRADE_FINAL).gds
GRADE_SET_NETLIST := $(GRADE_FINAL).v
GRADE_SET_SDC_func := constraints/$(GRADE)_func.sdc
GRADE_SET_SDC_shift := constraints/$(GRADE)_shift.sdc
GRADE_SET_TECH_LEF := $(ECO_TECH_LEF)
GRADE_SET_RULES := $(ECO_RULES)
GRADE_SET_LIBS_slow := $(ECO_LIBS_slow)
GRADE_SET_LIBS_typical := $(ECO_LIBS_typical)
GRADE_SET_LIBS_fast := $(ECO_LIBS_fast)
$(eval $(call handoff_views,grade,GRADE_SET))

handoff: handoff-grade model-check-grade

# PICTURE
grade-picture: $(GRADE_FINAL).png

$(GRADE_FINAL).png: $(GRADE_FINAL).def flow/picture_final.tcl
	$(call picture_with,flow/picture_final.tcl,$<,$@)
