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

if {$pin_reference eq {}} {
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
} else {
  # Each pin's layer and shape, copied from the reference DEF
  set tech [[ord::get_db] getTech]
  set file [open $pin_reference]
  set inside 0
  set copied 0
  while {[gets $file line] >= 0} {
    if {[regexp {^PINS } $line]} { set inside 1; continue }
    if {!$inside} continue
    if {[regexp {^END PINS} $line]} break
    if {[regexp {^\s*- (\S+) } $line -> name]} {
      set term [$block findBTerm [string map {\\ {}} $name]]
      if {$term eq "NULL"} { error "pin placement: $name of $pin_reference is no port of the design" }
      set shape {}
    } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
      set shape [list $layer $x1 $y1 $x2 $y2]
    } elseif {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\M} $line -> status x y]} {
      if {![llength $shape]} { error "pin placement: $name of $pin_reference has no shape" }
      lassign $shape layer x1 y1 x2 y2
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
      $pin setPlacementStatus $status
      incr copied
    } elseif {[regexp {\+ (PLACED|FIXED) } $line]} {
      error "pin placement: $name of $pin_reference is turned, which the copy does not take"
    }
  }
  close $file
  if {$copied != [llength [$block getBTerms]]} {
    error "pin placement: $copied pins copied from $pin_reference for [llength [$block getBTerms]] ports"
  }
  puts "pin placement: $copied pins copied from $pin_reference"
}
