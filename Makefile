DESIGN  := orache_rast
BUILD   ?= build/flow
THREADS ?= 8

# SOURCES
# The RTL list lives in design.json, package first.
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FUNC  := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
FLOW_LIB  := flow/settings.tcl flow/setup.tcl

include tools/tools.mk

.PHONY: all synth floorplan place picture check-floorplan check-floorplan-bad check-address-map equivalence early bench ci clean FORCE
.DELETE_ON_ERROR:

all: place

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates: each stamp holds
# the checksums of the stage's files and settings and is rewritten only when they differ.
# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# SYNTHESIS
synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,$(SYNTH_LIBS) $(SYNTH_DONT_USE))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	$(call synthesize,$(@D))
	tclsh flow/cell_counts.tcl $@ > $(@D)/counts.rpt
	grep -h "^area\|^cells\|^worst\|^total" $(@D)/synth.log > $(@D)/synth.rpt
	cat $(@D)/counts.rpt >> $(@D)/synth.rpt
	cat $(@D)/synth.rpt

# FLOORPLAN, SCAN SWAP, POWER GRID
floorplan: $(BUILD)/grid/grid.odb

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,$(BUILD)/synth/$(DESIGN).v $(SDC_FUNC) $(FLOW_LIB) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl)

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
	$(call stamp,$(BUILD)/grid/grid.odb $(SDC_FUNC) $(FLOW_LIB) flow/place_global.tcl)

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
	$(call stamp,$(BUILD)/place/placed.odb $(SDC_FUNC) $(FLOW_LIB) flow/report_place.tcl)

$(BUILD)/place/placed.rpt: $(BUILD)/place/report.sha
	$(call layout,flow/report_place.tcl,$(@D),FLOW_DB=$(BUILD)/place/placed.odb)
	cat $@

# The flow itself runs in functional mode; the shift constraints are read on its result
$(BUILD)/place/shift.sha: $(BUILD)/place/placed.odb FORCE
	$(call stamp,$(BUILD)/place/placed.odb $(SDC_SHIFT) $(FLOW_LIB) flow/check_mode.tcl)

$(BUILD)/place/$(DESIGN)_shift.rpt: $(BUILD)/place/shift.sha
	$(call layout,flow/check_mode.tcl,$(@D),FLOW_DB=$(BUILD)/place/placed.odb FLOW_SDC=$(SDC_SHIFT))

picture: $(BUILD)/place/placed.png

$(BUILD)/place/placed.png: $(BUILD)/place/placed.odb
	$(call picture,$(BUILD)/place/placed.def,$@)

# CHECKS
check-floorplan: $(BUILD)/place/placed.odb
	tclsh scripts/check_floorplan.tcl $(BUILD)/scan/scan.def $(BUILD)/place/placed.def

# The check must reject a floorplan with a turned macro, a pin on the wrong edge and a
# macro without its keep-out.
check-floorplan-bad:
	@if tclsh scripts/check_floorplan.tcl tests/cases/floorplan_bad.def tests/cases/floorplan_bad.def; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  echo "check_floorplan rejected the bad floorplan, as it must"; \
	fi

equivalence: $(BUILD)/place/placed.odb
	$(call equivalence,$(BUILD)/place/placed.v,$(BUILD)/synth/stages,$(BUILD)/equivalence)

early: $(BUILD)/place/placed.odb
	$(call early,$(BUILD)/place/placed.def,$(BUILD)/early)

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

# SIGN-OFF
# The bench, design description and lock, as CI runs them; the whole sign-off needs a
# routed layout.
bench:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff/bench

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)
