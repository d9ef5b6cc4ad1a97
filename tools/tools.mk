# TOOLS
# Synthesis: gatesyn. Floorplan to placement: laypnr (OpenROAD's commands). Pictures:
# openroad, which reads the router's DEF. Equivalence: eqcheck. Sign-off: signoff.

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
OPENROAD ?= openroad
EQCHECK  ?= eqcheck
SIGNOFF  ?= signoff

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# SYNTHESIS LIBRARIES
# Slow corner of the three threshold voltages; the macros come last, since the first
# library sets the units.
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeram7_64x256.lib
SYNTH_LIBS := $(SLOW_LIBS) $(MACRO_LIBS)

# Flops without a scan twin (DFFHQx4, the falling-edge and set/reset flops), latches, the
# scan flops, which the swap places, and the platform's weak drives.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*

# SYNTHESIS
# $(call synthesize,OUT)
synthesize = TOP=$(DESIGN) RTL_FILES="$(RTL_FILES)" SDC=$(SDC_FUNC) LIBS="$(SYNTH_LIBS)" \
  DONT_USE="$(SYNTH_DONT_USE)" THREADS=$(THREADS) OUT=$(1) \
  $(GATESYN) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }

# SCRIPTS IN A SESSION
# The own checks and the kit's read-back run a script in a session of four threads, with
# the whole log on standard output; the kit comparison's extraction stays with openroad.
LAYOUT_SCRIPT   = $(LAYPNR) -exit -no_init -no_splash -threads 4
OPENROAD_SCRIPT = $(OPENROAD) -no_init -no_splash -exit -threads 4

# LAYOUT STAGES
# $(call layout,SCRIPT,OUT,INPUT VARIABLE)
layout = FLOW_SDC=$(SDC_FUNC) FLOW_OUT=$(2) $(3) \
  $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(2)/$(basename $(notdir $(1))).log $(1) > /dev/null 2>&1 \
  || { tail -20 $(2)/$(basename $(notdir $(1))).log; exit 1; }

# A stage that also adds its wall time to the stage table
# $(call timed_layout,SCRIPT,OUT,INPUT VARIABLE)
timed_layout = mkdir -p $(2) && start=$$(date +%s) && { $(call layout,$(1),$(2),$(3)); } \
  && echo "$(notdir $(2)) $$(( $$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt

# PICTURE
# $(call picture,DEF,PNG)
picture = FLOW_DEF=$(1) FLOW_IMAGE=$(2) QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(dir $(2))picture.log 2>&1 \
  || { tail -20 $(dir $(2))picture.log; exit 1; }

# $(call picture_with,SCRIPT,DEF,PNG)
picture_with = FLOW_DEF=$(2) FLOW_IMAGE=$(3) QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -no_init -no_splash -exit $(1) > $(dir $(3))picture.log 2>&1 \
  || { tail -20 $(dir $(3))picture.log; exit 1; }

# GDS
# KLayout streams the DEF with the platform's layer map and merges the cells' layouts; the
# SRAM models have no layout and stay empty cells.
PYTHON_EXE ?= python3
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,fakeram_256x64 fakeregfile_64x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(name).lef)

# $(call gds_merge,DEF,GDS)
gds_merge = $(PYTHON_EXE) scripts/gds_merge.py --def $(1) --top $(DESIGN) --tech $(KLAYOUT_TECH) \
  --lef $(CELL_LEFS) --gds $(CELL_GDS) --allow-empty 'fake.*' --out $(2) > $(dir $(2))gds_merge.log 2>&1 \
  || { tail -20 $(dir $(2))gds_merge.log; exit 1; }

# EQUIVALENCE
# The last netlist of the flow against the RTL, both without scan_out, which the RTL ties
# low until the chains are stitched. eqcheck refuses paths through links and inputs in its
# own folder, so it runs in the real folder with its inputs one level below.
EQCHECK_WALL ?= 1800

# Registers start from the reset of both domains, held long enough to pass the two-flop
# synchronizers at the half-rate clock. Where the reference holds x or undriven nets (its
# findings say so), an x of the RTL may take any value in the netlist.
EQCHECK_RESET_CYCLES ?= 8

# $(call equivalence,NETLIST,STAGES,DIR)
define equivalence
rm -rf $(3) && mkdir -p $(3)/in
$(GATESYN) ref --top $(DESIGN) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
  --findings $(3)/in/findings.txt -o $(3)/in/reference.v $(RTL_FILES) > $(3)/reference.log 2>&1 \
  || { tail -20 $(3)/reference.log; exit 1; }
tclsh tools/drop_port.tcl $(1) $(DESIGN) scan_out > $(3)/in/netlist.v
cp -r $(2) $(3)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(DESIGN)'"; \
  echo "verilog_design2_top: '$(DESIGN)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(3)/in/findings.txt && echo dont_care || echo free)"; \
  echo "coarse_cells: true"; \
  echo "clock: ['core_clk', 'cfg_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "reset: {core_rst_n: 0, cfg_rst_n: 0}"; \
  echo "reset_cycles: $(EQCHECK_RESET_CYCLES)"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQCHECK_WALL)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; } > $(3)/job.yaml
cd "$$(realpath $(3))" && $(EQCHECK) --config job.yaml > run.log 2>&1 \
  || { tail -30 run.log; exit 1; }
tail -5 $(3)/run.log
endef

# EARLY SIGN-OFF
# $(call early,DEF,OUT[,CONFIGURATION])
early = $(SIGNOFF) run signoff/$(or $(3),$(DESIGN)).toml --early $(1) --out $(2)

comma := ,
space := $(subst ,, )

# FOUR-STATE SIMULATION
# $(call four_state_sim,FILE_LIST,TOP,LOG)
four_state_sim = poppy sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1
