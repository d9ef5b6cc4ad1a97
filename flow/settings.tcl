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
# Standard cells (with their scan twins) plus macros over the core area. The die is left
# empty until RTL freeze, and the floorplan then derives it from the netlist.
set core_utilization 0.54
set core_aspect 1.2                     ;# width over height
set core_margin 2.16                    ;# die edge to core, eight rows
set die_width {}
set die_height {}

# MACROS
set macro_halo 2.16                     ;# keep-out ring, no rows inside
set macro_gap 2.16                      ;# between the two west-edge macros
set queue_channel 12.0                  ;# in front of each tile queue macro

# PINS
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set pin_min_distance 2                  ;# tracks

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

# Chains are stitched by location after the first global placement, once the stitching
# script exists; until then the scan inputs read their own flops.
set scan_stitch 0
