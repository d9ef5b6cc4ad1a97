# MACRO PLACEMENT
# The macro pins all lie on the west edge of each LEF on M4, so R0 faces them west and
# MY faces them east. Only these two keep the M4 pins horizontal.

set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set middle [expr {($core_y + $core_top) / 2}]

proc macros_under {block prefix} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$prefix.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Positions are rounded down to whole M4 tracks in y, so that the macro pins sit on them,
# and to eight sites in x.
proc place_at {inst orientation x y} {
  set x [expr {floor($x / 0.432 + 1e-9) * 0.432}]
  set y [expr {floor($y / 0.048 + 1e-9) * 0.048}]
  place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y] -exact
}

proc width_of {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc height_of {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

set tri_store [macros_under $block u_tri_store]
set combine [macros_under $block u_combine]
set depth_banks [macros_under $block u_depth_store]
set queue0 [macros_under $block u_queue0]
set queue1 [macros_under $block u_queue1]
foreach {group count} [list tri_store 1 combine 1 depth_banks 4 queue0 3 queue1 3] {
  if {[llength [set $group]] != $count} {
    error "macro placement: expected $count macros for $group, found [llength [set $group]]"
  }
}

# WEST EDGE
# The triangle store sits just above the middle line, beside the intake and the tri_*
# pins; the combine cache just below it, beside the depth_* pins and the depth banks.
set tri_store [lindex $tri_store 0]
set combine [lindex $combine 0]
place_at $tri_store MY $core_x [expr {$middle + $macro_gap / 2}]
place_at $combine MY $core_x [expr {$middle - $macro_gap / 2 - [height_of $combine]}]

# MIDDLE BAND
# The depth banks stand in a row on the middle line, the last one flush with the east
# edge, each facing west into a channel that holds the read crossbar.
set west_end [expr {$core_x + [width_of $tri_store] + $macro_halo}]
set bank_width [width_of [lindex $depth_banks 0]]
set bank_height [height_of [lindex $depth_banks 0]]
set channel [expr {($core_right - $west_end - 4 * $bank_width) / 4}]
set x $west_end
foreach bank $depth_banks {
  set x [expr {$x + $channel}]
  place_at $bank R0 $x [expr {$middle - $bank_height / 2}]
  set x [expr {$x + $bank_width}]
}

# NORTH AND SOUTH BANDS
# Each evaluator's three queue macros sit in the middle of its edge, facing west into
# channels wide enough to keep tapped rows for the queue logic and hold buffers.
set queue_width [width_of [lindex $queue0 0]]
set queue_height [height_of [lindex $queue0 0]]
set group_width [expr {3 * ($queue_channel + $queue_width)}]
set first [expr {($core_x + $core_right) / 2 - $group_width / 2}]
foreach {queue y} [list $queue0 [expr {$core_top - $queue_height}] $queue1 $core_y] {
  set x $first
  foreach macro $queue {
    set x [expr {$x + $queue_channel}]
    place_at $macro R0 $x $y
    set x [expr {$x + $queue_width}]
  }
}

# LEGALITY
# Every macro stays inside the core, in R0 or MY, on the manufacturing grid, fixed, and
# clear of the other macros' keep-out rings.
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} { error "macro $name: orientation [$inst getOrient]" }
  if {![$inst isFixed]} { error "macro $name: not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name: outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name: off the manufacturing grid" }
  set halo [ord::microns_to_dbu $macro_halo]
  foreach other $placed {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 + $halo && [$box xMax] > $x0 - $halo && [$box yMin] < $y1 + $halo && [$box yMax] > $y0 - $halo} {
      error "macro $name: overlaps $other_name or its keep-out"
    }
  }
  lappend placed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "macro placement: [llength $placed] macros legal"
