DESIGN  := orache_rast
BUILD   ?= build/flow
THREADS ?= 8

# SOURCES
# The RTL list lives in the level's design description, package first: design.json for
# release 1.0, design_1200.json for the 1.2 GHz grade.
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
CORE_PERIOD_NS := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['clocks'][0]['period_ns'])")
SDC_FUNC  := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
# With FLOW_KIT set, every stage reads the updated kit in that folder, and its files join
# the stages' stamps; release 1.0 leaves it empty.
FLOW_KIT ?=
FLOW_KIT_FILES = $(if $(FLOW_KIT),$(addprefix $(FLOW_KIT)/,kit.rpt rules setRC.tcl dont_use.txt tech.lef) $(sort $(wildcard $(FLOW_KIT)/lib/*.lib)))
FLOW_LIB  := flow/settings.tcl flow/setup.tcl $(FLOW_KIT_FILES) $(FLOW_LEVEL)

# With FLOW_PINS_DEF set, the floorplan copies its pins from that DEF instead of placing them
FLOW_PINS_DEF ?=

# With FLOW_LEVEL set, every stage also reads that level's own settings after flow/settings.tcl
FLOW_LEVEL ?=
CORNER_LIB := flow/settings.tcl flow/corners.tcl $(FLOW_KIT_FILES) $(FLOW_LEVEL)

include tools/tools.mk
include scripts/checks.mk
include flow/kit.mk

.PHONY: all synth floorplan place picture check-floorplan check-floorplan-bad check-floorplan-bad-compact check-address-map probe-throughput equivalence early bench bench-life bench-life-bad ci clean FORCE
.PHONY: cts route final gds picture-final timing equivalence-final signoff handoff worst-paths check-handoff-sdc-bad check-model-bad marker-bench
.DELETE_ON_ERROR:

all: place

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates: each stamp holds
# the checksums of the stage's files and settings and is rewritten only when they differ.
# Two makes that run side by side may stamp the same stage, so each writes its own
# temporary file.
# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs changed: $@"; fi
endef

# SYNTHESIS
synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk $(FLOW_KIT_FILES),$(SYNTH_LIBS) $(SYNTH_DONT_USE))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	$(call synthesize,$(@D))
	tclsh flow/cell_counts.tcl $@ > $(@D)/counts.rpt
	grep -h "^area\|^cells\|^worst\|^total" $(@D)/synth.log > $(@D)/synth.rpt
	cat $(@D)/counts.rpt >> $(@D)/synth.rpt
	cat $(@D)/synth.rpt

# FLOORPLAN, SCAN SWAP, POWER GRID
floorplan: $(BUILD)/grid/grid.odb

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,$(BUILD)/synth/$(DESIGN).v $(SDC_FUNC) $(FLOW_LIB) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(FLOW_PINS_DEF))

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	$(call layout,flow/floorplan.tcl,$(@D),FLOW_NETLIST=$(BUILD)/synth/$(DESIGN).v)
	cat $(@D)/outline.rpt

$(BUILD)/scan/inputs.sha: $(BUILD)/floorplan/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan/floorplan.odb $(SDC_FUNC) $(FLOW_LIB) flow/scan_swap.tcl)

$(BUILD)/scan/scan.odb: $(BUILD)/scan/inputs.sha
	$(call layout,flow/scan_swap.tcl,$(@D),FLOW_DB=$(BUILD)/floorplan/floorplan.odb)

$(BUILD)/grid/inputs.sha: $(BUILD)/scan/scan.odb FORCE
	$(call stamp,$(BUILD)/scan/scan.odb $(SDC_FUNC) $(FLOW_LIB) flow/power_grid.tcl)

$(BUILD)/grid/grid.odb: $(BUILD)/grid/inputs.sha
	$(call layout,flow/power_grid.tcl,$(@D),FLOW_DB=$(BUILD)/scan/scan.odb)

# PLACEMENT
place: $(BUILD)/place/placed.rpt $(BUILD)/place/placed.png $(BUILD)/place/$(DESIGN)_shift.rpt

$(BUILD)/global/inputs.sha: $(BUILD)/grid/grid.odb FORCE
	$(call stamp,$(BUILD)/grid/grid.odb $(SDC_FUNC) $(FLOW_LIB) flow/place_global.tcl flow/scan_stitch.tcl flow/spare_gates.tcl)

$(BUILD)/global/global.odb: $(BUILD)/global/inputs.sha
	$(call layout,flow/place_global.tcl,$(@D),FLOW_DB=$(BUILD)/grid/grid.odb)

$(BUILD)/repair/inputs.sha: $(BUILD)/global/global.odb FORCE
	$(call stamp,$(BUILD)/global/global.odb $(SDC_FUNC) $(FLOW_LIB) flow/repair.tcl)

$(BUILD)/repair/repair.odb: $(BUILD)/repair/inputs.sha
	$(call layout,flow/repair.tcl,$(@D),FLOW_DB=$(BUILD)/global/global.odb)

$(BUILD)/place/inputs.sha: $(BUILD)/repair/repair.odb FORCE
	$(call stamp,$(BUILD)/repair/repair.odb $(SDC_FUNC) $(FLOW_LIB) flow/place_detail.tcl)

$(BUILD)/place/placed.odb: $(BUILD)/place/inputs.sha
	$(call layout,flow/place_detail.tcl,$(@D),FLOW_DB=$(BUILD)/repair/repair.odb)

$(BUILD)/place/report.sha: $(BUILD)/place/placed.odb FORCE
	$(call stamp,$(BUILD)/place/placed.odb $(SDC_FUNC) $(FLOW_LIB) flow/report_place.tcl $(BUILD)/global/chains.rpt)

$(BUILD)/place/placed.rpt: $(BUILD)/place/report.sha
	$(call layout,flow/report_place.tcl,$(@D),FLOW_DB=$(BUILD)/place/placed.odb FLOW_CHAINS=$(BUILD)/global/chains.rpt)
	cat $@

# The flow itself runs in functional mode; the shift constraints are read on its result
$(BUILD)/place/shift.sha: $(BUILD)/place/placed.odb FORCE
	$(call stamp,$(BUILD)/place/placed.odb $(SDC_SHIFT) $(FLOW_LIB) flow/check_mode.tcl)

$(BUILD)/place/$(DESIGN)_shift.rpt: $(BUILD)/place/shift.sha
	$(call layout,flow/check_mode.tcl,$(@D),FLOW_DB=$(BUILD)/place/placed.odb FLOW_SDC=$(SDC_SHIFT))

picture: $(BUILD)/place/placed.png

$(BUILD)/place/placed.png: $(BUILD)/place/placed.odb
	$(call picture,$(BUILD)/place/placed.def,$@)

# CLOCK TREE
# The tree and the functional repairs, then hold on the shift paths in shift mode
cts: $(BUILD)/shift_hold/shift_hold.odb

$(BUILD)/cts/inputs.sha: $(BUILD)/place/placed.odb FORCE
	$(call stamp,$(BUILD)/place/placed.odb $(SDC_FUNC) $(CORNER_LIB) flow/cts.tcl)

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha
	$(call timed_layout,flow/cts.tcl,$(@D),FLOW_DB=$(BUILD)/place/placed.odb)
	cat $(@D)/cts.rpt

$(BUILD)/shift_hold/inputs.sha: $(BUILD)/cts/cts.odb FORCE
	$(call stamp,$(BUILD)/cts/cts.odb $(SDC_SHIFT) $(CORNER_LIB) flow/shift_hold.tcl)

$(BUILD)/shift_hold/shift_hold.odb: $(BUILD)/shift_hold/inputs.sha
	$(call timed_layout,flow/shift_hold.tcl,$(@D),FLOW_DB=$(BUILD)/cts/cts.odb FLOW_SDC=$(SDC_SHIFT))
	cat $(@D)/shift_hold.rpt

# ROUTING
# Global routing stops the flow with overflow or with timing far from met
route: $(BUILD)/route/routed.odb

$(BUILD)/groute/inputs.sha: $(BUILD)/shift_hold/shift_hold.odb FORCE
	$(call stamp,$(BUILD)/shift_hold/shift_hold.odb $(SDC_FUNC) $(CORNER_LIB) flow/route_global.tcl flow/macro_clock_trim.tcl)

$(BUILD)/groute/groute.odb: $(BUILD)/groute/inputs.sha
	$(call timed_layout,flow/route_global.tcl,$(@D),FLOW_DB=$(BUILD)/shift_hold/shift_hold.odb)
	cat $(@D)/groute.rpt

$(BUILD)/route/inputs.sha: $(BUILD)/groute/groute.odb FORCE
	$(call stamp,$(BUILD)/groute/groute.odb $(SDC_FUNC) $(CORNER_LIB) flow/route_detail.tcl)

$(BUILD)/route/routed.odb: $(BUILD)/route/inputs.sha
	$(call timed_layout,flow/route_detail.tcl,$(@D),FLOW_DB=$(BUILD)/groute/groute.odb)
	cat $(@D)/routed.rpt

# FINAL
# Fill, the database, DEF and netlists, then the GDS; the reports extract the wires in a
# session of their own, since extraction drops the router's patches.
FINAL := $(BUILD)/final/$(DESIGN)

final: $(FINAL).gds $(BUILD)/final/final.rpt $(BUILD)/final/shift.rpt

$(BUILD)/final/inputs.sha: $(BUILD)/route/routed.odb FORCE
	$(call stamp,$(BUILD)/route/routed.odb $(SDC_FUNC) $(CORNER_LIB) flow/final.tcl)

$(FINAL).odb: $(BUILD)/final/inputs.sha
	$(call timed_layout,flow/final.tcl,$(@D),FLOW_DB=$(BUILD)/route/routed.odb)

$(BUILD)/final/report.sha: $(FINAL).odb FORCE
	$(call stamp,$(FINAL).odb $(SDC_FUNC) $(CORNER_LIB) flow/report_final.tcl $(BUILD)/global/chains.rpt)

$(BUILD)/final/final.rpt: $(BUILD)/final/report.sha
	$(call timed_layout,flow/report_final.tcl,$(BUILD)/final/func,FLOW_DB=$(FINAL).odb FLOW_CHAINS=$(BUILD)/global/chains.rpt)
	cp $(BUILD)/final/func/report_final.rpt $@
	cat $@

$(BUILD)/final/shift.sha: $(FINAL).odb FORCE
	$(call stamp,$(FINAL).odb $(SDC_SHIFT) $(CORNER_LIB) flow/report_final.tcl)

$(BUILD)/final/shift.rpt: $(BUILD)/final/shift.sha
	$(call timed_layout,flow/report_final.tcl,$(BUILD)/final/shift,FLOW_DB=$(FINAL).odb FLOW_SDC=$(SDC_SHIFT))
	cp $(BUILD)/final/shift/report_final.rpt $@
	cat $@

gds: $(FINAL).gds

$(FINAL).gds: $(FINAL).odb scripts/gds_merge.py
	$(call gds_merge,$(FINAL).def,$@)

picture-final: $(BUILD)/final/final.png

$(BUILD)/final/final.png: $(FINAL).odb flow/picture_final.tcl
	$(call picture_with,flow/picture_final.tcl,$(FINAL).def,$@)

# Sign-off timing on the final DEF, one run at a time
timing: $(FINAL).odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --only slack,electrical,clocks --out build/signoff/timing

# WORST PATHS
# The worst setup and hold paths by class, at the sign-off run's own extraction, each
# mode and corner in a session of its own
WORST_PATHS ?= build/worst_paths
WORST_DB ?= $(FINAL).odb
WORST_SPEF ?= build/signoff/$(DESIGN)/parasitics

worst-paths:
	@mkdir -p $(WORST_PATHS)/func_slow $(WORST_PATHS)/func_fast $(WORST_PATHS)/shift_slow $(WORST_PATHS)/shift_fast
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call layout,flow/worst_paths.tcl,$(WORST_PATHS)/$(mode)_$(corner),FLOW_DB=$(WORST_DB) \
	    FLOW_SDC=$(if $(filter func,$(mode)),$(SDC_FUNC),$(SDC_SHIFT)) FLOW_CORNER=$(corner) \
	    FLOW_SPEF=$(WORST_SPEF)/$(if $(filter slow,$(corner)),SS,FF).spef $(if $(FLOW_KIT),FLOW_KIT=$(FLOW_KIT))) &&)) true
	cat $(WORST_PATHS)/*/worst_paths_*.rpt

# HAND-OFF VIEWS
# For chip integration, from one routed database: its GDS, DEF and netlist without fill
# and taps, the LEF abstract, a Liberty model and a SPEF for each corner, and the
# constraints of both modes as plain SDC. Each session works in a folder of its own and
# its views move up. A view set is one instance of the rules below, and the kit that
# built its database is given by the set's variables.
HANDOFF ?= build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SESSION := flow/settings.tcl flow/handoff_session.tcl

# The model check times each mode and corner twice, the block's database and a wrapper
# around the model alone, and compares each port's slack
MODEL_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)_%))
MODEL_TOLERANCE ?= 2.0
MODEL_SESSION := $(HANDOFF_SESSION) flow/model_check.tcl
model_mode = $(word 1,$(subst _, ,$(1)))
model_corner = $(word 2,$(subst _, ,$(1)))

KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KIT_LIBS_slow := $(SLOW_LIBS) $(MACRO_LIBS)
KIT_LIBS_typical := $(subst _SS_,_TT_,$(SLOW_LIBS)) $(MACRO_LIBS)
KIT_LIBS_fast := $(subst _SS_,_FF_,$(SLOW_LIBS)) $(MACRO_LIBS)

# The views of database SET_DB in $(HANDOFF)/NAME. SET_DB, SET_DEF, SET_GDS and
# SET_NETLIST must be set, SET_TECH_LEF, SET_RULES and SET_LIBS_<corner> default to the
# installed kit, and SET_SDC_<mode> to release 1.0's constraints.
# $(eval $(call handoff_views,NAME,SET))
define handoff_views
$(2)_SDC_func ?= $$(SDC_FUNC)
$(2)_SDC_shift ?= $$(SDC_SHIFT)
$(2)_TECH_LEF ?= $$(KIT_TECH_LEF)
$(2)_RULES ?= $$(KIT_RULES)
$(2)_LIBS_slow ?= $$(KIT_LIBS_slow)
$(2)_LIBS_typical ?= $$(KIT_LIBS_typical)
$(2)_LIBS_fast ?= $$(KIT_LIBS_fast)
$(2)_KIT = FLOW_DB=$$($(2)_DB) FLOW_TECH_LEF=$$($(2)_TECH_LEF)

.PHONY: handoff-$(1)
handoff-$(1): $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(1)/$(DESIGN)_$(corner).spef) \
  $(HANDOFF)/$(1)/$(DESIGN).lef $(HANDOFF)/$(1)/$(DESIGN).v $(HANDOFF)/$(1)/$(DESIGN).def $(HANDOFF)/$(1)/$(DESIGN).gds \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(DESIGN)_$(mode).sdc $(HANDOFF)/$(1)/check_$(mode)/check_sdc.rpt)
	@cd $(HANDOFF)/$(1) && ls -l $(DESIGN)*

$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/%/inputs.sha): $(HANDOFF)/$(1)/%/inputs.sha: $$($(2)_DB) FORCE
	$$(call stamp,$$($(2)_DB) $$($(2)_SDC_func) $(HANDOFF_SESSION) flow/handoff.tcl $$($(2)_TECH_LEF) $$($(2)_RULES) $$($(2)_LIBS_$$*))

$(HANDOFF)/$(1)/$(DESIGN)_%.lib $(HANDOFF)/$(1)/$(DESIGN)_%.spef: $(HANDOFF)/$(1)/%/inputs.sha
	$$(call layout,flow/handoff.tcl,$(HANDOFF)/$(1)/$$*,$$($(2)_KIT) FLOW_CORNER=$$* FLOW_LIBS="$$($(2)_LIBS_$$*)" FLOW_RULES=$$($(2)_RULES) \
	  FLOW_SDC=$$($(2)_SDC_func))
	mv $(HANDOFF)/$(1)/$$*/$(DESIGN)_$$*.lib $(HANDOFF)/$(1)/$$*/$(DESIGN)_$$*.spef $(HANDOFF)/$(1)/

$(HANDOFF)/$(1)/abstract/inputs.sha: $$($(2)_DB) FORCE
	$$(call stamp,$$($(2)_DB) flow/settings.tcl flow/abstract.tcl $$($(2)_TECH_LEF))

$(HANDOFF)/$(1)/$(DESIGN).lef: $(HANDOFF)/$(1)/abstract/inputs.sha
	$$(call layout,flow/abstract.tcl,$(HANDOFF)/$(1)/abstract,$$($(2)_KIT))
	mv $(HANDOFF)/$(1)/abstract/$(DESIGN).lef $$@

# Port budgets are written as numbers at the slow corner, from its SPEF, and the file is
# read back in a session of its own without the sign-off helper.
$(HANDOFF_MODES:%=$(HANDOFF)/$(1)/freeze_%/inputs.sha): $(HANDOFF)/$(1)/freeze_%/inputs.sha: $(HANDOFF)/$(1)/$(DESIGN)_slow.spef FORCE
	$$(call stamp,$$($(2)_DB) $$< $$($(2)_SDC_$$*) $(HANDOFF_SESSION) flow/freeze_sdc.tcl $$($(2)_TECH_LEF) $$($(2)_LIBS_slow))

$(HANDOFF)/$(1)/$(DESIGN)_%.sdc: $(HANDOFF)/$(1)/freeze_%/inputs.sha
	$$(call layout,flow/freeze_sdc.tcl,$(HANDOFF)/$(1)/freeze_$$*,$$($(2)_KIT) FLOW_CORNER=slow FLOW_LIBS="$$($(2)_LIBS_slow)" \
	  FLOW_SPEF=$(HANDOFF)/$(1)/$(DESIGN)_slow.spef FLOW_SDC=$$($(2)_SDC_$$*))
	grep "^source constraints" $(HANDOFF)/$(1)/freeze_$$*/freeze_sdc.log
	mv $(HANDOFF)/$(1)/freeze_$$*/$$(notdir $$($(2)_SDC_$$*)) $$@

$(HANDOFF)/$(1)/check_%/check_sdc.rpt: $(HANDOFF)/$(1)/$(DESIGN)_%.sdc flow/check_sdc.tcl $(HANDOFF_SESSION)
	@mkdir -p $$(@D)
	$$(call layout,flow/check_sdc.tcl,$$(@D),$$($(2)_KIT) FLOW_CORNER=slow FLOW_LIBS="$$($(2)_LIBS_slow)" \
	  FLOW_SPEF=$(HANDOFF)/$(1)/$(DESIGN)_slow.spef FLOW_SDC=$$< FLOW_FIGURES=$(HANDOFF)/$(1)/freeze_$$*/figures.txt)
	cat $$@

# MODEL CHECK
.PHONY: model-check-$(1)
model-check-$(1): $(foreach check,$(MODEL_CHECKS),$(HANDOFF)/$(1)/model_check/$(check)/block/slacks.txt \
  $(HANDOFF)/$(1)/model_check/$(check)/model/slacks.txt) flow/model_check.py
	python3 flow/model_check.py compare --tolerance $(MODEL_TOLERANCE) --report $(HANDOFF)/$(1)/model_check/model_check.rpt \
	  $(MODEL_CHECKS:%=$(HANDOFF)/$(1)/model_check/%)

$(HANDOFF)/$(1)/model_check/wrapper.v: $(HANDOFF)/$(1)/$(DESIGN).v flow/model_check.py
	@mkdir -p $$(@D)
	python3 flow/model_check.py wrapper $$< $(DESIGN) > $$@

$(HANDOFF)/$(1)/model_check/%/block/slacks.txt: $$($(2)_DB) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(DESIGN)_$(mode).sdc) $(MODEL_SESSION)
	@mkdir -p $$(@D)
	$$(call layout,flow/model_check.tcl,$$(@D),$$($(2)_KIT) FLOW_CORNER=$$(call model_corner,$$*) FLOW_LIBS="$$($(2)_LIBS_$$(call model_corner,$$*))" \
	  FLOW_SPEF=$(HANDOFF)/$(1)/$(DESIGN)_$$(call model_corner,$$*).spef FLOW_SDC=$(HANDOFF)/$(1)/$(DESIGN)_$$(call model_mode,$$*).sdc FLOW_SLACKS=$$@)

$(HANDOFF)/$(1)/model_check/%/model/slacks.txt: $(HANDOFF)/$(1)/model_check/wrapper.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(DESIGN)_$(mode).sdc) $(MODEL_SESSION)
	@mkdir -p $$(@D)
	$$(call layout,flow/model_check.tcl,$$(@D),FLOW_MODEL=$(HANDOFF)/$(1)/$(DESIGN)_$$(call model_corner,$$*).lib FLOW_WRAPPER=$$< \
	  FLOW_SDC=$(HANDOFF)/$(1)/$(DESIGN)_$$(call model_mode,$$*).sdc FLOW_SLACKS=$$@)

$(HANDOFF)/$(1)/$(DESIGN).v: $$($(2)_DB)
	@mkdir -p $$(@D)
	cp $$($(2)_NETLIST) $$@

$(HANDOFF)/$(1)/$(DESIGN).def: $$($(2)_DB)
	@mkdir -p $$(@D)
	cp $$($(2)_DEF) $$@

$(HANDOFF)/$(1)/$(DESIGN).gds: $$($(2)_GDS)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# The frozen database with the installed kit, and the ECO database with the updated kit
# (its set is made after the ECO's rules, at the end of this file)
FROZEN_DB ?= $(FINAL).odb
FROZEN_DEF ?= $(FINAL).def
FROZEN_GDS ?= $(FINAL).gds
FROZEN_NETLIST ?= $(FINAL).v
$(eval $(call handoff_views,frozen,FROZEN))

handoff: handoff-frozen handoff-eco model-check-frozen model-check-eco

# The read-back check must reject a plain file that names a port the design lacks, a file
# that still sources the sign-off helper, and one whose budgets count from the ideal clock
# edge instead of the reference pins.
check-handoff-sdc-bad: $(HANDOFF)/frozen/$(DESIGN)_func.sdc
	@mkdir -p $(HANDOFF)/frozen/bad
	{ cat $<; echo "set_load 5 [get_ports tri_ready_n]"; } > $(HANDOFF)/frozen/bad/unknown_port.sdc
	cp $(SDC_FUNC) $(HANDOFF)/frozen/bad/helper.sdc
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF)/frozen/freeze_func/written.sdc > $(HANDOFF)/frozen/bad/ideal_edge.sdc
	@for case in unknown_port helper ideal_edge; do \
	  mkdir -p $(HANDOFF)/frozen/bad/$$case; \
	  if ( $(call layout,flow/check_sdc.tcl,$(HANDOFF)/frozen/bad/$$case,$(FROZEN_KIT) FLOW_CORNER=slow FLOW_LIBS="$(FROZEN_LIBS_slow)" \
	    FLOW_SPEF=$(HANDOFF)/frozen/$(DESIGN)_slow.spef FLOW_SDC=$(HANDOFF)/frozen/bad/$$case.sdc \
	    FLOW_FIGURES=$(HANDOFF)/frozen/freeze_func/figures.txt) ) > /dev/null; then \
	    echo "the read-back check passed the bad file $$case.sdc"; exit 1; \
	  fi; \
	  grep -m1 "plain constraints:" $(HANDOFF)/frozen/bad/$$case/check_sdc.log; \
	  echo "the read-back check rejected $$case.sdc, as it must"; \
	done

# The model check must reject a copy of the slow model whose clock-to-output at tri_ready
# is 20 ps longer, and name that port
check-model-bad: $(HANDOFF)/frozen/model_check/func_slow/block/slacks.txt $(HANDOFF)/frozen/model_check/wrapper.v \
  $(HANDOFF)/frozen/$(DESIGN)_slow.lib
	@mkdir -p $(HANDOFF)/frozen/model_bad/func_slow/block $(HANDOFF)/frozen/model_bad/func_slow/model
	python3 flow/model_check.py shift --pin tri_ready --ps 20 $(HANDOFF)/frozen/$(DESIGN)_slow.lib > $(HANDOFF)/frozen/model_bad/$(DESIGN)_slow.lib
	cp $< $(HANDOFF)/frozen/model_bad/func_slow/block/
	$(call layout,flow/model_check.tcl,$(HANDOFF)/frozen/model_bad/func_slow/model,FLOW_MODEL=$(HANDOFF)/frozen/model_bad/$(DESIGN)_slow.lib \
	  FLOW_WRAPPER=$(HANDOFF)/frozen/model_check/wrapper.v FLOW_SDC=$(HANDOFF)/frozen/$(DESIGN)_func.sdc \
	  FLOW_SLACKS=$(HANDOFF)/frozen/model_bad/func_slow/model/slacks.txt)
	@if python3 flow/model_check.py compare --tolerance $(MODEL_TOLERANCE) --report $(HANDOFF)/frozen/model_bad/model_check.rpt \
	  $(HANDOFF)/frozen/model_bad/func_slow > /dev/null; then echo "the model check passed the shifted model"; exit 1; fi
	@grep "^failure tri_ready " $(HANDOFF)/frozen/model_bad/model_check.rpt || { echo "the model check did not name tri_ready"; exit 1; }
	@tail -1 $(HANDOFF)/frozen/model_bad/model_check.rpt
	@echo "the model check rejected the shifted model at tri_ready, as it must"

# CHECKS
check-floorplan: $(BUILD)/place/placed.odb
	tclsh scripts/check_floorplan.tcl $(BUILD)/scan/scan.def $(BUILD)/place/placed.def $(BUILD)/global/chains.rpt

# The check must reject a floorplan with a turned macro, a pin on the wrong edge and a
# macro without its keep-out.
check-floorplan-bad:
	@if tclsh scripts/check_floorplan.tcl tests/cases/floorplan_bad.def tests/cases/floorplan_bad.def; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  echo "check_floorplan rejected the bad floorplan, as it must"; \
	fi

# With the compact derivative's band of 64 to 72%, the check must reject a floorplan at
# 54.5%, which release 1.0's band takes.
check-floorplan-bad-compact:
	@if FLOW_LEVEL=flow/compact.tcl tclsh scripts/check_floorplan.tcl tests/cases/utilization_compact.def \
	  tests/cases/utilization_compact.def | grep "^FAIL  utilization at floorplan"; then \
	  echo "check_floorplan rejected the floorplan outside the compact band, as it must"; \
	else \
	  echo "check_floorplan passed a floorplan outside the compact band"; exit 1; \
	fi

equivalence: $(BUILD)/place/placed.odb
	$(call equivalence,$(BUILD)/place/placed.v,$(BUILD)/synth/stages,$(BUILD)/equivalence)

# The routed netlist, clock tree, clock gate copies and lockup latches included
equivalence-final: $(FINAL).odb
	$(call equivalence,$(FINAL).v,$(BUILD)/synth/stages,$(BUILD)/equivalence_final)

# A level with a configuration of its own names it in EARLY_CONFIG
EARLY_CONFIG ?= $(DESIGN)
early: $(BUILD)/place/placed.odb
	$(call early,$(BUILD)/place/placed.def,$(BUILD)/early,$(EARLY_CONFIG))

# ADDRESS MAP
# Every one of the 4,080 blocks on its own lane and no word past 254, then the first plan's
# row-major map, which the check must reject.
check-address-map:
	@mkdir -p $(BUILD)/address_map
	verilator --binary --timing -Wno-fatal -j $(THREADS) --Mdir $(BUILD)/address_map --top-module check_address_map \
	  -o check rtl/orache_pkg.sv tests/check_address_map.sv > $(BUILD)/address_map/build.log 2>&1
	$(BUILD)/address_map/check | grep "ADDRESS MAP"
	@if $(BUILD)/address_map/check +faulty_map > $(BUILD)/address_map/faulty.log 2>&1; then \
	  echo "the address-map check passed the faulty map"; exit 1; \
	else \
	  echo "the address-map check rejected the faulty map, as it must"; \
	fi

# THROUGHPUT PROBE
# The workload run with a probe bound into each evaluator that sorts the cycles without
# an evaluation by their cause.
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")

probe-throughput:
	@mkdir -p $(BUILD)/probe
	verilator --binary --timing -Wno-fatal -j $(THREADS) --Mdir $(BUILD)/probe --top-module orache_tb -o bench \
	  rtl/macros/*.sv $(RTL_FILES) $(BENCH_FILES) tests/probes/eval_bubbles.sv > $(BUILD)/probe/build.log 2>&1
	$(BUILD)/probe/bench +test=workload | grep -E "FIGURE tile|PROBE|BENCH"

# SIGN-OFF
# The bench, design description and lock, as CI runs them; the whole sign-off needs a
# routed layout.
bench:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

# The bench built as sign-off builds it and again with the simulator's dead-assignment pass
# off, which in some class tasks drops counts made in nested loops: every run's log must be
# the same. The bad input is a small case whose output that pass changes.
bench-life:
	scripts/bench_life.sh $(DESIGN_JSON) build/bench_life/$(basename $(DESIGN_JSON))

bench-life-bad:
	@if scripts/bench_life.sh --case tests/cases/sim_lost_count.sv build/bench_life/bad_case; then \
	  echo "FAIL  bench-life-bad: the comparison passed a case whose output the pass changes"; exit 1; \
	else echo "PASS  bench-life-bad: the comparison fails on tests/cases/sim_lost_count.sv"; fi

# The same checks on the marker ECO's patched RTL and bench, whose configuration names the
# updated kit's corners
marker-bench: kit marker-src
	$(SIGNOFF) run signoff/$(DESIGN)_marker.toml --only lock,design,bench,mutants,coverage --out build/signoff/marker_bench

# WHOLE SIGN-OFF
# Release 1.0's frozen layout through the whole sign-off command, beside the flows of the
# 1.2 GHz grade, the late kit update's ECO, the two marker ECOs and the compact derivative,
# one after another. Then the sign-offs of the ECO, the grade, the two marker ECOs and the
# derivative, one at a time, each with the project's own checks beside it, and the frozen
# layout's own checks beside the ECO's sign-off. Two sign-offs with their own checks ran
# the machine's 47 GB out, so no two run at once. The six databases must come out byte for
# byte as run L1 built them (runs/release_1_4.md5). Every part runs even if one before it
# fails, and any failure fails the target. SIGNOFF_FLAGS=--record writes each run's
# figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: final
	@status=0; \
	{ $(MAKE) grade-eco && $(MAKE) eco && $(MAKE) $(MARKER_SET_GDS) && $(MAKE) $(MARKER_1200_SET_GDS) \
	  && $(MAKE) $(COMPACT_SET_GDS); } > build/eco_flows.log 2>&1 & flows=$$!; \
	$(SIGNOFF) run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) || status=1; \
	wait $$flows || { status=1; tail -20 build/eco_flows.log; }; \
	md5sum -c runs/release_1_4.md5 || status=1; \
	$(MAKE) checks > build/checks.log 2>&1 & checks=$$!; \
	$(MAKE) signoff-eco || status=1; \
	wait $$checks || status=1; \
	cat build/checks.log; \
	$(MAKE) signoff-grade || status=1; \
	$(MAKE) signoff-marker || status=1; \
	$(MAKE) signoff-marker_1200 || status=1; \
	$(MAKE) signoff-compact || status=1; \
	exit $$status

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)

include flow/eco.mk

# ECO HAND-OFF VIEWS
# The updated kit's Liberty files carry the installed ones' names without compression
KIT_LIB_NAMES := $(patsubst %.gz,%,$(notdir $(SLOW_LIBS)))
ECO_DB := $(ECO_FINAL).odb
ECO_DEF := $(ECO_FINAL).def
ECO_GDS := $(ECO_FINAL).gds
ECO_NETLIST := $(ECO_FINAL).v
ECO_TECH_LEF := $(KIT)/tech.lef
ECO_RULES := $(KIT)/rules
ECO_LIBS_slow := $(addprefix $(KIT)/lib/,$(KIT_LIB_NAMES)) $(MACRO_LIBS)
ECO_LIBS_typical := $(addprefix $(KIT)/lib/,$(subst _SS_,_TT_,$(KIT_LIB_NAMES))) $(MACRO_LIBS)
ECO_LIBS_fast := $(addprefix $(KIT)/lib/,$(subst _SS_,_FF_,$(KIT_LIB_NAMES))) $(MACRO_LIBS)
$(eval $(call handoff_views,eco,ECO))

include flow/grade.mk
include flow/marker.mk
include flow/compact.mk

# SLACK BY END GROUP
# A routed database by end group at the slow and fast corner in both modes, each in a
# session of its own, with the sign-off run's extraction. make grade-end-groups times the
# grade's final database, or GRADE_END_DB with the grade's constraints and the updated kit.
END_GROUPS ?= $(BUILD)/end_groups
END_DB ?= $(FINAL).odb
END_SPEF ?= $(PARASITICS)

end-groups:
	@mkdir -p $(foreach mode,func shift,$(foreach corner,slow fast,$(END_GROUPS)/$(mode)_$(corner)))
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  ( $(call layout,flow/end_groups.tcl,$(END_GROUPS)/$(mode)_$(corner),FLOW_DB=$(END_DB) \
	    FLOW_SDC=$(if $(filter func,$(mode)),$(SDC_FUNC),$(SDC_SHIFT)) FLOW_CORNER=$(corner) \
	    FLOW_SPEF=$(END_SPEF)/$(if $(filter slow,$(corner)),SS,FF).spef) ) & )) wait
	@for f in $(foreach mode,func shift,$(foreach corner,SS FF,$(END_GROUPS)/$(mode)_$(if $(filter SS,$(corner)),slow,fast)/end_groups_$(mode)_$(corner).rpt)); do \
	  test -s $$f || { echo "end groups: $$f was not written"; exit 1; }; done
