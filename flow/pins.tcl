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
  # Each pin's layer and shape, copied from the reference DEF. A reference with another
  # die keeps each pin's edge and its order along the edge: positions are scaled with the
  # edge and moved up to the next free track of the pin's layer.
  set tech [[ord::get_db] getTech]
  set file [open $pin_reference]
  set inside 0
  set pins {}
  set reference_w {}
  while {[gets $file line] >= 0} {
    regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> reference_w reference_h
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
      lappend pins [list $term $shape $status $x $y]
    } elseif {[regexp {\+ (PLACED|FIXED) } $line]} {
      error "pin placement: $name of $pin_reference is turned, which the copy does not take"
    }
  }
  close $file
  if {$reference_w eq {}} { error "pin placement: $pin_reference has no die area" }
  if {[llength $pins] != [llength [$block getBTerms]]} {
    error "pin placement: [llength $pins] pins in $pin_reference for [llength [$block getBTerms]] ports"
  }

  set width [$die dx]
  set height [$die dy]
  if {$reference_w != $width || $reference_h != $height} {
    # EDGES
    set edge_pins [dict create west {} east {} south {} north {}]
    foreach pin $pins {
      lassign $pin term shape status x y
      if {$x < $reference_w / 4 && $y > 0 && $x < $y && $x < $reference_h - $y} {
        dict lappend edge_pins west $pin
      } elseif {$reference_w - $x < $y && $reference_w - $x < $reference_h - $y} {
        dict lappend edge_pins east $pin
      } elseif {$y < $reference_h - $y} {
        dict lappend edge_pins south $pin
      } else {
        dict lappend edge_pins north $pin
      }
    }

    # SCALED POSITIONS
    set scaled {}
    foreach edge {west east south north} {
      set along [expr {$edge in {west east} ? 4 : 3}]
      set ordered [lsort -integer -index $along [dict get $edge_pins $edge]]
      set scale [expr {$edge in {west east} ? double($height) / $reference_h : double($width) / $reference_w}]
      set last {}
      set last_on [dict create]
      foreach pin $ordered {
        lassign $pin term shape status x y
        set layer [$tech findLayer [lindex $shape 0]]
        set grid [$block findTrackGrid $layer]
        if {$edge in {west east}} {
          set tracks [$grid getGridY]
        } else {
          set tracks [$grid getGridX]
        }
        set old [lindex $pin $along]
        set least [expr {$old * $scale}]
        if {$last ne {}} {
          set least [expr {max($least, [lindex $last 1] + ($old > [lindex $last 0] ? 1 : 0))}]
        }
        if {[dict exists $last_on $layer]} {
          set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
          set least [expr {max($least, [dict get $last_on $layer] + $pin_min_distance * $pitch)}]
        }
        set index [lsearch -integer -sorted -bisect $tracks [expr {int(ceil($least)) - 1}]]
        set position [lindex $tracks [expr {$index + 1}]]
        if {$position eq {}} { error "pin placement: [$term getName] runs off the $edge edge" }
        set last [list $old $position]
        dict set last_on $layer $position
        switch $edge {
          west  { set y $position }
          east  { set x [expr {$width - ($reference_w - $x)}]; set y $position }
          south { set x $position }
          north { set x $position; set y [expr {$height - ($reference_h - $y)}] }
        }
        dict set scaled [$term getName] [list $x $y]
      }
    }
    set pins [lmap pin $pins {
      lassign $pin term shape status
      concat [list $term $shape $status] [dict get $scaled [$term getName]]
    }]
  }

  set copied 0
  foreach pin $pins {
    lassign $pin term shape status x y
    lassign $shape layer x1 y1 x2 y2
    set bpin [odb::dbBPin_create $term]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus $status
    incr copied
  }
  puts "pin placement: $copied pins copied from $pin_reference"
}
