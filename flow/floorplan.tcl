source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set out $::env(FLOW_OUT)

# AREA
# Flops count at the area of their scan twins, since the swap follows the floorplan
set cell_area 0.0
set macro_area 0.0
set twin [dict create {*}$scan_flop_map]
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $twin [$master getName]]} {
    set master [$db findMaster [dict get $twin [$master getName]]]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# core area = (cell area + macro area) / utilization, width = height * aspect; both sides
# are rounded up to whole pairs of rows (0.54 um), and the die adds the margin all round.
proc round_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
set step [expr {2 * $row_height}]
if {$die_width eq {} || $die_height eq {}} {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_height [round_up [expr {sqrt($core_area / $core_aspect)}] $step]
  set core_width [round_up [expr {$core_height * $core_aspect}] $step]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
} else {
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set report [open $out/outline.rpt w]
puts $report [format "cell area (scan twins)   %10.1f um2" $cell_area]
puts $report [format "macro area               %10.1f um2" $macro_area]
puts $report [format "core                     %10.3f x %.3f um" $core_width $core_height]
puts $report [format "die                      %10.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization              %10.1f %%" [expr {100 * $utilization}]]
puts $report "settings: set die_width $die_width; set die_height $die_height"
close $report

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
source [file join [file dirname [info script]] macros.tcl]

# PINS
source [file join [file dirname [info script]] pins.tcl]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $out/floorplan.odb
write_def $out/floorplan.def
