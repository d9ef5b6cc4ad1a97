# Standard cells and macros over the core, taps and fill left out; the core is the box
# of the rows. The level's settings give the band and the stages that must meet it
# (utilization_band, utilization_stages), and the other stages only report the figure.
if {[llength $argv] != 2 || [lindex $argv 1] ni {floorplan place cts route final}} {
  puts stderr "usage: tclsh scripts/check_utilization.tcl DEF floorplan|place|cts|route|final"
  exit 2
}
lassign $argv def_path stage
source [file join [file dirname [info script]] read_cells.tcl]
source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {text} {
  puts "FAIL  utilization: $text"
  exit 1
}

foreach name {utilization_band utilization_stages} {
  if {![info exists $name]} { fail "no $name in the settings" }
}
lassign $utilization_band low high
if {![string is double -strict $low] || ![string is double -strict $high] || $low >= $high} {
  fail "utilization_band is not a range: $utilization_band"
}

# CELL SIZES
set sizes [dict create]
foreach lef [concat $cell_lefs $macro_lefs] {
  if {![file readable $lef]} { fail "cannot read $lef" }
  set file [open $lef]
  while {[gets $file line] >= 0} {
    regexp {^\s*MACRO\s+(\S+)} $line -> macro
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height] && [info exists macro]} {
      dict set sizes $macro [expr {$width * $height}]
    }
  }
  close $file
}

# CORE
if {[catch { set cells [read_cells $def_path] } message]} { fail $message }
set file [open $def_path]
set units {}
set rows 0
while {[gets $file line] >= 0} {
  regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)} $line -> units
  if {![regexp {^\s*ROW\s} $line]} continue
  if {![regexp {^\s*ROW\s+\S+\s+(\S+)\s+(-?[0-9]+)\s+(-?[0-9]+)\s+\S+\s+DO\s+([0-9]+)\s+BY\s+([0-9]+)\s+STEP\s+([0-9]+)\s+([0-9]+)} \
          $line -> site x y columns lines step_x step_y]} {
    close $file
    fail "cannot parse [string trim $line]"
  }
  lappend boxes [list $x $y [expr {$x + $columns * $step_x}] [expr {$y + $lines * $row_height * $units}]]
  incr rows
}
close $file
if {$units eq {}} { fail "no UNITS in $def_path" }
if {!$rows} { fail "no rows in $def_path" }
set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
set core_area [expr {($x1 - $x0) * ($y1 - $y0) / double($units) / $units}]

# AREA
set area [dict create standard 0.0 macro 0.0 tap 0.0 fill 0.0]
dict for {name cell} $cells {
  if {[catch { set kind [cell_kind $cell] } message]} { fail $message }
  if {![dict exists $sizes $cell]} { fail "no LEF size for $cell" }
  dict set area $kind [expr {[dict get $area $kind] + [dict get $sizes $cell]}]
}
set utilization [expr {100 * ([dict get $area standard] + [dict get $area macro]) / $core_area}]

puts [format "      core %.1f um2, standard cells %.1f um2, macros %.1f um2, taps %.1f um2" \
  $core_area [dict get $area standard] [dict get $area macro] [dict get $area tap]]
puts [format "FIGURE utilization_pct %.1f" $utilization]
set text [format "utilization at %s %.1f %%" $stage $utilization]
if {$stage ni $utilization_stages} {
  puts "PASS  $text (reported only, judged at [join $utilization_stages {, }])"
  exit 0
}
if {$utilization < $low || $utilization > $high} {
  fail [format "%s, outside %.0f to %.0f %%" $text $low $high]
}
puts [format "PASS  %s, within %.0f to %.0f %%" $text $low $high]
