# SPEED GRADE 1.2 GHZ
# The released flow and RTL at 0.833 ns in the updated kit, in a build folder of its own:
# 'make grade-TARGET' runs TARGET of this Makefile with the grade's design description,
# constraints and kit (grade-synth, grade-place, grade-final, grade-checks and so on).
# The die, pins and macro places are release 1.0's, since settings.tcl fixes them.
GRADE       := $(DESIGN)_1200
GRADE_BUILD := build/grade
GRADE_VARS   = BUILD=$(GRADE_BUILD) DESIGN_JSON=design_1200.json FLOW_KIT=$(KIT) \
  SDC_FUNC=constraints/$(GRADE)_func.sdc SDC_SHIFT=constraints/$(GRADE)_shift.sdc \
  SYNTH_LIBS="$(addprefix $(KIT)/lib/,$(KIT_LIB_NAMES)) $(MACRO_LIBS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE) $$(tr -s "\n" " " < $(KIT)/dont_use.txt)" \
  CHECKS=build/checks_1200 PARASITICS=build/signoff/$(GRADE)/parasitics

.PHONY: signoff-grade checks-grade

grade-%: kit
	$(MAKE) --no-print-directory $* $(GRADE_VARS)

# GRADE SIGN-OFF
# The sign-off command on the grade's configuration and, after it, the project's own checks
# on the grade's layout with that run's extraction; both run even if one fails.
signoff-grade: grade-final
	@status=0; \
	$(SIGNOFF) run signoff/$(GRADE).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks-grade > build/checks_1200.log 2>&1 || status=1; \
	cat build/checks_1200.log; \
	exit $$status

checks-grade: kit
	@status=0; \
	$(MAKE) --no-print-directory checks $(GRADE_VARS) || status=1; \
	tclsh scripts/check_banned_cells.tcl $(GRADE_BUILD)/final/$(DESIGN).v || status=1; \
	tclsh scripts/check_banned_cells.tcl $(GRADE_BUILD)/final/$(DESIGN).def || status=1; \
	exit $$status
