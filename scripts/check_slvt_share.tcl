# Counts every standard cell except fill, decap and taps, and no macro; SLVT cells end
# in _SL. The limit is the specification's 35 %.
if {[llength $argv] != 1} {
  puts stderr "usage: tclsh scripts/check_slvt_share.tcl NETLIST_OR_DEF"
  exit 2
}
source [file join [file dirname [info script]] read_cells.tcl]
set limit 35.0

if {[catch {
  set total 0
  set slvt 0
  dict for {name cell} [read_cells [lindex $argv 0]] {
    if {[cell_kind $cell] ne "standard"} continue
    incr total
    if {[string match *_ASAP7_75t_SL $cell]} { incr slvt }
  }
  if {!$total} { error "no standard cells" }
} message]} {
  puts "FAIL  slvt share: $message"
  exit 1
}

set share [expr {100.0 * $slvt / $total}]
puts [format "FIGURE slvt_share_pct %.1f" $share]
set text [format "slvt share: %d of %d standard cells, %.1f %% (limit %.0f %%)" $slvt $total $share $limit]
if {$share > $limit} {
  puts "FAIL  $text"
  exit 1
}
puts "PASS  $text"
