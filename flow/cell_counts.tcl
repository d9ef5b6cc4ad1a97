if {[llength $argv] != 1} {
  puts stderr "usage: tclsh flow/cell_counts.tcl NETLIST"
  exit 2
}

set netlist [open [lindex $argv 0]]
set counts [dict create]
set total 0
set buffers 0
set ties 0
set macros 0
set flops 0
set gates 0
foreach kind {L R SL} { dict set counts $kind 0 }

while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(} $line -> cell]} continue
  if {$cell in {module input output wire assign inout reg}} continue
  if {[regexp {^fake} $cell]} {
    incr macros
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $cell -> kind]} continue
  incr total
  dict incr counts $kind
  if {[regexp {^(BUF|HB)} $cell]} { incr buffers }
  if {[regexp {^TIE} $cell]} { incr ties }
  if {[regexp {^(DFF|SDF)} $cell]} { incr flops }
  if {[regexp {^ICG} $cell]} { incr gates }
}
close $netlist

set logic [expr {$total - $buffers - $ties}]
puts [format "%-28s %8d" "cells" $total]
puts [format "%-28s %8d" "logic cells (no buffers, ties)" $logic]
puts [format "%-28s %8d" "buffers" $buffers]
puts [format "%-28s %8d" "tie cells" $ties]
puts [format "%-28s %8d" "flip-flops" $flops]
puts [format "%-28s %8d" "clock gates" $gates]
puts [format "%-28s %8d" "macros" $macros]
foreach {kind name} {L LVT R RVT SL SLVT} {
  set share [expr {$total ? 100.0 * [dict get $counts $kind] / $total : 0.0}]
  puts [format "%-28s %8d  %5.1f%%" $name [dict get $counts $kind] $share]
}
