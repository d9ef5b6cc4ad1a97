source [file join [file dirname [info script]] corner_session.tcl]
source [file join [file dirname [info script]] path_line.tcl]

# SLACK BY END GROUP
# Every timed end of one mode at one corner, sorted into groups: the inputs of each macro
# group apart, the clock-gate enables, the registers of each unit, and the output ports by
# interface. Each group gives its ends, worst slack, total negative slack, failing ends,
# ends short of the flow's margin (setup 5 ps, hold 12 ps) and its worst path. A second
# table sorts the same ends by their start where it is a macro (the read paths of each
# macro group) or an input port (by interface), since a macro's clock moves both its
# input and its read paths.
set macro_groups {
  u_tri_store.* "macro inputs: triangle store"
  u_queue*     "macro inputs: queue regfiles"
  u_depth_store.* "macro inputs: depth banks"
  u_combine.*  "macro inputs: combine cache"
}
set unit_names {u_intake intake u_tri_store "triangle store" u_eval0 "evaluator 0" u_eval1 "evaluator 1"
  u_queue0 "tile queue 0" u_queue1 "tile queue 1" u_depth_store "depth store" u_combine "combine cache"
  u_regs "register file" u_core_ctrl "core control" u_core_rst_sync "reset synchronizers"
  u_cfg_rst_sync "reset synchronizers"}

proc port_group {name} {
  foreach {pattern group} {tri_* tri_* depth_* depth_* stamp0_* stamp0_* stamp1_* stamp1_* axi_* axi_*
                           scan_* scan_* core_rst_n resets cfg_rst_n resets} {
    if {[string match $pattern $name]} { return $group }
  }
  return other
}

# The start group of a path from a macro or an input port, or {} from a register
proc start_group {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} { return "input ports: [port_group $name]" }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match fake* $master]} { return {} }
  set inst [string range $name 0 [expr {$slash - 1}]]
  foreach {pattern group} $::macro_groups {
    if {[string match $pattern $inst]} { return [string map {"macro inputs" "macro reads"} $group] }
  }
  error "end groups: macro $inst belongs to no group"
}

proc end_group {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} { return "output ports: [port_group $name]" }
  set inst [string range $name 0 [expr {$slash - 1}]]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $master]} {
    foreach {pattern group} $::macro_groups {
      if {[string match $pattern $inst]} { return $group }
    }
    error "end groups: macro $inst belongs to no group"
  }
  set unit [lindex [split $inst .] 0]
  set unit [expr {[dict exists $::unit_names $unit] ? [dict get $::unit_names $unit] : "top level"}]
  if {[string match ICG* $master]} { return "clock-gate enables: $unit" }
  return "registers: $unit"
}

set mode [lindex [split [file rootname [file tail $::env(FLOW_SDC)]] _] end]
set report [open $::env(FLOW_OUT)/end_groups_${mode}_${tag}.rpt w]
puts $report "END GROUPS ($mode, $tag)"
set checks [expr {$corner eq "slow" ? {setup max hold min} : {hold min}}]
foreach {check side} $checks {
  set margin [expr {$check eq "setup" ? 5.0 : 12.0}]
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $paths]} { error "end groups: no $check path" }
  set tables [dict create end [dict create] start [dict create]]
  foreach timed $paths {
    set points [get_property $timed points]
    set slack [get_property $timed slack]
    set keys [list end [end_group [get_property [lindex $points end] pin]]]
    set from [start_group [get_property [lindex $points 0] pin]]
    if {$from ne {}} { lappend keys start $from }
    foreach {table group} $keys {
      if {![dict exists $tables $table $group]} {
        dict set tables $table $group [dict create ends 0 tns 0.0 failing 0 short 0 worst $slack path $timed]
      }
      set entry [dict get $tables $table $group]
      dict with entry {
        incr ends
        if {$slack < 0} { set tns [expr {$tns + $slack}]; incr failing }
        if {$slack < $margin} { incr short }
        if {$slack < $worst} { set worst $slack; set path $timed }
      }
      dict set tables $table $group $entry
    }
  }
  foreach {table title} {end "by end" start "by start, for paths from a macro or an input port"} {
    set groups [dict get $tables $table]
    puts $report [format "\n%s at %s %s (%d ends; short = under %.0f ps)" $check $tag $title [llength $paths] $margin]
    puts $report [format "%-36s %6s %9s %10s %7s %6s" group paths "worst ps" "TNS ps" failing short]
    set order [lsort -real -index 1 [lmap group [dict keys $groups] { list $group [dict get $groups $group worst] }]]
    foreach entry $order {
      set group [lindex $entry 0]
      dict with groups $group {
        puts $report [format "%-36s %6d %9.1f %10.1f %7d %6d" $group $ends $worst $tns $failing $short]
      }
    }
    puts $report "\nworst path of each group: slack, start, end, clocks at both ends, output, data, wire and its share, largest arc"
    foreach entry $order {
      set group [lindex $entry 0]
      puts $report "$group\n  [path_line [dict get $groups $group path] $side]"
    }
  }
}
close $report
puts "end groups: $::env(FLOW_OUT)/end_groups_${mode}_${tag}.rpt"
