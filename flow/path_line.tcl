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
