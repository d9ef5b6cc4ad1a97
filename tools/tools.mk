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

# LAYOUT STAGES
# $(call layout,SCRIPT,OUT,INPUT VARIABLE)
layout = FLOW_SDC=$(SDC_FUNC) FLOW_OUT=$(2) $(3) \
  $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(2)/$(basename $(notdir $(1))).log $(1) > /dev/null 2>&1 \
  || { tail -20 $(2)/$(basename $(notdir $(1))).log; exit 1; }

# PICTURE
# $(call picture,DEF,PNG)
picture = FLOW_DEF=$(1) FLOW_IMAGE=$(2) QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(dir $(2))picture.log 2>&1 \
  || { tail -20 $(dir $(2))picture.log; exit 1; }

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
# $(call early,DEF,OUT)
early = $(SIGNOFF) run signoff/$(DESIGN).toml --early $(1) --out $(2)

comma := ,
space := $(subst ,, )
