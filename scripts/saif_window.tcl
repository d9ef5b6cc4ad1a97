# The simulator's SAIF counts from time zero, so the activity of a window is the
# difference of two runs that stop at its two ends. Both files come from the same netlist
# and bench, so their lines pair up one to one. Only the scope's subtree is kept: the
# simulator also lists unused cell models as tops, whose names the timer cannot read.
if {[llength $argv] != 4} {
  puts stderr "usage: tclsh scripts/saif_window.tcl START.saif END.saif WINDOW.saif SCOPE"
  exit 2
}
lassign $argv start_path end_path window_path scope
set scope [split $scope /]

proc fail {text} {
  puts "FAIL  activity window: $text"
  exit 1
}

# A line is kept while the open instances follow the scope, and a net list only below it
proc wanted {blocks} {
  global scope
  set instances {}
  foreach block $blocks {
    if {[string match INSTANCE:* $block]} { lappend instances [string range $block 9 end] }
  }
  foreach name $instances part $scope {
    if {$name eq {} || $part eq {}} break
    if {$name ne $part} { return 0 }
  }
  expr {"NET" ni $blocks || [llength $instances] >= [llength $scope]}
}

foreach path [list $start_path $end_path] {
  if {![file readable $path]} { fail "cannot read $path" }
}
set start [open $start_path]
set end [open $end_path]
set window [open $window_path w]
set pattern {^(\s*\(\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TZ ([0-9]+)\) \(TX ([0-9]+)\) \(TB ([0-9]+)\) \(TC ([0-9]+)\)\)$}
set blocks {}
set nets 0
set number 0
while {[gets $end late] >= 0} {
  incr number
  if {[gets $start early] < 0} { fail "$start_path ends before line $number" }
  set balance [expr {[regexp -all {\(} $late] - [regexp -all {\)} $late]}]
  if {$balance > 0} {
    regexp {^\s*\((\S+)\s*(\S*)} $late -> keyword name
    lappend blocks [expr {$keyword eq "INSTANCE" ? "INSTANCE:$name" : $keyword}]
  }
  set keep [wanted $blocks]
  if {$balance < 0} { set blocks [lrange $blocks 0 end-1] }
  if {!$keep} continue

  if {[regexp {^\(DURATION ([0-9]+)\)$} $late -> late_time]} {
    if {![regexp {^\(DURATION ([0-9]+)\)$} $early -> early_time] || $early_time >= $late_time} {
      fail "line $number: durations do not make a window"
    }
    puts $window "(DURATION [expr {$late_time - $early_time}])"
    continue
  }
  if {![regexp $pattern $late -> name t0 t1 tz tx tb tc]} {
    if {$late ne $early} { fail "line $number differs outside the counts" }
    puts $window $late
    continue
  }
  if {![regexp $pattern $early -> early_name e0 e1 ez ex eb ec] || $early_name ne $name} {
    fail "line $number: [string trim $name] has no partner"
  }
  puts $window [format "%s (T0 %d) (T1 %d) (TZ %d) (TX %d) (TB %d) (TC %d))" $name \
    [expr {$t0 - $e0}] [expr {$t1 - $e1}] [expr {$tz - $ez}] [expr {$tx - $ex}] [expr {$tb - $eb}] [expr {$tc - $ec}]]
  incr nets
}
close $start
close $end
close $window
if {!$nets} { fail "no nets under [join $scope /] in $end_path" }
puts "activity window: $nets nets under [join $scope /]"
