source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set out $::env(FLOW_OUT)

estimate_parasitics -placement

# CONSTRAINT CHECKS
# An endpoint without a constraint, a register without a clock, a register on two clocks
# or a combinational loop stops the stage. Ports without a delay are left to the early
# sign-off, since each mode budgets only its own ports.
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
puts -nonewline $setup_messages

# The functional constraints give the scan ports no budget, so the scan outputs and the
# scan input of each chain's first flop are left unconstrained there; the shift-mode
# check times them.
set scan_ends 0
foreach line [split $setup_messages \n] {
  if {[regexp {^\s+(scan_out\[[0-9]+\]|\S+/SI)$} $line]} { incr scan_ends }
}
set first_inputs [lmap line [split [string trim [exec grep -E {^[0-9]+ 1 flop } $::env(FLOW_CHAINS)]] \n] { lindex $line 3 }]
regsub -all {\\} $first_inputs {} first_inputs
set allowed [expr {2 * $scan_chains}]
foreach line [split $setup_messages \n] {
  if {[regexp {^\s+(\S+)/SI$} $line -> flop] && [lsearch -exact $first_inputs $flop] < 0} {
    error "constraints: $flop/SI is unconstrained and starts no chain"
  }
}
if {[regexp -line {^Warning: There are ([0-9]+) unconstrained endpoints\.$} $setup_messages -> count]
    && $count == $scan_ends && $scan_ends <= $allowed} {
  regsub -line {^Warning: There are [0-9]+ unconstrained endpoints\.$} $setup_messages {} setup_messages
}
if {[regexp -line {^Warning:.*$} $setup_messages warning]} {
  error "constraints: $warning"
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set area [dict create cells 0.0 taps 0.0 macros 0.0]
set count [dict create cells 0 taps 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind taps
  } else {
    set kind cells
  }
  dict set area $kind [expr {[dict get $area $kind] + $size}]
  dict incr count $kind
}

set report [open $out/placed.rpt w]
puts $report "UTILIZATION"
foreach kind {cells taps macros} {
  puts $report [format "%-8s %7d  %10.1f um2" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts $report [format "core              %10.1f um2" $core_area]
puts $report [format "cells and macros over core   %5.1f %%" \
  [expr {100 * ([dict get $area cells] + [dict get $area macros]) / $core_area}]]
puts $report [format "with taps                    %5.1f %%" \
  [expr {100 * ([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}]]

# TIMING
puts $report "\nTIMING (slow corner, derates and uncertainty of the constraints, placement parasitics)"
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts $report [format "%-5s WNS %8.1f ps  TNS %10.1f ps" $check $worst $total]
}

with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 1
  report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1
}
set file [open $out/placed_paths.rpt w]
puts $file $paths
close $file

# CONGESTION
with_output_to_variable routing {
  global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
}
puts -nonewline $routing
puts $report "\nCONGESTION (global route)"
foreach pattern {{Overflow:[^\n]*} {Total +[0-9][^\n]*} {Tightest area[^\n]*}} {
  set found [regexp -all -inline -- $pattern $routing]
  if {[llength $found]} { puts $report [lindex $found end] }
}
if {![regexp {Overflow:} $routing]} { puts $report "Overflow: none" }
close $report
