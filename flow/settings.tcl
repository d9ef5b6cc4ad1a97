# DESIGN
set design orache_rast
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set row_height 0.27

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram_256x64 fakeregfile_64x64 fakeram7_64x256}
set macro_lefs [lmap name $macro_names { string cat $platform_dir/lef/$name.lef }]

set slow_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set macro_libs [lmap name $macro_names { string cat $platform_dir/lib/NLDM/$name.lib }]

# Cells that repair and resizing may not use: the flops without a scan twin, latches and
# the scan flops themselves, which only the swap places, and the platform's weak drives.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# OUTLINE
# Standard cells (with their scan twins) plus macros over the core area. The die is the
# one that the floorplan computes at 54% from the scan-inserted netlist of the frozen RTL
# (8,796.5 um2 of cells); with both sides empty it is computed again from the netlist.
set core_utilization 0.54
set core_aspect 1.2                     ;# width over height
set core_margin 2.16                    ;# die edge to core, eight rows
set die_width 189.0
set die_height 158.22
set utilization_band {50.0 58.0}        ;# percent, the specification's 54 % +- 4
set utilization_stages {floorplan place} ;# judged against the band here, reported later

# MACROS
set macro_halo 2.16                     ;# keep-out ring, no rows inside
set macro_gap 2.16                      ;# between the two west-edge macros
set queue_channel 12.0                  ;# in front of each tile queue macro

# PINS
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set pin_min_distance 2                  ;# tracks

# The 1.2 GHz grade takes release 1.0's pins as they stand in its floorplan (FLOW_PINS_DEF),
# so that the top gives both the same slot
set pin_reference [expr {[info exists ::env(FLOW_PINS_DEF)] ? $::env(FLOW_PINS_DEF) : {}}]

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# TAPS
# The kit asks for a tap within 30 um of every cell along each well, so taps stand 25 um
# apart in a checkerboard, and short rows beside macros get one at their start.
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 10.8 offset 2.0}
set m6_strap {width 0.288 spacing 0.096 pitch 10.8 offset 2.0}
# The mesh repeats every 5.4 um, so that each net's M9 straps cross even the 8.36 um
# register files; M8 and M9 carry no signals.
set m7_strap {width 0.544 spacing 1.1 pitch 5.4 offset 2.528}  ;# centred under the M9 straps
set m8_strap {width 1.6 spacing 1.1 pitch 5.4 offset 2.0}
set m9_strap {width 1.6 spacing 1.1 pitch 5.4 offset 2.0}

# PLACEMENT
set place_density 0.62
set place_timing_driven 1
set place_pad 0                         ;# sites either side of each cell

# SCAN
set scan_chains 8
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# Chains are stitched by location after the first global placement
set scan_stitch 1
set scan_clock_order {core_clk cfg_clk}     ;# a chain runs through its clocks in this order
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_band_width 4.0                     ;# um, columns of the serpentine within a chain's area

# A chain that ended on a synchronizer's first stage would give that flop a second load
# in functional mode, through the scan-out buffer.
set scan_no_end {u_core_rst_sync.stage1_n* u_cfg_rst_sync.stage1_n*}

# CORNERS
# Setup is repaired at the slow corner, hold at the fast one; clock slew is judged at the
# typical one. The macros have a typical view only, which serves all three.
set corner_names {slow typical fast}
set corner_libs [dict create]
foreach {corner tag} {slow SS typical TT fast FF} {
  set libs {}
  foreach lib $slow_libs {
    lappend libs [string map [list _SS_ _${tag}_] $lib]
  }
  dict set corner_libs $corner [concat $libs $macro_libs]
}
set extraction_rules $platform_dir/rcx_patterns.rules

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 40                   ;# ps
set clock_max_slew 60                   ;# ps, at the register pins
set clock_trunk_rule clock_trunk        ;# double width and spacing
set macro_clock_pins {clk rclk wclk}
set macro_gate_cell ICGx4_ASAP7_75t_L   ;# copy of a unit's gate for a far macro
set macro_clock_reach 60                ;# um, from a macro's clock pin to its clock source, or the four nearest
set clock_delay_cell BUFx2_ASAP7_75t_L  ;# delays cfg_clk to core_clk's arrival
set clock_balance 5                     ;# ps, mean arrivals of the two clocks
set macro_clock_tolerance 10            ;# ps, a macro clock ahead of the register mean on global routes
set macro_clock_rounds 4
set macro_clock_delay_cell BUFx12f_ASAP7_75t_L
set macro_clock_delays 0

# TIMING REPAIR
set setup_margin 5                      ;# ps
set hold_margin 12                      ;# ps, at the fast corner
set scan_input_hold_margin 25           ;# ps, from a scan input port to its chain's first flop
set hold_cell BUFx2_ASAP7_75t_R

# ROUTING
# Capacity held back from global routing on each layer for the detailed router
set layer_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.2 M6 0.1 M7 0.1}
set route_start_wns -15                 ;# ps, least setup slack on global routes to go on
set route_start_hold -5                 ;# ps, least hold slack on global routes to go on
set route_iterations 64
set scan_enable_slew_margin 15          ;# percent of the slew limit, on the scan_en tree

# FILL
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# SPARE GATES
# None in the released levels
set spare_cells {}

# UPDATED KIT
# With FLOW_KIT set (the 1.2 GHz grade), every stage reads the late kit update under that
# folder: its Liberty of each corner, whose banned cells join the dont-use list, and its
# technology LEF, layer RC and extraction rules. Without it the installed kit stands.
set layer_rc $platform_dir/setRC.tcl
if {[info exists ::env(FLOW_KIT)] && $::env(FLOW_KIT) ne ""} {
  set flow_kit $::env(FLOW_KIT)
  set tech_lef $flow_kit/tech.lef
  set layer_rc $flow_kit/setRC.tcl
  set extraction_rules $flow_kit/rules
  set slow_libs [lmap lib $slow_libs { file join $flow_kit lib [regsub {\.gz$} [file tail $lib] {}] }]
  foreach lib $slow_libs {
    if {![file exists $lib]} { error "settings: $lib of the updated kit does not exist" }
  }
  foreach {corner tag} {slow SS typical TT fast FF} {
    dict set corner_libs $corner [concat [lmap lib $slow_libs { string map [list _SS_ _${tag}_] $lib }] $macro_libs]
  }
  set file [open $flow_kit/dont_use.txt]
  set banned [split [string trim [read $file]]]
  close $file
  if {![llength $banned]} { error "settings: $flow_kit/dont_use.txt names no banned cell" }
  lappend dont_use {*}$banned
}

# LEVEL
# A level with its own outline, density or spare gates sets them in a file of its own,
# read last
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) ne ""} {
  source $::env(FLOW_LEVEL)
}
