# OWN CHECKS
# The targets of the specification that the sign-off command does not measure. Each check
# reads the final layout and falls back to the placed design (and the clock tree check to
# the routed or clock-tree DEF) until the later stages exist.
CHECKS ?= build/checks

FINAL_DEF     := $(BUILD)/final/$(DESIGN).def
FINAL_NETLIST := $(BUILD)/final/$(DESIGN).v
CHECK_DEF     ?= $(firstword $(wildcard $(FINAL_DEF)) $(BUILD)/place/placed.def)
CHECK_NETLIST ?= $(firstword $(wildcard $(FINAL_NETLIST)) $(BUILD)/place/placed.v)
# The sign-off run's own extraction, once it is newer than the final layout
PARASITICS    ?= build/signoff/$(DESIGN)/parasitics
fresh_spef     = $(shell f=$(PARASITICS)/$(1).spef; [ -f $(FINAL_DEF) ] && [ $$f -nt $(FINAL_DEF) ] && echo $$f)
CLOCK_SPEF    ?= $(call fresh_spef,SS)
POWER_SPEF    ?= $(call fresh_spef,TT)
TREE_DEF      ?= $(firstword $(wildcard $(FINAL_DEF) $(BUILD)/route/routed.def $(BUILD)/cts/cts.def) $(BUILD)/place/placed.def)
CHAIN_REPORT  ?= $(BUILD)/global/chains.rpt
PLACED_DEF    ?= $(BUILD)/place/placed.def
RESET_RTL     ?= rtl

.PHONY: checks check-slvt check-utilization check-clock-tree check-idle-power check-scan-shift
.PHONY: check-reset-xstate check-banned check-spare-gates check-own-bad

checks: check-slvt check-utilization check-clock-tree check-idle-power check-scan-shift check-reset-xstate

# SLVT SHARE
check-slvt:
	tclsh scripts/check_slvt_share.tcl $(BUILD)/synth/$(DESIGN).v
	tclsh scripts/check_slvt_share.tcl $(CHECK_NETLIST)

# UTILIZATION
# Judged at placement, only reported on the final layout
check-utilization:
	tclsh scripts/check_utilization.tcl $(PLACED_DEF) place
	$(if $(wildcard $(FINAL_DEF)),tclsh scripts/check_utilization.tcl $(FINAL_DEF) final)

# CLOCK TREE
check-clock-tree:
	@mkdir -p $(CHECKS)/clock_tree
	CLOCK_TREE_DEF=$(TREE_DEF) CLOCK_TREE_SDC=$(SDC_FUNC) CLOCK_TREE_SPEF=$(CLOCK_SPEF) \
	  $(LAYOUT_SCRIPT) scripts/check_clock_tree.tcl > $(CHECKS)/clock_tree/check.log 2>&1; \
	  status=$$?; grep "^FIGURE\|^PASS\|^FAIL\|sinks, " $(CHECKS)/clock_tree/check.log; exit $$status

# IDLE POWER
# The workload run of the top-level testbench on the netlist, with the kit's combinational
# models and the sequential models of scripts/: once in full for the window figures, then
# stopped at each window edge with its activity, since the simulator's SAIF counts from
# time zero and a window is the difference of two such files.
POWER := $(CHECKS)/idle_power

$(CHECKS)/models/kit_cells.v: scripts/kit_models.tcl
	@mkdir -p $(@D)
	tclsh scripts/kit_models.tcl $@

POWER_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
POWER_SOURCES = $(CHECKS)/models/kit_cells.v scripts/sequential_cells.sv $(wildcard rtl/macros/fake*.sv) \
  $(CHECK_NETLIST) $(POWER_BENCH) scripts/power_window.sv

$(POWER)/sim: $(POWER_SOURCES)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP \
	  --x-initial unique --x-assign unique --trace-saif --trace-underscore -j 4 \
	  --output-groups 4 --output-split-cfuncs 1000 --Mdir $(@D)/obj -o ../sim $(POWER_SOURCES) \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

POWER_RUN = $(POWER)/sim +verilator+seed+1 +verilator+rand+reset+2 +test=workload +period_ns=$(CORE_PERIOD_NS)

# A bench failure on the netlist is printed, not hidden: the activity still stands, but
# the gate-level run of the sign-off command will fail on it too.
$(POWER)/workload.log: $(POWER)/sim
	$(POWER_RUN) > $@ 2>&1 || true
	@grep -q "^FIGURE idle_end_ns" $@ || { echo "FAIL  idle power: no window figures in $@"; exit 1; }
	@grep -q "^BENCH PASS" $@ || echo "note: the workload run does not pass on the netlist: $$(grep -m1 ERROR $@)"

figure = $$(awk '$$1 == "FIGURE" && $$2 == "$(1)" { print $$3 }' $(POWER)/workload.log)

# The run that stops at the idle window's end meets the bench's own end, so each file is
# judged by its duration instead of the run's last lines.
$(POWER)/until_%.saif: $(POWER)/workload.log
	$(POWER_RUN) +activity_until_ns=$(call figure,$*) +activity_file=$@ > $(POWER)/until_$*.log 2>&1 || true
	@awk -v until=$(call figure,$*) '/^\(DURATION/ { gsub(/[()]/, ""); found = 1; off = (($$2 - until * 1000) ^ 2 > 1e6) } \
	  END { exit !found || off }' $@ || { echo "FAIL  idle power: $@ does not end at $(call figure,$*) ns"; exit 1; }

.SECONDARY: $(foreach edge,load_start load_end idle_start idle_end,$(POWER)/until_$(edge)_ns.saif)

$(POWER)/load.saif: $(POWER)/until_load_start_ns.saif $(POWER)/until_load_end_ns.saif
	tclsh scripts/saif_window.tcl $^ $@ orache_tb/dut

$(POWER)/idle.saif: $(POWER)/until_idle_start_ns.saif $(POWER)/until_idle_end_ns.saif
	tclsh scripts/saif_window.tcl $^ $@ orache_tb/dut

check-idle-power: $(POWER)/load.saif $(POWER)/idle.saif
	IDLE_POWER_DEF=$(CHECK_DEF) IDLE_POWER_SDC=$(SDC_FUNC) IDLE_POWER_SPEF=$(POWER_SPEF) \
	  IDLE_POWER_LOAD=$(POWER)/load.saif IDLE_POWER_IDLE=$(POWER)/idle.saif \
	  $(LAYOUT_SCRIPT) scripts/check_idle_power.tcl > $(POWER)/check.log 2>&1; \
	  status=$$?; grep "^FIGURE\|^PASS\|^FAIL\|^note" $(POWER)/check.log; exit $$status

# SCAN SHIFT
check-scan-shift: $(CHECKS)/models/kit_cells.v
	tclsh scripts/check_scan_shift.tcl $(CHECK_NETLIST) $(CHAIN_REPORT) $< $(CHECKS)/scan_shift

# RESET X-STATE
# The RTL from unknown registers in the four-state simulator; four_state_sim comes from
# tools/tools.mk. The run must print its own PASS line, so a missing simulator fails.
RESET_SOURCES = $(patsubst rtl/%,$(1)/%,$(wildcard rtl/macros/*.sv)) $(addprefix $(1)/,$(notdir $(RTL_FILES))) tests/reset_xstate_tb.sv

# $(call reset_xstate,RTL_DIR,OUT)
define reset_xstate
@mkdir -p $(2)
@printf '%s\n' $(call RESET_SOURCES,$(1)) > $(2)/files.f
$(if $(value four_state_sim),,@echo "FAIL  reset x-state: four_state_sim is not defined"; exit 1)
-$(call four_state_sim,$(2)/files.f,reset_xstate_tb,$(2)/run.log)
@grep "^FIGURE\|^PASS\|^FAIL\|after reset:" $(2)/run.log | head -12
@grep -q "^PASS  reset x-state" $(2)/run.log
endef

check-reset-xstate:
	$(call reset_xstate,$(RESET_RTL),$(CHECKS)/reset_xstate)

# BANNED CELLS
check-banned:
	tclsh scripts/check_banned_cells.tcl $(CHECK_NETLIST)

# SPARE GATES
# By region of the core; the prefix, tie cell and grid come from the level's settings
check-spare-gates:
	tclsh scripts/check_spare_gates.tcl $(CHECK_DEF)

# BAD INPUTS
# Each check must reject its bad input in tests/cases/ with its own FAIL line; a crash or
# a silent exit is no catch. Where a case fails other parts of its check as well (the
# floorplan check on a case without macros or scan), only the FAIL line of the part under
# test counts.
# $(call must_fail,NAME,COMMAND)
define must_fail
@echo "=== $(1)"
@if ( $(2) ) > $(CHECKS)/bad/$(1).log 2>&1; then \
  echo "$(1) passed its bad input"; exit 1; \
elif ! grep -q "^FAIL" $(CHECKS)/bad/$(1).log; then \
  echo "$(1) stopped without its FAIL line"; tail -5 $(CHECKS)/bad/$(1).log; exit 1; \
else \
  grep "^FAIL" $(CHECKS)/bad/$(1).log | head -3; \
fi
endef

check-own-bad: $(CHECKS)/models/kit_cells.v
	@mkdir -p $(CHECKS)/bad
	$(call must_fail,slvt,tclsh scripts/check_slvt_share.tcl tests/cases/slvt_heavy.v)
	$(call must_fail,utilization,tclsh scripts/check_utilization.tcl tests/cases/utilization_sparse.def place)
	$(call must_fail,utilization_compact,FLOW_LEVEL=flow/compact.tcl tclsh scripts/check_utilization.tcl \
	  tests/cases/utilization_compact.def route)
	$(call must_fail,floorplan_compact,FLOW_LEVEL=flow/compact.tcl tclsh scripts/check_floorplan.tcl \
	  tests/cases/utilization_compact.def tests/cases/utilization_compact.def | grep "^FAIL  utilization at floorplan" && exit 1)
	$(call must_fail,spare_gates,FLOW_LEVEL=flow/compact.tcl tclsh scripts/check_spare_gates.tcl tests/cases/spare_gates_gap.def \
	  | grep "^FAIL  spare gates: .* without a spare gate" && exit 1)
	$(call must_fail,clock_tree,CLOCK_TREE_DEF=tests/cases/clock_no_tree.def CLOCK_TREE_SDC=tests/cases/clock_no_tree.sdc \
	  $(LAYOUT_SCRIPT) scripts/check_clock_tree.tcl)
	$(call must_fail,clock_tree_late_sink,CLOCK_TREE_DEF=tests/cases/clock_late_sink.def \
	  CLOCK_TREE_SDC=tests/cases/clock_late_sink.sdc $(LAYOUT_SCRIPT) scripts/check_clock_tree.tcl \
	  | grep "^FAIL  clock tree: core_clk .* at u_stamp.last_reg/CLK" && exit 1)
	$(call must_fail,idle_power,IDLE_POWER_DEF=tests/cases/clock_no_tree.def IDLE_POWER_SDC=tests/cases/clock_no_tree.sdc \
	  IDLE_POWER_LOAD=tests/cases/idle_power_load.saif IDLE_POWER_IDLE=tests/cases/idle_power_busy.saif \
	  IDLE_POWER_SCOPE=bench/dut $(LAYOUT_SCRIPT) scripts/check_idle_power.tcl)
	$(call must_fail,scan_shift,tclsh scripts/check_scan_shift.tcl tests/cases/scan_chain_broken.v \
	  tests/cases/scan_chain_broken.rpt $< $(CHECKS)/bad/scan_shift)
	$(call must_fail,scan_unstitched,tclsh scripts/check_scan_shift.tcl $(CHECK_NETLIST) \
	  $(CHECKS)/bad/no_chains.rpt $< $(CHECKS)/bad/scan_unstitched)
	$(call must_fail,banned,tclsh scripts/check_banned_cells.tcl tests/cases/banned_cells.def)
	$(call must_fail,eco_changes,tclsh scripts/check_eco_changes.tcl signoff/$(DESIGN)_marker.toml tests/cases/eco_changes_unlisted.txt)
	@rm -rf $(CHECKS)/bad/rtl && cp -r rtl $(CHECKS)/bad/rtl
	patch -s -p1 -d $(CHECKS)/bad < tests/cases/reset_xstate_unreset_bvalid.patch
	@printf '%s\n' $(call RESET_SOURCES,$(CHECKS)/bad/rtl) > $(CHECKS)/bad/reset_files.f
	$(call must_fail,reset_xstate,$(call four_state_sim,$(CHECKS)/bad/reset_files.f,reset_xstate_tb,$(CHECKS)/bad/reset_run.log); \
	  grep "^FAIL" $(CHECKS)/bad/reset_run.log; grep -q "^PASS  reset x-state" $(CHECKS)/bad/reset_run.log)
	@echo "every own check rejected its bad input"
