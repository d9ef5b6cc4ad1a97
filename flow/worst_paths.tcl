source [file join [file dirname [info script]] settings.tcl]

# KIT AND CORNER
# One corner a session, as sign-off times them. An updated kit comes as FLOW_LIB_DIR,
# which holds the same Liberty files unpacked.
set corner $::env(FLOW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set libs {}
foreach lib $slow_libs {
  set lib [string map [list _SS_ _${tag}_] $lib]
  if {[info exists ::env(FLOW_LIB_DIR)]} {
    set lib [file join $::env(FLOW_LIB_DIR) [file rootname [file tail $lib]]]
    if {![string match *.lib $lib]} { append lib .lib }
  }
  lappend libs $lib
}
lappend libs {*}$macro_libs
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(FLOW_DB)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# PATH CLASSES
# Each point of a path is a cell arc when it is a cell's output and a wire when it is an
# input pin, so the data delay splits into the two; the largest arc names the stage.
proc path_line {path side} {
  set points [get_property $path points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set wire 0.0
  set cells 0.0
  set largest {0.0 none}
  set previous {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne {}} {
      set delay [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $delay}]
      } else {
        set cells [expr {$cells + $delay}]
        if {$delay > [lindex $largest 0]} {
          set largest [list $delay "[get_full_name $pin] ([get_property [get_cells -quiet -of_objects $pin] ref_name])"]
        }
      }
    }
    set previous $arrival
  }
  set data [expr {$wire + $cells}]
  set launch [clock_arrival $start_pin $side]
  set capture [clock_arrival $end_pin [expr {$side eq "min" ? "max" : "min"}]]
  set output [expr {$launch eq "-" ? 0.0 : [get_property [lindex $points 0] arrival] - $launch}]
  format "%8.1f  %-60s %-60s clock %5s to %5s, output %5.1f, data %6.1f, wire %5.1f (%2.0f%%), largest %5.1f %s" \
    [get_property $path slack] [get_full_name $start_pin] [get_full_name $end_pin] $launch $capture $output \
    $data $wire [expr {$data > 0 ? 100 * $wire / $data : 0}] [lindex $largest 0] [lindex $largest 1]
}

# Arrival at the clock pin of the register or macro that owns a path's end, "-" at a port
proc clock_arrival {pin side} {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell]} { return "-" }
  foreach candidate [get_pins -quiet -of_objects $cell] {
    if {[get_property $candidate direction] ne "input" || ![get_property $candidate is_register_clock]} continue
    set time [get_property $candidate arrival_${side}_rise]
    if {[string is double -strict $time]} { return [format %.1f $time] }
  }
  return "-"
}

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
