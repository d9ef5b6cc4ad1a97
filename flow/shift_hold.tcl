# Read with the shift constraints: scan_en high, both clocks at the shift rate
set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set out $::env(FLOW_OUT)

estimate_parasitics -placement
set report [open $out/shift_hold.rpt w]

puts $report "SHIFT MODE BEFORE REPAIR (worst over corners)\n[timing_summary]"

# HOLD ON THE CHAINS
# Functional repair saw the flop-to-flop scan paths at the functional clocks, but not the
# scan inputs, whose budgets only this mode gives.
repair_timing -hold -hold_margin $hold_margin

# SCAN INPUTS
# A chain's first flop takes its scan input from a port buffer over a long wire, and its
# clock may run late of the mean that the port budget counts from. Routing took up to
# 20 ps of hold there that placement did not show, so each of these ends gets a hold
# buffer, and a second one under the wider margin.
set port_buffers 0
set ends {}
foreach term [$block getBTerms] {
  if {![string match scan_in* [$term getName]]} continue
  set nets [list [$term getNet]]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "SI"} { lappend ends [list $inst [$net getName]] }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { lappend next [[$inst findITerm Y] getNet] }
      }
    }
    set nets $next
  }
}
foreach end $ends {
  lassign $end inst net_name
  set pin "[$inst getName]/SI"
  with_output_to_variable text { report_checks -path_delay min -to [get_pins $pin] -format end -digits 2 }
  if {![regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text -> slack]} { error "shift hold: no hold check at $pin" }
  insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] -buffer_name scan_in_hold -net_name scan_in_hold
  incr port_buffers
  if {$slack < $scan_input_hold_margin} {
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] -buffer_name scan_in_hold -net_name scan_in_hold
    incr port_buffers
  }
}
puts "shift hold: $port_buffers hold buffers on [llength $ends] scan inputs"
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts $report "\nSHIFT MODE AFTER REPAIR (worst over corners)\n[timing_summary]"
close $report

write_db $out/shift_hold.odb
write_def $out/shift_hold.def
