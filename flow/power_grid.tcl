source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set out $::env(FLOW_OUT)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1/M2 rails, M5/M6 straps, M7 straps under the mesh and the M8/M9 mesh, whose M9 straps
# are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 reaches the mesh through M7 straps: a via stack straight from M6 to M9 left M7 pads
# as wide as the M9 straps, over the deck's 640 nm limit. The kit's V6 needs 45 nm between
# cuts, which pdngen's default arrays break, and M8 to M9 arrays at the default pitch fail
# the GDS wire check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# M5 and M6 straps over each macro join its M4 supply pins to the mesh
define_pdn_grid -name macros -macro -cells $macro_names -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# SUPPLY CHECK
# Every supply pin of every instance is on its net, and each net is one connected grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr loose
    }
  }
}
if {$loose} { error "power grid: $loose supply pins unconnected" }
check_power_grid -net VDD -floorplanning -error_file $out/grid_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $out/grid_VSS.rpt

write_db $out/grid.odb
write_def $out/grid.def
