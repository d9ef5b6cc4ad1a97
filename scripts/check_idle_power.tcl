# The layout tool passes no arguments to a script, so the inputs come as IDLE_POWER_DEF,
# IDLE_POWER_SDC, IDLE_POWER_LOAD and IDLE_POWER_IDLE (the activity of the two windows of
# the workload run, SAIF from the netlist simulation), IDLE_POWER_SCOPE (the netlist's
# instance in the bench) and, once extracted, IDLE_POWER_SPEF.
source [file join [file dirname [info script]] .. flow settings.tcl]
set limit 15.0
set minimum_coverage 95.0                  ;# % of pins with simulated activity

proc fail {text} {
  puts "FAIL  idle power: $text"
  exit 1
}

foreach name {IDLE_POWER_DEF IDLE_POWER_SDC IDLE_POWER_LOAD IDLE_POWER_IDLE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} { fail "no readable $name" }
}
set scope [expr {[info exists ::env(IDLE_POWER_SCOPE)] ? $::env(IDLE_POWER_SCOPE) : "orache_tb/dut"}]

# DESIGN AT THE TYPICAL CORNER
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }] $macro_libs] { read_liberty $lib }
read_def $::env(IDLE_POWER_DEF)
read_sdc $::env(IDLE_POWER_SDC)
source $layer_rc
if {[info exists ::env(IDLE_POWER_SPEF)] && $::env(IDLE_POWER_SPEF) ne ""} {
  read_spef $::env(IDLE_POWER_SPEF)
  puts "      parasitics extracted"
} else {
  estimate_parasitics -placement
  puts "      parasitics estimated from placement"
}

# STANDARD-CELL POWER OF EACH WINDOW
# The macros' own power is left out, since the limit is on the standard cells; the
# sequential, combinational and clock groups make up the rest.
proc window_power {saif} {
  global scope
  read_saif -scope $scope $saif
  with_output_to_variable annotation { report_activity_annotation }
  if {![regexp -line {^saif\s+([0-9]+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+([0-9]+)} $annotation -> missing]} {
    fail "cannot read the activity annotation of $saif"
  }
  set coverage [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
  puts [format "      %s: activity of %d of %d pins (%.1f %%)" [file tail $saif] $annotated [expr {$annotated + $missing}] $coverage]
  if {$coverage < $::minimum_coverage} { fail [format "activity of only %.1f %% of the pins in %s" $coverage $saif] }
  with_output_to_variable report { report_power -digits 6 }
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> - - - total]} {
    fail "cannot read the total of report_power for $saif"
  }
  if {![regexp -line {^Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> - - - macro]} {
    fail "cannot read the macro row of report_power for $saif"
  }
  if {![regexp -line {^Pad\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> - - - pad]} { set pad 0.0 }
  puts -nonewline $report
  return [expr {$total - $macro - $pad}]
}

set load [window_power $::env(IDLE_POWER_LOAD)]
set idle [window_power $::env(IDLE_POWER_IDLE)]
if {!($load > 0)} { fail "no standard-cell power under load" }
set ratio [expr {100.0 * $idle / $load}]

puts [format "FIGURE load_cell_power_mw %.3f" [expr {1000 * $load}]]
puts [format "FIGURE idle_cell_power_mw %.3f" [expr {1000 * $idle}]]
puts [format "FIGURE idle_power_pct %.1f" $ratio]
set text [format "idle %.3f mW against %.3f mW under load, %.1f %% (limit %.0f %%)" \
  [expr {1000 * $idle}] [expr {1000 * $load}] $ratio $limit]
if {$ratio > $limit} { fail $text }
puts "PASS  idle power: $text"
