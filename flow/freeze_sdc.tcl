source [file join [file dirname [info script]] handoff_session.tcl]

# PARASITICS
# The first timing reports the nets that the SPEF leaves out, such as inputs without a
# load. It runs here, so that only the constraints speak while they are read.
read_spef $::env(FLOW_SPEF)
sta::worst_slack_cmd max

# CONSTRAINTS
# Behind the tree each port budget counts from the clock pin of a register near the
# registers' mean arrival
set ::clock_tree_built 1
set source_sdc $::env(FLOW_SDC)
read_constraints $source_sdc
set_propagated_clock [all_clocks]

# FIGURES
set figures [timing_figures]
puts [format "source constraints: setup WNS %.3f ps, hold WNS %.3f ps" [dict get $figures setup] [dict get $figures hold]]

# WRITTEN CONSTRAINTS
write_sdc -digits 6 $out/written.sdc
set file [open $out/written.sdc]
set text [read $file]
close $file
regsub -all {\\\n\s*} $text { } text

# REFERENCE PINS
# An input delay adds the reference pin's late arrival on its max side and its early
# arrival on its min side. An output delay takes off the early arrival on its max side
# and the late one on its min side. Each becomes a plain number at this session's corner.
proc reference_arrival {pin clock edge} {
  with_output_to_variable report { report_arrival -scene $::corner -digits 6 [get_pins $pin] }
  set head [string map {( \\( ) \\) ^ \\^ . \\.} "($clock ^) r "]
  if {![regexp "$head\(\[-0-9.\]+\):(\[-0-9.\]+)" $report -> early late]} {
    error "reference pins: no arrival of $clock at $pin"
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  expr {($edge eq "early" ? $early : $late) - $rise}
}

# Budgets as numbers
set arrivals [dict create]
set lines [list "# Written by flow/freeze_sdc.tcl from $source_sdc with the port delays as numbers at the $corner corner behind the clock tree"]
lappend lines "set_units -time [sta::unit_scale_abbreviation time]s -capacitance [sta::unit_scale_abbreviation capacitance]F"
foreach line [split [string trimright $text] \n] {
  if {[regexp {^# (generated-by|libraries):} $line]} continue
  if {![string match *-reference_pin* $line]} {
    lappend lines $line
    continue
  }
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line -> command value options pin objects]
      || ![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock]
      || [regexp {\-clock_fall|_latency_included} $options]} {
    error "reference pins: cannot resolve: $line"
  }
  set sides {}
  foreach side {max min} {
    if {[regexp " -${side}( |\$)" $options]} { lappend sides $side }
  }
  set both [expr {![llength $sides]}]
  if {$both} { set sides {max min} }
  foreach side $sides {
    set late [expr {($command eq "set_input_delay") == ($side eq "max")}]
    set edge [expr {$late ? "late" : "early"}]
    if {![dict exists $arrivals $pin $clock $edge]} {
      dict set arrivals $pin $clock $edge [reference_arrival $pin $clock $edge]
    }
    set arrival [dict get $arrivals $pin $clock $edge]
    set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    set flag [expr {$both ? " -$side" : ""}]
    lappend lines "$command [format %.6f $delay] $options$flag $objects"
  }
}

# FIGURES FOR THE READ-BACK
# The spread between early and late arrival at a reference pin bounds the reconvergence
# credit that an output path had against it
set credit 0.0
dict for {pin clocks} $arrivals {
  dict for {clock edges} $clocks {
    dict for {edge arrival} $edges {
      puts [format "reference pin %s of %s: %s arrival %.3f" $pin $clock $edge $arrival]
    }
    if {[dict size $edges] == 2} {
      set credit [expr {max($credit, [dict get $edges late] - [dict get $edges early])}]
    }
  }
}
dict set figures credit [expr {$credit * [sta::unit_scale time] / 1e-12}]
set file [open $out/figures.txt w]
puts $file $figures
close $file

# PLAIN CONSTRAINTS
set file [open $out/[file tail $source_sdc] w]
puts $file [join $lines \n]
close $file
