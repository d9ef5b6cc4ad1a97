source [file join [file dirname [info script]] handoff_session.tcl]

# PARASITICS
read_spef $::env(FLOW_SPEF)

# PLAIN CONSTRAINTS
# The file must stand alone: no helper, no sourced file, and not one warning when read
set sdc $::env(FLOW_SDC)
set file [open $sdc]
set text [read $file]
close $file
foreach pattern {{/opt/signoff} {^\s*source\s} {at_mean_arrival} {-reference_pin}} {
  if {[regexp -line -- $pattern $text]} {
    error "plain constraints: $sdc holds '$pattern'"
  }
}

if {[catch { with_output_to_variable messages { read_sdc $sdc } } failure]} {
  error "plain constraints: $sdc does not read: $failure"
}
puts -nonewline $messages
if {[regexp -line {^.*\[(WARNING|ERROR)[^\]]*\].*$} $messages warning]} {
  error "plain constraints: $warning"
}

# FIGURES
# The source constraints' figures come from the session that wrote the file. Outputs
# lose the reconvergence credit between each launching register and the reference pin,
# so their slack may only fall, and by no more than the widest spread between early and
# late arrival at a reference pin.
set file [open $::env(FLOW_FIGURES)]
set source [read $file]
close $file
set plain [timing_figures]
set tolerance 1.0
set failures {}
set lines {}

foreach check {setup hold} {
  set before [dict get $source $check]
  set after [dict get $plain $check]
  lappend lines [format "%-5s WNS  source %9.3f ps  plain %9.3f ps" $check $before $after]
  if {abs($after - $before) > $tolerance} {
    lappend failures "$check WNS differs by [format %.3f [expr {$after - $before}]] ps"
  }
}

# Slack of each port
set counts [dict create]
set largest [dict create]
dict for {port row} [dict get $source ports] {
  if {![dict exists $plain ports $port]} {
    lappend failures "port $port missing"
    continue
  }
  lassign $row direction
  dict incr counts $direction
  foreach before [lrange $row 1 end] after [lrange [dict get $plain ports $port] 1 end] side {setup hold} {
    if {$before eq $after} continue
    set number {^-?[0-9]+(\.[0-9]*)?(e[-+]?[0-9]+)?$}
    if {![regexp $number $before] || ![regexp $number $after]} {
      lappend failures "$port $side slack $before, now $after"
      continue
    }
    set change [expr {$after - $before}]
    set allowed [expr {-$tolerance - ($direction eq "output" ? [dict get $source credit] : 0)}]
    if {$change < $allowed || $change > $tolerance} {
      lappend failures "$port $side slack [format %.3f $before] ps, now [format %.3f $after] ps"
    }
    if {![dict exists $largest $direction] || abs($change) > abs([lindex [dict get $largest $direction] 0])} {
      dict set largest $direction [list $change "$port $side"]
    }
  }
}
dict for {direction count} $counts {
  lassign [expr {[dict exists $largest $direction] ? [dict get $largest $direction] : {0 {}}}] change where
  lappend lines [format "%-6s ports %4d  largest slack change %8.3f ps  %s" $direction $count $change $where]
}

# REPORT
lappend lines [expr {[llength $failures] ? "FAIL $sdc" : "PASS $sdc"}]
set file [open $out/check_sdc.rpt w]
puts $file [join [concat $lines $failures] \n]
close $file
puts [join [concat $lines $failures] \n]
if {[llength $failures]} {
  error "plain constraints: [llength $failures] figures differ"
}
