# MARKER ECO
# A reset generation in every marker word, added by a functional ECO to the two databases
# of the updated kit: release 1.0's ECO database at 1.1 GHz (level marker) and the 1.2 GHz
# grade (level marker_1200). The released RTL, bench and scripts build release 1.1 as they
# are; the change is the patches in eco/marker/, applied here to a copy.
MARKER         := build/marker
MARKER_SRC     := $(MARKER)/src
MARKER_PATCHES := eco/marker/rtl.patch eco/marker/bench.patch
MARKER_COPIED  := $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv model/*.sv))

.PHONY: marker-src

# PATCHED COPY
marker-src: $(MARKER_SRC)/patched
	@echo "patched copy in $(MARKER_SRC)"

$(MARKER_SRC)/inputs.sha: FORCE
	$(call stamp,$(MARKER_COPIED) $(MARKER_PATCHES))

$(MARKER_SRC)/patched: $(MARKER_SRC)/inputs.sha
	rm -rf $(MARKER_SRC)/rtl $(MARKER_SRC)/tb $(MARKER_SRC)/model
	mkdir -p $(MARKER_SRC)
	cp -r rtl tb model $(MARKER_SRC)/
	for patch in $(MARKER_PATCHES); do patch -p1 -s -d $(MARKER_SRC) < $$patch || exit 1; done
	touch $@

# LEVELS
# Each level synthesizes the patched RTL in the updated kit at its own period, which is the
# equivalence reference of its ECO database. 'make marker-TARGET' and 'make
# marker_1200-TARGET' run TARGET of this Makefile with the level's settings.
MARKER_KIT_VARS = FLOW_KIT=$(KIT) \
  SYNTH_LIBS="$(addprefix $(KIT)/lib/,$(KIT_LIB_NAMES)) $(MACRO_LIBS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE) $$(tr -s "\n" " " < $(KIT)/dont_use.txt)"
MARKER_VARS = $(MARKER_KIT_VARS) BUILD=$(MARKER)/flow DESIGN_JSON=design_marker.json SDC_FUNC=constraints/$(DESIGN)_marker_func.sdc \
  MARKER_LEVEL=marker MARKER_CONFIG=$(DESIGN)_marker MARKER_BASE=$(ECO_FINAL) MARKER_BASE_CHAINS=build/flow/global/chains.rpt \
  MARKER_PLACED=build/flow/place/placed.def CHECKS=build/checks_marker \
  PARASITICS=build/signoff/$(DESIGN)_marker/parasitics
MARKER_1200_VARS = $(MARKER_KIT_VARS) BUILD=build/marker_1200/flow DESIGN_JSON=design_1200_marker.json \
  SDC_FUNC=constraints/$(GRADE)_marker_func.sdc SDC_SHIFT=constraints/$(GRADE)_shift.sdc \
  MARKER_LEVEL=marker_1200 MARKER_CONFIG=$(GRADE)_marker MARKER_BASE=$(GRADE_FINAL) MARKER_BASE_CHAINS=build/grade/global/chains.rpt \
  MARKER_PLACED=build/grade/place/placed.def CHECKS=build/checks_marker_1200 \
  PARASITICS=build/signoff/$(GRADE)_marker/parasitics

# Every target of this file has a recipe, since a target without one would take this
# pattern's.
marker-%: kit marker-src
	$(MAKE) --no-print-directory $* $(MARKER_VARS)

marker_1200-%: kit marker-src
	$(MAKE) --no-print-directory $* $(MARKER_1200_VARS)

# ECO NETLIST
# The cones of the changed registers and outputs, copied from the level's synthesis into
# its base database, then placed, stitched into the chains and routed
MARKER_LEVEL ?=
MARKER_BASE  ?=
ifneq ($(MARKER_LEVEL),)
MARKER_DIR   := build/$(MARKER_LEVEL)/
MARKER_LIBS   = $(addprefix $(KIT)/lib/,$(KIT_LIB_NAMES)) $(MACRO_LIBS)

$(MARKER_DIR)cones/inputs.sha: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,eco/marker/points.txt flow/marker_cones.py $(BUILD)/synth/$(DESIGN).v $(MARKER_BASE).v $(MARKER_LIBS))

$(MARKER_DIR)cones/cones.tcl: $(MARKER_DIR)cones/inputs.sha
	python3 flow/marker_cones.py eco/marker/points.txt $(BUILD)/synth/$(DESIGN).v $(MARKER_BASE).v $@ $(MARKER_LIBS)

$(MARKER_DIR)edit/inputs.sha: $(MARKER_DIR)cones/cones.tcl FORCE
	$(call stamp,$(MARKER_DIR)cones/cones.tcl $(MARKER_BASE).odb $(MARKER_BASE_CHAINS) $(ECO_KIT_FILES) $(SDC_FUNC) \
	  $(ECO_SESSION) flow/marker_eco.tcl)

$(MARKER_DIR)edit/eco.odb: $(MARKER_DIR)edit/inputs.sha
	$(call timed_layout,flow/marker_eco.tcl,$(@D),FLOW_DB=$(MARKER_BASE).odb ECO_KIT=$(KIT) \
	  MARKER_CONES=$(MARKER_DIR)cones/cones.tcl MARKER_BASE_CHAINS=$(MARKER_BASE_CHAINS))
	cat $(@D)/eco.rpt

# TIMING AT THE UPDATED KIT
# The layout tool's extraction differs from sign-off's (tools/README.rst), which left ends
# under the hold margin at sign-off that the grade's rounds did not see. The rounds read the
# extraction of the tool that sign-off extracts with, from the DEF and with the via
# resistances that sign-off sets, in both modes' reports and in the next round's repair.
# $(call marker_extract,DEF,OUT)
marker_extract = mkdir -p $(2) && FLOW_OUT=$(2) FLOW_DEF=$(1) ECO_KIT=$(KIT) \
  $(OPENROAD_SCRIPT) flow/marker_extract.tcl > $(2)/marker_extract.log 2>&1 \
  || { tail -20 $(2)/marker_extract.log; exit 1; }

# $(eval $(call marker_report,FOLDER,DATABASE))
define marker_report
$(1)/report.sha: $(2) FORCE
	$$(call stamp,$(2) $(ECO_KIT_FILES) $(SDC_FUNC) $(SDC_SHIFT) $(ECO_SESSION) flow/eco_report.tcl flow/marker_extract.tcl)

$(1)/$(DESIGN).spef: $(1)/report.sha
	$$(call marker_extract,$(basename $(2)).def,$(1))

$(1)/func/eco_func.rpt: $(1)/$(DESIGN).spef
	@mkdir -p $$(@D)
	$$(call layout,flow/eco_report.tcl,$$(@D),FLOW_DB=$(2) ECO_KIT=$(KIT) FLOW_SPEF=$(1)/$(DESIGN).spef)

$(1)/shift/eco_shift.rpt: $(1)/func/eco_func.rpt
	@mkdir -p $$(@D)
	$$(call layout,flow/eco_report.tcl,$$(@D),FLOW_DB=$(2) ECO_KIT=$(KIT) FLOW_SDC=$(SDC_SHIFT) \
	  FLOW_SPEF=$(1)/$(DESIGN).spef)
endef

# REPAIR ROUNDS
# Each round repairs the limits, setup and hold in functional mode from the last
# extraction, extracts again and repairs hold in shift mode.
# $(eval $(call marker_round,N))
marker_start_db = $(if $(filter 1,$(1)),$(MARKER_DIR)edit/eco.odb,$(MARKER_DIR)round_$(shell expr $(1) - 1)/shift_repair/eco.odb)
marker_start_spef = $(MARKER_DIR)round_$(shell expr $(1) - 1)/$(DESIGN).spef

define marker_round
$(MARKER_DIR)round_$(1)/func_repair/inputs.sha: $(call marker_start_db,$(1)) $(call marker_start_spef,$(1)) FORCE
	$$(call stamp,$(call marker_start_db,$(1)) $(call marker_start_spef,$(1)) $(ECO_KIT_FILES) $(SDC_FUNC) \
	  $(ECO_SESSION) flow/marker_repair.tcl)

$(MARKER_DIR)round_$(1)/func_repair/eco.odb: $(MARKER_DIR)round_$(1)/func_repair/inputs.sha
	$$(call layout,flow/marker_repair.tcl,$$(@D),FLOW_DB=$(call marker_start_db,$(1)) \
	  FLOW_SPEF=$(call marker_start_spef,$(1)) ECO_KIT=$(KIT))
	cat $$(@D)/eco.rpt

$(MARKER_DIR)round_$(1)/func_repair/extract/$(DESIGN).spef: $(MARKER_DIR)round_$(1)/func_repair/eco.odb
	$$(call marker_extract,$(MARKER_DIR)round_$(1)/func_repair/eco.def,$$(@D))

$(MARKER_DIR)round_$(1)/shift_repair/eco.odb: $(MARKER_DIR)round_$(1)/func_repair/extract/$(DESIGN).spef
	@mkdir -p $$(@D)
	$$(call layout,flow/marker_repair.tcl,$$(@D),FLOW_DB=$(MARKER_DIR)round_$(1)/func_repair/eco.odb \
	  FLOW_SDC=$(SDC_SHIFT) FLOW_SPEF=$$< ECO_KIT=$(KIT))
	cat $$(@D)/eco.rpt

$(eval $(call marker_report,$(MARKER_DIR)round_$(1),$(MARKER_DIR)round_$(1)/shift_repair/eco.odb))
endef

MARKER_MAX_ROUNDS ?= 3
$(eval $(call marker_report,$(MARKER_DIR)round_0,$(MARKER_DIR)edit/eco.odb))
$(foreach round,$(shell seq 1 $(MARKER_MAX_ROUNDS)),$(eval $(call marker_round,$(round))))

# Misses of a round's reports in both modes (KEY misses), or ends short of the margins
marker_count = $$(cat $(MARKER_DIR)round_$(1)/func/eco_func.rpt $(MARKER_DIR)round_$(1)/shift/eco_shift.rpt \
  | awk '$$1 == "$(2)" { total += $$2; found++ } END { if (found != 2) exit 1; print total }')

.PHONY: marker-netlist marker-eco marker-eco-round marker-eco-final

marker-netlist: $(MARKER_DIR)round_0/shift/eco_shift.rpt
	cat $(MARKER_DIR)edit/eco.rpt $(MARKER_DIR)round_0/func/eco_func.rpt $(MARKER_DIR)round_0/shift/eco_shift.rpt

marker-eco-round:
	@test -n "$(MARKER_ROUND)" || { echo "marker-eco-round: MARKER_ROUND is not set"; exit 1; }
	@$(MAKE) --no-print-directory $(MARKER_DIR)round_$(MARKER_ROUND)/shift/eco_shift.rpt
	@cat $(MARKER_DIR)round_$(MARKER_ROUND)/func/eco_func.rpt

# As in the kit ECO: rounds go on while misses or ends short of the margins remain and each
# round leaves fewer than the last
marker-eco: marker-netlist
	@last=$$(( $(call marker_count,0,misses) + $(call marker_count,0,short) )) || exit 1; \
	echo "marker eco: round 0 (the ECO netlist, routed): $(call marker_count,0,misses) misses, $(call marker_count,0,short) short of the margins"; \
	round=1; \
	while :; do \
	  $(MAKE) --no-print-directory marker-eco-round MARKER_ROUND=$$round || exit 1; \
	  misses=$(call marker_count,$$round,misses) && short=$(call marker_count,$$round,short) \
	    || { echo "marker eco: round $$round reports no count"; exit 1; }; \
	  echo "marker eco: round $$round: $$misses misses, $$short short of the margins"; \
	  if [ $$((misses + short)) -eq 0 ]; then break; fi; \
	  if [ $$((misses + short)) -ge $$last ] || [ $$round -ge $(MARKER_MAX_ROUNDS) ]; then \
	    if [ $$misses -gt 0 ]; then echo "marker eco: $$misses misses left after round $$round"; exit 1; fi; \
	    echo "marker eco: round $$round ends the ECO with $$short ends short of the margins"; break; \
	  fi; \
	  last=$$((misses + short)); round=$$((round + 1)); \
	done; \
	$(MAKE) --no-print-directory marker-eco-final MARKER_ROUND=$$round

# FINAL MARKER-ECO DATABASE
MARKER_FINAL  = $(MARKER_DIR)eco/final/$(DESIGN)
MARKER_ROUND ?= $(word 2,$(shell cat $(MARKER_DIR)eco/final/round.txt 2>/dev/null))
marker_round_db = $(MARKER_DIR)round_$(MARKER_ROUND)/$(if $(filter 0,$(MARKER_ROUND)),../edit,shift_repair)

marker-eco-final: $(MARKER_FINAL).gds
	@echo "final marker-ECO database: $(MARKER_FINAL).odb ($$(cat $(MARKER_DIR)eco/final/round.txt))"

$(MARKER_DIR)eco/final/inputs.sha: FORCE
	@test -n "$(MARKER_ROUND)" || { echo "marker-eco-final: MARKER_ROUND is not set"; exit 1; }
	$(call stamp,$(addprefix $(marker_round_db)/,eco.odb eco.def eco.v) $(MARKER_DIR)edit/chains.rpt,round $(MARKER_ROUND))

$(MARKER_FINAL).odb: $(MARKER_DIR)eco/final/inputs.sha
	cp $(marker_round_db)/eco.odb $@.new
	cp $(marker_round_db)/eco.def $(MARKER_FINAL).def
	cp $(marker_round_db)/eco.v $(MARKER_FINAL).v
	cp $(MARKER_DIR)round_$(MARKER_ROUND)/func/eco_func.rpt $(MARKER_DIR)round_$(MARKER_ROUND)/shift/eco_shift.rpt $(MARKER_DIR)eco/final/
	cp $(MARKER_DIR)round_$(MARKER_ROUND)/$(DESIGN).spef $(MARKER_FINAL).spef
	cp $(MARKER_DIR)edit/chains.rpt $(MARKER_DIR)eco/final/chains.rpt
	echo "round $(MARKER_ROUND)" > $(MARKER_DIR)eco/final/round.txt
	mv $@.new $@

$(MARKER_FINAL).gds: $(MARKER_FINAL).odb scripts/gds_merge.py
	$(call gds_merge,$(MARKER_FINAL).def,$@)
endif

# THE FAULT ON THE RELEASED RTL
# The patched bench's marker runs on the released RTL. The four that reproduce the fault
# must fail there, on more than the generation bits that the released RTL does not send.
MARKER_FAULT_TESTS := marker_resets marker_held marker_flips marker_edges
MARKER_RELEASED    := $(MARKER)/released_rtl
MARKER_BENCH_FILES  = model/orache_model_pkg.sv tb/orache_bench_if.sv tb/orache_bench_pkg.sv tb/orache_tb.sv

.PHONY: marker-released
marker-released: marker-src
	rm -rf $(MARKER_RELEASED) && mkdir -p $(MARKER_RELEASED)
	verilator --binary --timing -Wno-fatal -j 4 --top-module orache_tb --Mdir $(MARKER_RELEASED)/obj -o bench \
	  rtl/macros/*.sv $(RTL_FILES) $(addprefix $(MARKER_SRC)/,$(MARKER_BENCH_FILES)) > $(MARKER_RELEASED)/build.log 2>&1 \
	  || { tail -20 $(MARKER_RELEASED)/build.log; exit 1; }
	@status=0; \
	for test in $(MARKER_FAULT_TESTS); do \
	  $(MARKER_RELEASED)/obj/bench +test=$$test +period_ns=0.909 +error_limit=400 > $(MARKER_RELEASED)/$$test.log 2>&1; \
	  errors=$$(grep -c "^ERROR" $(MARKER_RELEASED)/$$test.log); \
	  fault=$$(grep "^ERROR" $(MARKER_RELEASED)/$$test.log | grep -vc "generation"); \
	  if grep -q "^BENCH FAIL" $(MARKER_RELEASED)/$$test.log && [ $$fault -gt 0 ]; then \
	    echo "FAILS as expected  $$test: $$errors errors, $$fault of them beside the generation bits"; \
	  else \
	    echo "FAIL  $$test passes on the released RTL or fails on the generation bits alone"; status=1; \
	  fi; \
	done; exit $$status

# OWN CHECKS
# On the level's final marker-ECO layout with its last round's extraction: utilization is
# judged on the base's placement, the reset check runs the patched RTL, and the scan check
# reads the chain report that the ECO wrote.
ifneq ($(MARKER_LEVEL),)
checks-marker: kit
	@status=0; \
	$(MAKE) --no-print-directory checks FINAL_DEF=$(MARKER_FINAL).def FINAL_NETLIST=$(MARKER_FINAL).v \
	  CHECK_DEF=$(MARKER_FINAL).def CHECK_NETLIST=$(MARKER_FINAL).v TREE_DEF=$(MARKER_FINAL).def \
	  CLOCK_SPEF=$(MARKER_FINAL).spef POWER_SPEF=$(MARKER_FINAL).spef CHAIN_REPORT=$(MARKER_DIR)eco/final/chains.rpt \
	  PLACED_DEF=$(MARKER_PLACED) RESET_RTL=$(MARKER_SRC)/rtl || status=1; \
	tclsh scripts/check_banned_cells.tcl $(MARKER_FINAL).v || status=1; \
	tclsh scripts/check_banned_cells.tcl $(MARKER_FINAL).def || status=1; \
	tclsh scripts/check_eco_changes.tcl signoff/$(MARKER_CONFIG).toml $(MARKER_DIR)edit/changes.txt \
	  $(foreach round,$(shell seq 1 $(MARKER_ROUND)),$(MARKER_DIR)round_$(round)/func_repair/changes.txt \
	  $(MARKER_DIR)round_$(round)/shift_repair/changes.txt) || status=1; \
	exit $$status
endif

# HAND-OFF VIEWS
# One set for each marker-ECO database, in the updated kit with its level's constraints
MARKER_SET_DB := $(MARKER)/eco/final/$(DESIGN).odb
MARKER_SET_DEF := $(MARKER)/eco/final/$(DESIGN).def
MARKER_SET_GDS := $(MARKER)/eco/final/$(DESIGN).gds
MARKER_SET_NETLIST := $(MARKER)/eco/final/$(DESIGN).v
MARKER_SET_SDC_func := constraints/$(DESIGN)_marker_func.sdc
MARKER_SET_TECH_LEF := $(ECO_TECH_LEF)
MARKER_SET_RULES := $(ECO_RULES)
MARKER_SET_LIBS_slow := $(ECO_LIBS_slow)
MARKER_SET_LIBS_typical := $(ECO_LIBS_typical)
MARKER_SET_LIBS_fast := $(ECO_LIBS_fast)
$(eval $(call handoff_views,marker,MARKER_SET))

MARKER_1200_SET_DB := build/marker_1200/eco/final/$(DESIGN).odb
MARKER_1200_SET_DEF := build/marker_1200/eco/final/$(DESIGN).def
MARKER_1200_SET_GDS := build/marker_1200/eco/final/$(DESIGN).gds
MARKER_1200_SET_NETLIST := build/marker_1200/eco/final/$(DESIGN).v
MARKER_1200_SET_SDC_func := constraints/$(GRADE)_marker_func.sdc
MARKER_1200_SET_SDC_shift := constraints/$(GRADE)_shift.sdc
MARKER_1200_SET_TECH_LEF := $(ECO_TECH_LEF)
MARKER_1200_SET_RULES := $(ECO_RULES)
MARKER_1200_SET_LIBS_slow := $(ECO_LIBS_slow)
MARKER_1200_SET_LIBS_typical := $(ECO_LIBS_typical)
MARKER_1200_SET_LIBS_fast := $(ECO_LIBS_fast)
$(eval $(call handoff_views,marker_1200,MARKER_1200_SET))

handoff: handoff-marker handoff-marker_1200 model-check-marker model-check-marker_1200

# Outside a level's own make, its final database comes from its ECO rounds
ifeq ($(MARKER_LEVEL),)
$(MARKER_SET_DB) $(MARKER_SET_GDS): kit marker-src
	$(MAKE) --no-print-directory marker-eco $(MARKER_VARS)

$(MARKER_1200_SET_DB) $(MARKER_1200_SET_GDS): kit marker-src
	$(MAKE) --no-print-directory marker-eco $(MARKER_1200_VARS)
endif

# MARKER-ECO SIGN-OFF
# The sign-off command on a level's marker configuration and, beside it, the project's own
# checks on its final layout; both run even if one fails. MARKER_SIGNOFF_FLAGS=--record
# writes the two levels' figures alone; MARKER_1200_SIGNOFF_FLAGS sets the 1.2 GHz level's
# flags apart (for instance --release on one level and --record on the other).
MARKER_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
MARKER_1200_SIGNOFF_FLAGS ?= $(MARKER_SIGNOFF_FLAGS)
.PHONY: signoff-marker signoff-marker_1200

signoff-marker: $(MARKER_SET_GDS)
	@status=0; \
	$(MAKE) --no-print-directory marker-checks-marker > build/checks_marker.log 2>&1 & checks=$$!; \
	$(SIGNOFF) run signoff/$(DESIGN)_marker.toml $(MARKER_SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat build/checks_marker.log; \
	exit $$status

signoff-marker_1200: $(MARKER_1200_SET_GDS)
	@status=0; \
	$(MAKE) --no-print-directory marker_1200-checks-marker > build/checks_marker_1200.log 2>&1 & checks=$$!; \
	$(SIGNOFF) run signoff/$(GRADE)_marker.toml $(MARKER_1200_SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat build/checks_marker_1200.log; \
	exit $$status

# PICTURE
# The final layout, and a second image with the macros and the change's own cells alone
ifneq ($(MARKER_LEVEL),)
marker-picture: $(MARKER_DIR)eco/final/picture.png
	@echo "pictures in $(MARKER_DIR)eco/final"

$(MARKER_DIR)eco/final/picture.png: $(MARKER_FINAL).def $(MARKER_DIR)edit/changes.txt flow/picture_final.tcl flow/picture_marker.tcl
	grep "^added " $(MARKER_DIR)edit/changes.txt > $(MARKER_DIR)eco/final/added.txt
	FLOW_CELLS=$(MARKER_DIR)eco/final/added.txt $(call picture_with,flow/picture_marker.tcl,$<,$@)
endif
