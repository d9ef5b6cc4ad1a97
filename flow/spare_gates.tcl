# SPARE GATES
# Sourced after global placement. Groups of spare gates stand on a regular grid over the
# standard-cell rows, each group with one tie-low cell on all of its inputs, for later
# metal-only changes.
set block [ord::get_db_block]
set db [ord::get_db]
foreach name {spare_cells spare_prefix spare_share spare_tie_cell macro_halo dont_use} {
  if {![info exists $name]} { error "spare gates: setting $name is not defined" }
}

# MASTERS
set masters {}
foreach cell [concat $spare_cells [list $spare_tie_cell]] {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} { error "spare gates: no master $cell in the LEF" }
  foreach pattern $dont_use {
    if {[string match $pattern $cell]} { error "spare gates: $cell is a dont-use cell ($pattern)" }
  }
  dict set masters $cell $master
}
set tie_master [dict get $masters $spare_tie_cell]
set tie_output {}
foreach term [$tie_master getMTerms] {
  if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "OUTPUT"} { set tie_output [$term getName] }
}
if {$tie_output eq {}} { error "spare gates: $spare_tie_cell has no signal output" }

# GROUP COUNT
# Only logic counts: macros, taps and fill stay out of the share
set present 0
foreach inst [$block getInsts] {
  if {[string match "$spare_prefix*" [$inst getName]]} { error "spare gates: [$inst getName] already holds the prefix $spare_prefix" }
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} { incr present }
}
set groups_wanted [expr {int(ceil($spare_share * $present / [llength $spare_cells]))}]
if {$groups_wanted < 1} { error "spare gates: $present instances give no group at a share of $spare_share" }

set group_width 0
dict for {cell master} $masters {
  set group_width [expr {$group_width + [$master getWidth]}]
}

# ROWS AND KEEP-OUTS
set halo [ord::microns_to_dbu $macro_halo]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Rows are kept by line, so that a point finds its row segments at once
set core [$block getCoreArea]
if {![llength [$block getRows]]} { error "spare gates: the block has no rows" }
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set rows [dict create]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set line [expr {([$box yMin] - [$core yMin]) / $row_height}]
  dict lappend rows $line [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}

# The row segment under a point that takes a whole group starting there, snapped to its sites
proc spare_site {x segments width keep_outs} {
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1 orient step
    if {$x < $x0} continue
    set x [expr {$x0 + ($x - $x0) / $step * $step}]
    if {$x + $width > $x1} continue
    foreach box $keep_outs {
      lassign $box kx0 ky0 kx1 ky1
      if {$x < $kx1 && $x + $width > $kx0 && $y0 < $ky1 && $y1 > $ky0} { return {} }
    }
    return [list $x $y0 $orient]
  }
  return {}
}

# GRID
# The grid is refined until enough of its points fall on free rows; every such point of
# that grid takes a group, so the count can end a little above the target.
set core_width [$core dx]
set core_height [$core dy]
set points [expr {int(ceil($groups_wanted * double($core_width) * $core_height / $row_area))}]
set sites {}
while {[llength $sites] < $groups_wanted} {
  if {$points > 16 * $groups_wanted} {
    error "spare gates: only [llength $sites] of $groups_wanted groups find a free row"
  }
  set columns [expr {max(1, int(round(sqrt($points * double($core_width) / $core_height))))}]
  set lines [expr {max(1, int(round(double($points) / $columns)))}]
  set sites {}
  for {set j 0} {$j < $lines} {incr j} {
    set line [expr {int(($j + 0.5) * $core_height / $lines) / $row_height}]
    if {![dict exists $rows $line]} continue
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {[$core xMin] + int(($i + 0.5) * $core_width / $columns) - $group_width / 2}]
      set site [spare_site $x [dict get $rows $line] $group_width $keep_outs]
      if {[llength $site]} { lappend sites $site }
    }
  }
  set points [expr {max($points + 1, int($points * 1.02))}]
}

# GROUPS
# Instances and the tie net are marked dont-touch only once connected, since the database
# refuses to connect a pin of a dont-touch instance or to a dont-touch net. The mark keeps
# repair from resizing or removing them and from buffering the tie net.
set gates 0
set area 0.0
set group 0
foreach site $sites {
  lassign $site x y orient
  set net [odb::dbNet_create $block "${spare_prefix}${group}_low"]
  set members {}
  set tie [odb::dbInst_create $block $tie_master "${spare_prefix}${group}_tie"]
  [$tie findITerm $tie_output] connect $net
  lappend members $tie
  set index 0
  foreach cell $spare_cells {
    set inst [odb::dbInst_create $block [dict get $masters $cell] "${spare_prefix}${group}_$index"]
    foreach term [$inst getITerms] {
      if {[$term getSigType] eq "SIGNAL" && [$term isInputSignal]} { $term connect $net }
    }
    lappend members $inst
    incr index
    incr gates
  }

  foreach inst $members {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set master [$inst getMaster]
    set x [expr {$x + [$master getWidth]}]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  $net setDoNotTouch 1
  incr group
}
puts [format "spare gates: %d gates in %d groups, %.1f um2 with the tie cells (%d instances before, share %.2f %%)" \
  $gates $group $area $present [expr {100.0 * $gates / $present}]]
