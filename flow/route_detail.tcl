set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set out $::env(FLOW_OUT)

# GUIDES
# Global routes are taken again from the saved placement with the same layer shares
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $out/congestion.rpt

# DETAILED ROUTE
with_output_to_variable routing {
  detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_iterations -verbose 1
}
puts -nonewline $routing
set counts [regexp -all -inline {Number of violations = ([0-9]+)} $routing]
if {![llength $counts]} { error "detailed route: no violation count in the router's report" }
set violations [lindex $counts end]

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so the check can only come back empty
set antennas [check_antennas -report_file $out/antenna.rpt]

set report [open $out/routed.rpt w]
puts $report "DETAILED ROUTE\nrouter violations $violations"
puts $report "antenna violations $antennas (the technology LEF has no antenna rules)"
set wire 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire_object [$net getWire]
  if {$wire_object ne "NULL"} { set wire [expr {$wire + [$wire_object getLength]}] }
}
puts $report [format "signal wire %.0f um" [ord::dbu_to_microns $wire]]
close $report

write_db $out/routed.odb
write_def $out/routed.def
