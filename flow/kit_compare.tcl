if {[llength $argv] ni {2 3}} {
  puts stderr "usage: tclsh flow/kit_compare.tcl OLD.spef NEW.spef \[PROBE_LENGTH_UM\]"
  exit 2
}
lassign $argv old_path new_path probe_length

# Total capacitance of each net in fF, by its name
proc net_caps {path} {
  set file [open $path]
  set names [dict create]
  set caps [dict create]
  set scale {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.]+)\s+(FF|PF)} $line -> value unit]} {
      set scale [expr {$value * ($unit eq "PF" ? 1000.0 : 1.0)}]
    } elseif {[regexp {^(\*[0-9]+)\s+(\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+([-0-9.eE+]+)} $line -> net cap]} {
      if {$scale eq {}} { error "$path: no C_UNIT ahead of the nets" }
      if {[dict exists $names $net]} { set net [dict get $names $net] }
      dict set caps $net [expr {$cap * $scale}]
    }
  }
  close $file
  if {![dict size $caps]} { error "$path: no nets" }
  return $caps
}

if {[catch {
  set old [net_caps $old_path]
  set new [net_caps $new_path]
} message]} {
  puts "ERROR: capacitance comparison: $message"
  exit 1
}
if {[lsort [dict keys $old]] ne [lsort [dict keys $new]]} {
  puts "ERROR: capacitance comparison: the two extractions hold different nets"
  exit 1
}

# PROBE WIRES
if {$probe_length ne ""} {
  puts [format "%-6s %12s %12s %8s" layer "old fF/um" "new fF/um" ratio]
  foreach net [lsort -dictionary [dict keys $old]] {
    if {![regexp {^(M[0-9]+)_wire$} $net -> layer]} continue
    set before [expr {[dict get $old $net] / $probe_length}]
    set after [expr {[dict get $new $net] / $probe_length}]
    puts [format "%-6s %12.5f %12.5f %8.4f" $layer $before $after [expr {$after / $before}]]
  }
}

# ALL NETS
set total_old 0.0
set total_new 0.0
set ratios {}
dict for {net cap} $old {
  set total_old [expr {$total_old + $cap}]
  set total_new [expr {$total_new + [dict get $new $net]}]
  if {$cap > 0} { lappend ratios [expr {[dict get $new $net] / $cap}] }
}
set ratios [lsort -real $ratios]
puts [format "nets %d  total %.1f fF -> %.1f fF  ratio %.4f  per net min %.4f median %.4f max %.4f" \
  [dict size $old] $total_old $total_new [expr {$total_new / $total_old}] \
  [lindex $ratios 0] [lindex $ratios [expr {[llength $ratios] / 2}]] [lindex $ratios end]]
