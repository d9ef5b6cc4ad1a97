source [file join [file dirname [info script]] eco_setup.tcl]

# PARASITICS
# Extracted with the updated rules in this session, which writes nothing back to the
# database; the SPEF serves the next round's repair. A second mode reads it back.
if {[info exists ::env(FLOW_SPEF)]} {
  foreach corner $corner_names {
    read_spef -corner $corner $::env(FLOW_SPEF)
  }
} else {
  extract_parasitics -ext_model_file $kit/rules
  write_spef $out/$design.spef
  foreach corner $corner_names {
    read_spef -corner $corner $out/$design.spef
  }
}

# SLACK BY CORNER
# Worst slack and failing endpoints of each check at each corner
proc corner_slack {corner check} {
  with_output_to_variable text { report_check_types -scenes $corner -$check -format slack_only -digits 2 }
  set worst {}
  foreach {- slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s*$} $text] {
    if {$worst eq {} || $slack < $worst} { set worst $slack }
  }
  if {$worst eq {}} { error "eco report: no $check slack at the $corner corner" }
  with_output_to_variable text { report_check_types -scenes $corner -$check -violators -format end -digits 2 }
  set failing [regexp -all -line {\(VIOLATED\)\s*$} $text]
  return [list $worst $failing]
}

# Endpoints that meet a check but not its margin
proc short_of_margin {corner side margin} {
  with_output_to_variable text {
    report_checks -scenes $corner -path_delay $side -slack_max [expr {$margin - 1e-3}] \
      -group_path_count 100000 -endpoint_path_count 1 -format end -digits 2
  }
  regexp -all -line {\(MET\)\s*$} $text
}

set report [open $out/eco_$mode.rpt w]
puts $report "ECO REPORT ($mode, updated kit, extracted)"
set misses 0

# AREA
# Standard cells without taps, fill and macros, as the frozen flow's final report counts them
set count 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
  incr count
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $report [format "\nCELLS\ncells %d  area %.1f um2" $count $area]

puts $report "\nSLACK"
foreach corner $corner_names {
  foreach {check name} {max_delay setup min_delay hold} {
    lassign [corner_slack $corner $check] worst failing
    puts $report [format "%-5s %-7s worst %8.2f ps  failing %5d" $name $corner $worst $failing]
    puts [format "FIGURE %s_%s_%s_ps %.2f" $name $mode $corner $worst]
    if {$corner ne "typical"} { incr misses $failing }
  }
}

set short [expr {[short_of_margin slow max $setup_margin] + [short_of_margin fast min $hold_margin]}]
puts $report [format "meeting but short of the margins (setup %d ps slow, hold %d ps fast): %d" \
  $setup_margin $hold_margin $short]

# LIMITS
puts $report "\nLIMITS"
foreach {kind command} {slew max_slew_violation_count capacitance max_capacitance_violation_count \
                        fanout max_fanout_violation_count} {
  set count [sta::$command]
  puts $report [format "%-12s violations %5d" $kind $count]
  incr misses $count
}
with_output_to_variable text { report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 1 }
if {[string trim $text] ne ""} { puts $report [string trim $text] }

# CLOCKS
# Insertion delay and skew over the sinks of each clock at the slow corner, with their
# targets: mean insertion 350 ps for core_clk and 420 for cfg_clk, skew 80 ps
set clock_limits {core_clk 350.0 cfg_clk 420.0}
set skew_limit 80.0
puts $report "\nCLOCKS (slow corner)"
dict for {clock limit} $clock_limits {
  lassign [clock_figures $clock slow] count mean low high
  set skew [expr {[lindex $high 0] - [lindex $low 0]}]
  puts $report [format "%-8s sinks %5d  insertion %6.1f ps (limit %.0f)  skew %5.1f ps (limit %.0f)" \
    $clock $count $mean $limit $skew $skew_limit]
  puts $report [format "         earliest %6.1f %s\n         latest   %6.1f %s" \
    [lindex $low 0] [get_full_name [lindex $low 1]] [lindex $high 0] [get_full_name [lindex $high 1]]]
  if {$mean > $limit} { incr misses }
  if {$skew > $skew_limit} { incr misses }
}

puts $report "\nmisses $misses\nshort $short"
close $report

with_output_to_variable paths {
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 1
    report_checks -scenes $corner -path_delay min -group_path_count 10 -sort_by_slack -format end -digits 1
  }
  report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1
}
set file [open $out/paths_$mode.rpt w]
puts $file $paths
close $file
