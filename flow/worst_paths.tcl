source [file join [file dirname [info script]] corner_session.tcl]
source [file join [file dirname [info script]] path_line.tcl]

set count [expr {[info exists ::env(FLOW_PATHS)] ? $::env(FLOW_PATHS) : 5}]
set mode [file rootname [file tail $::env(FLOW_SDC)]]
set report [open $::env(FLOW_OUT)/worst_paths_${tag}.rpt w]
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack]
  if {![llength $paths]} { error "worst paths: no $check path" }
  puts $report "$mode $tag $check"
  foreach path [lrange [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $paths] 0 [expr {$count - 1}]] {
    puts $report [path_line $path $side]
  }
}
close $report
