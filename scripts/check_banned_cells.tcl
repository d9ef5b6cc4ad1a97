# The late kit update bans every xp33 drive in each threshold voltage and the SLVT clock
# gates; an ECO netlist or DEF must hold none of them.
if {[llength $argv] != 1} {
  puts stderr "usage: tclsh scripts/check_banned_cells.tcl NETLIST_OR_DEF"
  exit 2
}
source [file join [file dirname [info script]] read_cells.tcl]

if {[catch { set cells [read_cells [lindex $argv 0]] } message]} {
  puts "FAIL  banned cells: $message"
  exit 1
}

set banned [dict create]
dict for {name cell} $cells {
  if {[regexp {xp33.*_ASAP7_75t_(L|R|SL)$} $cell] || [regexp {^ICG.*_ASAP7_75t_SL$} $cell]} {
    dict lappend banned $cell $name
  }
}

set count 0
dict for {cell names} $banned {
  incr count [llength $names]
  puts [format "      %-24s %6d  first %s" $cell [llength $names] [lindex $names 0]]
}
puts "FIGURE banned_instances $count"
if {$count} {
  puts "FAIL  banned cells: $count instances of [dict size $banned] banned cells in [dict size $cells]"
  exit 1
}
puts "PASS  banned cells: none in [dict size $cells] instances"
