# SESSION
# With FLOW_MODEL set, the wrapper is linked against the Liberty model alone. Otherwise
# the block's own database is timed with the view set's extraction.
if {[info exists ::env(FLOW_MODEL)]} {
  source [file join [file dirname [info script]] settings.tcl]
  read_liberty $::env(FLOW_MODEL)
  read_verilog $::env(FLOW_WRAPPER)
  link_design ${design}_model
  set out $::env(FLOW_OUT)
  set session "model $::env(FLOW_MODEL), wrapper $::env(FLOW_WRAPPER)"
  set left_out {{^\s*set_driving_cell\s} {^\s*current_design\s} {get_lib_cells}}
} else {
  source [file join [file dirname [info script]] handoff_session.tcl]
  read_spef $::env(FLOW_SPEF)
  set session "block $::env(FLOW_DB), extraction $::env(FLOW_SPEF)"
  set left_out {{^\s*set_driving_cell\s}}
}

# CONSTRAINTS
# The model was written without driving cells, so neither session reads them. The model
# session also leaves out the design name and the derates of the macro cells, which its
# library does not hold; the model's arcs already carry those derates.
set file [open $::env(FLOW_SDC)]
set lines [split [read $file] \n]
close $file
set kept $lines
set counts {}
foreach pattern $left_out {
  set before [llength $kept]
  set kept [lsearch -all -inline -not -regexp $kept $pattern]
  lappend counts "[expr {$before - [llength $kept]}] '$pattern'"
}
# A Liberty arc counts the clock's insertion delay into the setup of an input, so it cannot
# carry a bound that ignores clock latency. The reset inputs' bounds are timed with the
# latency in both sessions, as a top must time them on the model.
set bounds 0
set kept [lmap line $kept {
  if {[regsub {^(\s*set_max_delay\s.*)-ignore_clock_latency\s+} $line {\1} line]} { incr bounds }
  set line
}]
lappend counts "-ignore_clock_latency dropped from $bounds bounds"

set sdc $out/constraints.sdc
set file [open $sdc w]
puts -nonewline $file [join $kept \n]
close $file

# Any timer warning stops the session, but the fast library's missing XOR arcs (STA-1122)
with_output_to_variable messages { read_sdc $sdc }
puts -nonewline $messages
regsub -all -line {^\[WARNING STA-1122\].*$} $messages {} messages
if {[regexp -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages warning]} {
  error "model check constraints: $warning"
}

# PORT SLACKS
# Worst setup and hold slack of each signal port in ps. Clock ports are marked, since
# their slack in the block is that of every path the clock launches.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set scale [expr {[sta::unit_scale time] / 1e-12}]
set file [open $::env(FLOW_SLACKS) w]
puts $file "# $session"
puts $file "# constraints $::env(FLOW_SDC), lines left out: [join $counts {, }]"
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output bidirect}} continue
  set name [get_full_name $port]
  set row [list $name [expr {$name in $clock_ports ? "clock" : $direction}]]
  foreach side {slack_max slack_min} {
    set slack [get_property $port $side]
    if {[string is double -strict $slack]} {
      set slack [format %.3f [expr {$slack * $scale}]]
    }
    lappend row $slack
  }
  puts $file [join $row]
}
close $file
