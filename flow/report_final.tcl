set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set out $::env(FLOW_OUT)
set mode [file rootname [file tail $::env(FLOW_SDC)]]

# PARASITICS
# Extracted from the routed wires with the platform's rules; this session writes nothing
# back to the database.
extract_parasitics -ext_model_file $extraction_rules -for_timing

set report [open $out/report_final.rpt w]
puts $report "FINAL ($mode, extracted parasitics)"

# AREA
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set area [dict create cells 0.0 taps 0.0 fill 0.0 macros 0.0]
set count [dict create cells 0 taps 0 fill 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  switch -glob -- [$master getName] {
    TAPCELL* { set kind taps }
    FILLER* { set kind fill }
    default { set kind [expr {[$master isBlock] ? "macros" : "cells"}] }
  }
  dict set area $kind [expr {[dict get $area $kind] + $size}]
  dict incr count $kind
}
foreach kind {cells taps fill macros} {
  puts $report [format "%-8s %7d  %10.1f um2" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts $report [format "utilization (cells, taps, macros over core) %.1f %%" \
  [expr {100 * ([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}]]

# TIMING
puts $report "\nTIMING (worst over corners)\n[timing_summary]"
foreach corner $corner_names {
  with_output_to_variable text { report_check_types -scenes $corner -max_delay -min_delay -format slack_only }
  puts $report "\n$corner corner\n[string trim $text]"
}
with_output_to_variable text {
  report_check_types -violators -max_slew -max_capacitance -max_fanout
}
puts $report "\nLIMITS\n[string trim $text]"

# CLOCKS
puts $report "\nCLOCK ARRIVALS"
foreach corner $corner_names {
  puts $report [clock_arrivals $block $corner]
}
with_output_to_variable text { report_clock_skew -digits 1 }
puts $report "\n[string trim $text]"

with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 1
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end -digits 1
  report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1
}
set file [open $out/paths.rpt w]
puts $file $paths
close $file

# SCAN CHAINS
# The next chain element behind a net, through buffers and inverters: {instance output
# inversions}, or {port - inversions} at the chain's scan output
proc scan_reach {net out_port inverted depth} {
  set reached {}
  if {$depth > 8} { return {} }
  foreach term [$net getBTerms] {
    if {[$term getName] eq $out_port} { lappend reached [list port - $inverted] }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} { lappend reached [list $inst QN $inverted] }
    if {[string match DLL* $master] && $pin eq "D"} { lappend reached [list $inst Q $inverted] }
    if {[regexp {^(BUF|INV)} $master]} {
      set flip [expr {$inverted + [string match INV* $master]}]
      lappend reached {*}[scan_reach [[$inst findITerm Y] getNet] $out_port $flip [expr {$depth + 1}]]
    }
  }
  return $reached
}

# Each chain is traced from its scan input through buffers and inverters to its scan
# output, and must hold the flops of the stitching report in the same order.
if {[info exists ::env(FLOW_CHAINS)]} {
  set expected [dict create]
  set file [open $::env(FLOW_CHAINS)]
  while {[gets $file line] >= 0} {
    if {[regexp {^([0-9]+) [0-9]+ (flop|lockup) (\S+)} $line -> chain kind name]} {
      dict lappend expected $chain $name
    }
  }
  close $file
  set failures 0
  foreach chain [lsort -integer [dict keys $expected]] {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set found {}
    set inversions 0
    set ended 0
    while {[llength $found] <= [llength [dict get $expected $chain]]} {
      set reached [scan_reach $net "scan_out\[$chain\]" 0 0]
      if {[llength $reached] != 1} break
      lassign [lindex $reached 0] inst pin inverted
      incr inversions $inverted
      if {$inst eq "port"} {
        set ended 1
        break
      }
      lappend found [$inst getName]
      incr inversions [string match SDF* [[$inst getMaster] getName]]
      set net [[$inst findITerm $pin] getNet]
    }
    set same [expr {$found eq [dict get $expected $chain]}]
    puts $report [format "chain %d: %d elements, %s, ends %s, %d inversions" $chain [llength $found] \
      [expr {$same ? "order as stitched" : "ORDER DIFFERS"}] [expr {$ended ? "at scan_out\[$chain\]" : "OPEN"}] $inversions]
    if {!$same || !$ended} { incr failures }
  }
  close $report
  if {$failures} { error "scan chains: $failures chains broken or reordered" }
} else {
  close $report
}
