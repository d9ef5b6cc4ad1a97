# Spare gates by region of the core box, ties left out. Every region that is largely
# standard-cell rows must hold at least one spare gate.
if {[llength $argv] != 1} {
  puts stderr "usage: tclsh scripts/check_spare_gates.tcl DEF"
  exit 2
}
lassign $argv def_path
source [file join [file dirname [info script]] read_cells.tcl]
source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {text} {
  puts "FAIL  spare gates: $text"
  exit 1
}

foreach name {spare_prefix spare_tie_cell spare_check_grid} {
  if {![info exists $name]} { fail "no $name in the settings (FLOW_LEVEL names the level's file)" }
}
lassign $spare_check_grid columns lines
if {![string is integer -strict $columns] || ![string is integer -strict $lines] || $columns < 1 || $lines < 1} {
  fail "spare_check_grid is not two counts: $spare_check_grid"
}

# SPARES
if {[catch { set cells [read_cells $def_path] } message]} { fail $message }
set spares [dict create]
set ties 0
set logic 0
dict for {name cell} $cells {
  if {[string match "$spare_prefix*" $name]} {
    if {$cell eq $spare_tie_cell} { incr ties } else { dict set spares $name {} }
  } elseif {![catch { cell_kind $cell } kind] && $kind eq "standard"} {
    incr logic
  }
}
if {![dict size $spares]} { fail "no instance named $spare_prefix* in $def_path" }

# ROWS AND PLACES
set file [open $def_path]
set units {}
set rows {}
set section 0
set statement {}
while {[gets $file line] >= 0} {
  if {!$section} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)} $line -> units
    if {[regexp {^\s*COMPONENTS\s} $line]} { set section 1 }
    if {![regexp {^\s*ROW\s} $line]} continue
    if {![regexp {^\s*ROW\s+\S+\s+\S+\s+(-?[0-9]+)\s+(-?[0-9]+)\s+\S+\s+DO\s+([0-9]+)\s+BY\s+([0-9]+)\s+STEP\s+([0-9]+)\s+([0-9]+)} \
            $line -> x y sites - step -]} {
      close $file
      fail "cannot parse [string trim $line]"
    }
    lappend rows [list $x $y [expr {$x + $sites * $step}] [expr {$y + round($row_height * $units)}]]
    continue
  }
  if {[regexp {^\s*END\s+COMPONENTS} $line]} break
  append statement " " [string trim $line]
  if {![string match *\; $statement]} continue
  if {[regexp {^\s*-\s+(\S+)\s} $statement -> name] && [dict exists $spares [string map {\\ {}} $name]]} {
    if {![regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)} $statement -> x y]} {
      close $file
      fail "$name is not placed"
    }
    dict set spares [string map {\\ {}} $name] [list $x $y]
  }
  set statement {}
}
close $file
if {$units eq {}} { fail "no UNITS in $def_path" }
if {![llength $rows]} { fail "no rows in $def_path" }

# REGIONS
# The core box of the rows, cut into the grid of the settings. A region is judged when rows
# cover at least 40 % of it. The groups stand on a grid of their own that skips the macros,
# and a thinner strip of rows beside a macro can fall between its points.
set judged_share 40.0
set x0 [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
set y0 [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]
set x1 [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
set y1 [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 3 }]]
set width [expr {double($x1 - $x0) / $columns}]
set height [expr {double($y1 - $y0) / $lines}]
set scale [expr {double($units) * $units}]
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set row_area($i,$j) 0.0
    set count($i,$j) 0
    set rx0 [expr {$x0 + $i * $width}]
    set ry0 [expr {$y0 + $j * $height}]
    set rx1 [expr {$rx0 + $width}]
    set ry1 [expr {$ry0 + $height}]
    foreach row $rows {
      lassign $row ax0 ay0 ax1 ay1
      set dx [expr {min($ax1, $rx1) - max($ax0, $rx0)}]
      set dy [expr {min($ay1, $ry1) - max($ay0, $ry0)}]
      if {$dx > 0 && $dy > 0} { set row_area($i,$j) [expr {$row_area($i,$j) + $dx * $dy / $scale}] }
    }
  }
}
dict for {name place} $spares {
  lassign $place x y
  set i [expr {min($columns - 1, max(0, int(($x - $x0) / $width)))}]
  set j [expr {min($lines - 1, max(0, int(($y - $y0) / $height)))}]
  incr count($i,$j)
}

# TABLE
puts [format "      %-8s %-15s %-15s %10s %6s %7s" region "x um" "y um" "rows um2" "rows %" spares]
set judged 0
set empty {}
for {set j [expr {$lines - 1}]} {$j >= 0} {incr j -1} {
  for {set i 0} {$i < $columns} {incr i} {
    set share [expr {100.0 * $row_area($i,$j) * $scale / ($width * $height)}]
    set note {}
    if {$share >= $judged_share} {
      incr judged
      if {!$count($i,$j)} {
        lappend empty "$i,$j"
        set note "  no spare"
      }
    } else {
      set note "  not judged"
    }
    puts [format "      %-8s %-15s %-15s %10.1f %6.1f %7d%s" "$i,$j" \
      [format "%.1f-%.1f" [expr {($x0 + $i * $width) / $units}] [expr {($x0 + ($i + 1) * $width) / $units}]] \
      [format "%.1f-%.1f" [expr {($y0 + $j * $height) / $units}] [expr {($y0 + ($j + 1) * $height) / $units}]] \
      $row_area($i,$j) $share $count($i,$j) $note]
  }
}

puts "FIGURE spare_gates [dict size $spares]"
puts "FIGURE spare_ties $ties"
puts [format "FIGURE spare_share_pct %.2f" [expr {100.0 * [dict size $spares] / max(1, $logic)}]]
puts "FIGURE spare_regions_judged $judged"
puts "FIGURE spare_regions_empty [llength $empty]"
set text "[dict size $spares] gates with $ties ties, $judged of [expr {$columns * $lines}] regions judged"
if {!$judged} { fail "$text, no region with rows" }
if {[llength $empty]} { fail "$text, [llength $empty] without a spare gate ([join $empty { }])" }
puts "PASS  spare gates: $text, each holds at least one"
