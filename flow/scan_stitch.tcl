# SCAN STITCHING
# Sourced after the first global placement. The flops are cut into as many areas as there
# are chains, with equal counts, and each area is walked in a serpentine of narrow columns.
# A chain runs through its core_clk flops first and its cfg_clk flops last, with a lockup
# latch on the launching clock between them.
set block [ord::get_db_block]
set db [ord::get_db]

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock port behind a clock pin, through clock gates and buffers
proc scan_clock_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Serpentine over columns of the given width, down the first column and up the next; an
# even number of columns ends the walk at the edge where it began.
proc scan_serpentine {flops band_width} {
  if {![llength $flops]} { return {} }
  set xs [lmap flop $flops { lindex $flop 1 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set bands [expr {max(2, 2 * int(round(($x1 - $x0) / (2.0 * $band_width))))}]
  set step [expr {max(1.0, double($x1 - $x0 + 1) / $bands)}]
  set columns [dict create]
  foreach flop $flops {
    set band [expr {min($bands - 1, int(([lindex $flop 1] - $x0) / $step))}]
    dict lappend columns $band $flop
  }
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    if {![dict exists $columns $band]} continue
    set direction [expr {$band % 2 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 2 [dict get $columns $band]]
  }
  return $order
}

# FLOPS
# Each entry: instance, x, y, clock port
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [scan_clock_of [[$inst findITerm CLK] getNet]]
  if {[lsearch -exact $scan_clock_order $clock] < 0} {
    error "scan stitching: [$inst getName] is clocked by '$clock', not by one of $scan_clock_order"
  }
  lappend flops [list $inst {*}[scan_center $inst] $clock]
}
set total [llength $flops]
if {$total < $scan_chains} { error "scan stitching: $total flops for $scan_chains chains" }

# AREAS
# Two rows of chains; each row is cut by x into columns with the chains' shares of flops
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
}
set rows 2
set per_row [expr {$scan_chains / $rows}]
set by_y [lsort -integer -decreasing -index 2 $flops]
set groups {}
set start 0
for {set row 0} {$row < $rows} {incr row} {
  set chains [lrange $lengths [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
  set count [tcl::mathop::+ {*}$chains]
  set row_flops [lsort -integer -index 1 [lrange $by_y $start [expr {$start + $count - 1}]]]
  set first 0
  foreach length $chains {
    lappend groups [lrange $row_flops $first [expr {$first + $length - 1}]]
    incr first $length
  }
  incr start $count
}

# PORTS
# Chains go to the scan port pairs in the order of the areas' and the ports' x positions
proc scan_port_x {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} { error "scan stitching: no port $name" }
  set box [$term getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}
set port_order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend port_order [list $chain [scan_port_x $block "scan_in\[$chain\]"]]
}
set port_order [lsort -integer -index 1 $port_order]
set group_order {}
set index 0
foreach group $groups {
  set middle [expr {[tcl::mathop::+ {*}[lmap flop $group { lindex $flop 1 }]] / double([llength $group])}]
  lappend group_order [list $index $middle]
  incr index
}
set group_order [lsort -real -index 1 $group_order]

# ORDER
set chain_of_group [dict create]
foreach port $port_order group $group_order {
  dict set chain_of_group [lindex $group 0] [lindex $port 0]
}
set chains [dict create]
set index 0
foreach group $groups {
  set chain [dict get $chain_of_group $index]
  set order {}
  foreach clock $scan_clock_order {
    set part [lsearch -all -inline -exact -index 3 $group $clock]
    lappend order {*}[scan_serpentine $part [ord::microns_to_dbu $scan_band_width]]
  }

  # Move a synchronizer's first stage away from the end
  set last [expr {[llength $order] - 1}]
  for {set tries 0} {$tries < $last} {incr tries} {
    set name [[lindex $order end 0] getName]
    set barred 0
    foreach pattern $scan_no_end { if {[string match $pattern $name]} { set barred 1 } }
    if {!$barred} break
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  dict set chains $chain $order
  incr index
}

# STITCHING
proc scan_output_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

proc scan_output_net {block inst pin name} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

set lockup_master [$db findMaster $scan_lockup_cell]
if {$lockup_master eq "NULL"} { error "scan stitching: no master $scan_lockup_cell" }
set lockups 0
set report_lines {}
foreach chain [lsort -integer [dict keys $chains]] {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $net
  }
  set previous {}
  set position 0
  set elements {}
  foreach flop [dict get $chains $chain] {
    lassign $flop inst x y clock
    if {$previous ne {} && [lindex $previous 3] ne $clock} {
      # LOCKUP LATCH
      # Transparent while the launching clock is low, so the next clock's flop sees the
      # data half a cycle late and shift keeps its hold at the crossing.
      set launch [lindex $previous 0]
      set name "scan_lockup_$chain"
      set latch [odb::dbInst_create $block $lockup_master $name]
      $latch setLocation [expr {([lindex $previous 1] + $x) / 2}] [expr {([lindex $previous 2] + $y) / 2}]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      incr lockups
      lappend elements [list [incr position] lockup $name $scan_lockup_cell [lindex $previous 3]]
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [scan_output_net $block $inst QN "[$inst getName]_qn"]
    lappend elements [list [incr position] flop [$inst getName] [[$inst getMaster] getName] $clock]
    set previous $flop
  }

  # The scan output's old driver is the tie and buffer that the RTL's constant left
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    set driver [$old getFirstOutput]
    $out_term disconnect
    while {$driver ne "NULL"} {
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {![regexp {^(BUF|TIE)} $master]} { error "scan stitching: scan_out\[$chain\] is driven by $master" }
      set source [expr {[string match BUF* $master] ? [[$cell findITerm A] getNet] : "NULL"}]
      odb::dbInst_destroy $cell
      set driver "NULL"
      if {$source ne "NULL" && [llength [$source getITerms]] == 1} {
        set driver [$source getFirstOutput]
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
  }
  $out_term connect $net
  lappend report_lines [list $chain $elements]
}

# Ties left without loads go too
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set tie_net [[scan_output_of $inst] getNet]
  if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$tie_net ne "NULL"} { odb::dbNet_destroy $tie_net }
  }
}

# SCAN ENABLE TREE
# The enable fans out to every flop and clock gate: count its levels and widest net
set level 0
set nets [list [[$block findBTerm scan_en] getNet]]
set widest 0
set sinks 0
while {[llength $nets] && $level < 32} {
  set next {}
  foreach tree_net $nets {
    set loads 0
    foreach term [$tree_net getITerms] {
      if {[$term isOutputSignal]} continue
      incr loads
      set cell [$term getInst]
      if {[regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
        lappend next [[scan_output_of $cell] getNet]
      } else {
        incr sinks
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next
  incr level
}

# REPORT
# One line a chain, then one a position, for the shift simulation and the floorplan check
set file [open $out/chains.rpt w]
puts $file "# chain CHAIN in PORT out PORT flops N lockups N"
puts $file "# CHAIN POSITION flop|lockup INSTANCE CELL CLOCK"
foreach entry $report_lines {
  lassign $entry chain elements
  set count [llength [lsearch -all -index 1 $elements flop]]
  set latches [llength [lsearch -all -index 1 $elements lockup]]
  puts $file "chain $chain in scan_in\[$chain\] out scan_out\[$chain\] flops $count lockups $latches"
  foreach element $elements {
    puts $file "$chain [join $element { }]"
  }
}
puts $file "scan_en levels $level widest_net $widest sinks $sinks"
close $file

set counts [lmap entry $report_lines { llength [lsearch -all -index 1 [lindex $entry 1] flop] }]
puts "scan stitching: $total flops in $scan_chains chains of [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts], $lockups lockup latches"
puts "scan stitching: scan_en reaches $sinks pins over $level levels, widest net $widest loads"
if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} { error "scan stitching: chains are not balanced" }

# INCREMENTAL PLACEMENT
# The flops move toward their chain neighbours and the latches find their places
global_placement -incremental -density $place_density -timing_driven
