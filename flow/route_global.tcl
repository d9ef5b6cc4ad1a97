set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set out $::env(FLOW_OUT)

# LAYERS
# Signals on M2 to M7 and clocks on M4 to M7; M8 and M9 carry the supply mesh only
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Overflow left at the end: the router reports it again after its final congestion line
proc final_overflow {text} {
  set at [string last "Final congestion report" $text]
  if {$at < 0} { error "global route: no final congestion report" }
  if {[regexp {Overflow:\s+([0-9]+) tracks} [string range $text $at end] -> tracks]} { return $tracks }
  return 0
}

proc route_and_count {out} {
  with_output_to_variable text {
    global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
  }
  puts -nonewline $text
  return [list [final_overflow $text] $text]
}

lassign [route_and_count $out] overflow routing
estimate_parasitics -global_routing

source [file join [file dirname [info script]] macro_clock_trim.tcl]
set trim_report [open $out/macro_clock.rpt w]
trim_macro_clocks $block $trim_report
close $trim_report

# SCAN ENABLE
# Both modes hold scan_en constant, and repair leaves constant nets alone: its tree is
# repaired for slew and load on the global routes, with the enable free for a moment and
# a margin for what detailed routing adds.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
with_output_to_variable text { report_check_types -violators -max_slew -max_capacitance }
set scan_enable_faults [regexp -all {VIOLATED} $text]
repair_design -slew_margin $scan_enable_slew_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_scan_enable.rpt
estimate_parasitics -global_routing
set report [open $out/groute.rpt w]
puts $report "GLOBAL ROUTE\noverflow $overflow"
puts $report "limits broken with scan_en free, before repair: $scan_enable_faults"
foreach pattern {{Total +[0-9][^\n]*} {Tightest area[^\n]*}} {
  set found [regexp -all -inline -- $pattern $routing]
  if {[llength $found]} { puts $report [lindex $found end] }
}
puts $report "\nTIMING ON GLOBAL ROUTES (worst over corners)\n[timing_summary]"

# REPAIR ON GLOBAL ROUTES
# Only where the routes cost slack; the changed nets are routed again incrementally
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < 0 || $hold < 0} {
  global_route -start_incremental
  if {$setup < 0} { repair_timing -setup -setup_margin 0 }
  repair_timing -hold -hold_margin [expr {$hold_margin / 2.0}]
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repair.rpt
  global_connect
  estimate_parasitics -global_routing
  puts $report "\nTIMING AFTER REPAIR (worst over corners)\n[timing_summary]"
  with_output_to_variable text { global_route -allow_congestion -congestion_report_file $out/congestion_final.rpt -verbose }
  set overflow [final_overflow $text]
  puts $report "overflow after repair $overflow"
}

with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 1
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 1
  report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
}
set file [open $out/groute_paths.rpt w]
puts $file $paths
close $file

# GATE TO DETAILED ROUTING
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set verdict go
if {$overflow > 0} { set verdict "stop: $overflow tracks of overflow" }
if {$setup < $route_start_wns} { set verdict "stop: setup WNS $setup ps, below $route_start_wns" }
if {$hold < $route_start_hold} { set verdict "stop: hold WNS $hold ps, below $route_start_hold" }
puts $report "\ndetailed routing: $verdict"
close $report

write_db $out/groute.odb
write_def $out/groute.def
if {$verdict ne "go"} { error "global route: $verdict" }
