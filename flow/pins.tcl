# PIN PLACEMENT
# Edges follow the data flow: triangle and depth inputs west, stamps east, the register
# interface south-west, clocks, resets and scan north.

set die [$block getDieArea]
set die_w [ord::dbu_to_microns [$die dx]]
set die_h [ord::dbu_to_microns [$die dy]]
set half_w [expr {$die_w / 2}]
set half_h [expr {$die_h / 2}]

proc port_names {block pattern} {
  set names {}
  foreach term [$block getBTerms] {
    if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
  }
  if {![llength $names]} { error "pin placement: no port matches $pattern" }
  return $names
}

set_io_pin_constraint -pin_names [port_names $block tri_*] -region left:$half_h-$die_h
set_io_pin_constraint -pin_names [port_names $block depth_*] -region left:0-$half_h
set_io_pin_constraint -pin_names [port_names $block stamp0_*] -region right:$half_h-$die_h
set_io_pin_constraint -pin_names [port_names $block stamp1_*] -region right:0-$half_h
set_io_pin_constraint -pin_names [concat [port_names $block axi_*] cfg_clk] -region bottom:0-$half_w
set_io_pin_constraint -pin_names {core_clk core_rst_n cfg_rst_n} \
  -region top:[expr {$half_w - 4}]-[expr {$half_w + 4}]
set_io_pin_constraint -pin_names [port_names $block scan_*] \
  -region top:[expr {$half_w + 8}]-[expr {$die_w - 8}]

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers \
  -min_distance $pin_min_distance -min_distance_in_tracks -corner_avoidance 4
