# Sums the change lists of an ECO's stages and holds them to its configuration: no released
# cell moved, and the removed cells are exactly those that the [frozen] table excepts.
if {[llength $argv] < 2} {
  puts stderr "usage: tclsh scripts/check_eco_changes.tcl CONFIG CHANGES..."
  exit 2
}
set config [lindex $argv 0]
set lists [lrange $argv 1 end]

proc fail {text} {
  puts "FAIL  eco changes: $text"
  exit 1
}

# EXCEPTIONS
if {![file readable $config]} { fail "cannot read $config" }
set file [open $config]
set text [read $file]
close $file
set section [lindex [regexp -inline {\n\[frozen\]\n(?:[^\n]*\n)*?(?:\n|$)} $text] 0]
if {![regexp -line {^except = \[([^\]]*)\]$} $section -> names]} { fail "no except list in the \[frozen\] table of $config" }
set excepted [lsort [regexp -all -inline {[^", ]+} $names]]

# CHANGES
set counts [dict create added 0 resized 0 moved 0 removed 0 rerouted 0]
set removed {}
set resized [dict create]
foreach path $lists {
  if {![file readable $path]} { fail "cannot read $path" }
  set file [open $path]
  while {[gets $file line] >= 0} {
    set kind [lindex [split $line " "] 0]
    set name [lindex [split $line " "] 1]
    switch $kind {
      added - moved - rerouted { dict incr counts $kind }
      resized { dict set resized $name 1 }
      removed { lappend removed $name }
      default { close $file; fail "cannot parse line of $path: $line" }
    }
  }
  close $file
}
dict set counts resized [dict size $resized]
dict set counts removed [llength $removed]

dict for {kind count} $counts {
  puts "FIGURE eco_cells_$kind $count"
}
set text "[dict get $counts added] added, [dict get $counts resized] resized, [dict get $counts removed] removed, [dict get $counts moved] moved, [dict get $counts rerouted] nets routed again over [llength $lists] stages"
if {[dict get $counts moved]} { fail "$text: released cells moved" }
set removed [lsort $removed]
if {$removed ne $excepted} {
  set missing [lmap name $removed { expr {$name in $excepted ? [continue] : $name} }]
  set extra [lmap name $excepted { expr {$name in $removed ? [continue] : $name} }]
  fail "$text: removed but not excepted {$missing}, excepted but not removed {$extra}"
}
puts "PASS  eco changes: $text"
